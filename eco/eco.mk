# -----------------------------------------------------------------------------
# eco.mk  B and C steppings as metal-only respins
# -----------------------------------------------------------------------------
# Included from the root Makefile after tools/tools.mk and flow/layout.mk.

ECO_BASE       ?= build/sandnes_ild/final
ECO_BUILD      := build/sandnes_ild_b
ECO_DIR        := $(ECO_BUILD)/eco
ECO_FINAL      := $(ECO_BUILD)/final
ECO_XOR        := $(ECO_BUILD)/xor
ECO_THREADS    ?= 4
ECO_REFERENCE  := $(ECO_BUILD)/synth/sandnes_ild.v
ECO_DATABASE   := $(ECO_FINAL)/sandnes_ild.odb
ECO_GDS        := $(ECO_FINAL)/sandnes_ild.gds
ECO_BASE_FILES := $(addprefix $(ECO_BASE)/sandnes_ild.,def v gds)

# Layers that a metal-only change may touch; all others must stay identical
ECO_METAL_LAYERS := V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9

.PHONY: eco eco-gds xor xor-selftest eco-equivalence eco-reference

eco: $(ECO_DATABASE)
eco-gds: $(ECO_GDS)
xor: $(ECO_XOR)/report.txt

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# The routed base is read where the base flow left it and is never rebuilt
# from here, so it enters through a content stamp rather than as a target.
# The B stepping's synthesized netlist is the reference of the mapping check.
eco-reference:
	$(MAKE) synth-b THREADS=$(ECO_THREADS)

$(ECO_DIR)/inputs.sha256: FORCE eco-reference
	$(call content_stamp,$(ECO_BASE_FILES) $(ECO_REFERENCE) eco/map_spares.py eco/netlist.py,limits 60 um 10 pins)

# -----------------------------------------------------------------------------
# Spare mapping and the database
# -----------------------------------------------------------------------------
$(ECO_DIR)/connections.txt: $(ECO_DIR)/inputs.sha256
	$(PYTHON) eco/map_spares.py --netlist $(ECO_BASE)/sandnes_ild.v --def $(ECO_BASE)/sandnes_ild.def \
	    --liberty-dir $(PLATFORM_DIR)/lib/NLDM --reference $(ECO_REFERENCE) \
	    --limit-um 60 --limit-sinks 10 --out $@.part --report $(ECO_DIR)/spares.rpt \
	    --registers $(ECO_DIR)/registers.txt > $(ECO_DIR)/map.log 2>&1 \
	  || { cat $(ECO_DIR)/map.log; exit 1; }
	mv $@.part $@
	cat $(ECO_DIR)/spares.rpt

$(ECO_DATABASE): $(ECO_DIR)/connections.txt eco/respin.tcl flow/setup.tcl flow/reports.tcl $(LAYOUT_SDC) $(LAYOUT_HOOKS)
	mkdir -p $(ECO_BUILD)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(ECO_BUILD) THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	SDC=$(LAYOUT_SDC) BASE_DEF=$(ECO_BASE)/sandnes_ild.def ECO_CONNECTIONS=$(ECO_DIR)/connections.txt \
	$(TIMED) $(ECO_BUILD)/logs/eco.runtime $(layout_tool) -exit -no_init -log $(ECO_BUILD)/logs/eco.log \
	    eco/respin.tcl > $(ECO_BUILD)/logs/eco.out 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/eco.out; exit 1; }
	$(PYTHON) eco/audit_netlist.py --base $(ECO_BASE)/sandnes_ild.v --respin $(ECO_FINAL)/sandnes_ild.v \
	    --connections $(ECO_DIR)/connections.txt --liberty-dir $(PLATFORM_DIR)/lib/NLDM > $(ECO_FINAL)/audit.txt \
	  || { cat $(ECO_FINAL)/audit.txt; exit 1; }
	cat $(ECO_FINAL)/figures.txt $(ECO_FINAL)/audit.txt

$(ECO_FINAL)/sandnes_ild.def $(ECO_FINAL)/sandnes_ild.v: $(ECO_DATABASE) ;

# The GDS is streamed as the base's is, with the kit's cells
$(ECO_GDS): $(ECO_DATABASE) flow/stream_gds.py
	$(TIMED) $(ECO_FINAL)/stream_runtime.txt $(PYTHON) flow/stream_gds.py \
	    --def $(ECO_FINAL)/sandnes_ild.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(LAYOUT_LEFS) --gds $(LAYOUT_CELL_GDS) --allow-empty 'fakeram.*' \
	    --top sandnes_ild --out $@.part > $(ECO_FINAL)/stream.log 2>&1 \
	  || { cat $(ECO_FINAL)/stream.log; exit 1; }
	mv $@.part $@
	cat $(ECO_FINAL)/stream.log

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# Layer XOR of the two GDS: every layer up to and including M1 must match
$(ECO_XOR)/report.txt: $(ECO_GDS) $(ECO_DIR)/inputs.sha256 eco/layer_xor.py
	mkdir -p $(@D)
	$(PYTHON) eco/layer_xor.py $(ECO_BASE)/sandnes_ild.gds $(ECO_GDS) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --may-differ $(ECO_METAL_LAYERS) --report $@.part
	mv $@.part $@

# The XOR must fail on a pair that differs on M1: a copy of the base with one
# M1 rectangle added
xor-selftest:
	mkdir -p $(ECO_XOR)
	$(PYTHON) eco/add_shape.py $(ECO_BASE)/sandnes_ild.gds --layer 19/0 --box 20.0 20.0 20.018 20.3 \
	    --out $(ECO_XOR)/base_m1_changed.gds
	if $(PYTHON) eco/layer_xor.py $(ECO_BASE)/sandnes_ild.gds $(ECO_XOR)/base_m1_changed.gds \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --may-differ $(ECO_METAL_LAYERS) \
	    --report $(ECO_XOR)/selftest.txt; then \
	  echo "layer XOR passed a pair that differs on M1"; exit 1; fi
	grep -E '^ +19/0 .*FAIL' $(ECO_XOR)/selftest.txt
	rm -f $(ECO_XOR)/base_m1_changed.gds

# Equivalence in two steps: the B RTL against its synthesized netlist by the
# base rules, then that netlist against the respun one (tools/eco.mk). A
# single job from the RTL to the respun netlist finds no register relation.

eco-equivalence: eco-reference $(ECO_DATABASE)
	$(MAKE) equivalence BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_BUILD)/source/rtl THREADS=$(ECO_THREADS)
	$(MAKE) $(ECO_EQUIV_DIR)/verdict.txt

# -----------------------------------------------------------------------------
# Hand-off views of the respin
# -----------------------------------------------------------------------------
# The same views as the base's, one session a corner, from the respun database
ECO_HANDOFF := $(ECO_BUILD)/handoff

.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF)/logs/views.done

$(ECO_HANDOFF)/logs/%.done: $(ECO_GDS) $(LAYOUT_SDC) flow/handoff.tcl
	mkdir -p $(ECO_HANDOFF)/logs
	VIEW_CORNER=$* VIEW_DIR=$(ECO_HANDOFF) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(ECO_BUILD) \
	SDC=$(LAYOUT_SDC) THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	$(TIMED) $(ECO_HANDOFF)/logs/$*.runtime $(layout_tool) -exit -no_init \
	    -log $(ECO_HANDOFF)/logs/$*.log flow/handoff.tcl
	touch $@

$(ECO_HANDOFF)/logs/views.done: $(foreach corner,$(LAYOUT_VIEW_CORNERS),$(ECO_HANDOFF)/logs/$(corner).done) \
		constraints/sandnes_ild.func.sdc constraints/sandnes_ild_900.func.sdc \
		constraints/sandnes_ild.shift.sdc flow/handoff_sdc.tcl
	cp $(ECO_GDS) $(ECO_FINAL)/sandnes_ild.v $(ECO_HANDOFF)/
	for grade in 800 900; do for mode in func shift; do \
	  name=sandnes_ild$$([ $$grade = 800 ] || echo _$$grade).$$mode.sdc; \
	  source=constraints/$$([ $$mode = shift ] && echo sandnes_ild.shift.sdc || echo $$name); \
	  SDC=$$source HANDOFF_SDC=$(ECO_HANDOFF)/$$name GRADE_MHZ=$$grade STEPPING=B \
	  PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(ECO_BUILD) THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  $(TIMED) $(ECO_HANDOFF)/logs/$$name.runtime $(layout_tool) -exit -no_init \
	      -log $(ECO_HANDOFF)/logs/$$name.log flow/handoff_sdc.tcl > /dev/null \
	    || { tail -n 5 $(ECO_HANDOFF)/logs/$$name.log; exit 1; }; \
	  grep '^handoff_sdc ' $(ECO_HANDOFF)/logs/$$name.log; \
	done; done
	touch $@
	ls -l $(ECO_HANDOFF)

# =============================================================================
# C stepping on the B stepping's routed layout
# =============================================================================
# The same respin script takes the B stepping's routed database as its parent,
# and eco/map_spares_c.py maps eco/c_stepping.patch onto the spares that the B
# stepping left. The B stepping's respin enters through a content stamp. No
# cell can be swapped here, so the slew check on the result is strict.
C_PARENT        := $(ECO_BUILD)
C_BUILD         := build/sandnes_ild_c
C_DIR           := $(C_BUILD)/eco
C_FINAL         := $(C_BUILD)/final
C_XOR           := $(C_BUILD)/xor
C_REFERENCE     := $(C_BUILD)/synth/sandnes_ild.v
C_DATABASE      := $(C_FINAL)/sandnes_ild.odb
C_GDS           := $(C_FINAL)/sandnes_ild.gds
C_PARENT_FILES  := $(addprefix $(C_PARENT)/final/sandnes_ild.,def v gds) $(C_PARENT)/eco/registers.txt
C_LIMIT_UM      ?= 100
C_DELAYED       ?=
ARRAY_SIZE_UM   := 16.72 42.0

.PHONY: eco-c eco-c-gds xor-c xor-c-layers xor-c-selftest eco-c-equivalence eco-c-reference eco-c-handoff

eco-c: $(C_DATABASE)
eco-c-gds: $(C_GDS)
xor-c: $(C_XOR)/report.txt
xor-c-layers: $(C_XOR)/layers_against_b.txt

eco-c-reference:
	$(MAKE) synth-c THREADS=$(ECO_THREADS)

$(C_DIR)/inputs.sha256: FORCE eco-c-reference
	$(call content_stamp,$(C_PARENT_FILES) $(C_REFERENCE) eco/map_spares_c.py eco/map_spares.py eco/netlist.py,limits $(C_LIMIT_UM) um 10 pins delayed $(C_DELAYED))

$(C_DIR)/connections.txt: $(C_DIR)/inputs.sha256
	$(PYTHON) eco/map_spares_c.py --netlist $(C_PARENT)/final/sandnes_ild.v --def $(C_PARENT)/final/sandnes_ild.def \
	    --parent-registers $(C_PARENT)/eco/registers.txt --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
	    --reference $(C_REFERENCE) --array-size $(ARRAY_SIZE_UM) --limit-um $(C_LIMIT_UM) --limit-sinks 10 \
	    $(addprefix --delay ,$(C_DELAYED)) --out $@.part --report $(C_DIR)/spares.rpt \
	    --spare-map $(C_DIR)/spare_map.txt --registers $(C_DIR)/registers.txt > $(C_DIR)/map.log 2>&1 \
	  || { cat $(C_DIR)/map.log; exit 1; }
	mv $@.part $@
	cat $(C_DIR)/spares.rpt

# Pins over 97% of the slew limit in a routed folder, listed with their
# drivers. No cell can be swapped in the respin, so each pin that the C
# stepping lists must be listed in its parent at the same slew or more.
respin_slew = SLEW_DEF=$(1)/sandnes_ild.def SLEW_SPEF=$(1)/sandnes_ild.spef SLEW_SHARE=$(SLEW_SHARE) SLEW_STRICT=0 \
	SLEW_REPORT=$(2) SDC=$(LAYOUT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(C_BUILD) THREADS=$(ECO_THREADS) \
	$(OPENROAD) -exit -no_init -threads $(ECO_THREADS) flow/slew_check.tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }

slew_against_parent = awk 'NR == FNR { if (FNR > 1) parent[$$1] = $$2; next } \
	FNR > 1 && (!($$1 in parent) || $$2 > parent[$$1] + 1.0) { print "slew new or worse than the parent: " $$0; bad = 1 } \
	END { exit bad }' $(1) $(2)

.PHONY: eco-c-slew-selftest
eco-c-slew-selftest:
	{ cat $(C_FINAL)/slew.txt; echo "spare_0_nand2/A 312.0 310.4 spare_0_xor2 XOR2x2_ASAP7_75t_SL"; } > $(C_FINAL)/slew_selftest.txt
	if $(call slew_against_parent,$(C_FINAL)/slew_parent.txt,$(C_FINAL)/slew_selftest.txt); then \
	  echo "the slew comparison passed a pin that the parent does not list"; exit 1; fi
	rm -f $(C_FINAL)/slew_selftest.txt

$(C_DATABASE): $(C_DIR)/connections.txt eco/respin.tcl flow/setup.tcl flow/reports.tcl $(LAYOUT_SDC) $(LAYOUT_HOOKS)
	mkdir -p $(C_BUILD)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(C_BUILD) THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	SDC=$(LAYOUT_SDC) BASE_DEF=$(C_PARENT)/final/sandnes_ild.def ECO_CONNECTIONS=$(C_DIR)/connections.txt \
	$(TIMED) $(C_BUILD)/logs/eco.runtime $(layout_tool) -exit -no_init -log $(C_BUILD)/logs/eco.log \
	    eco/respin.tcl > $(C_BUILD)/logs/eco.out 2>&1 || { tail -n 20 $(C_BUILD)/logs/eco.out; exit 1; }
	$(PYTHON) eco/audit_netlist.py --base $(C_PARENT)/final/sandnes_ild.v --respin $(C_FINAL)/sandnes_ild.v \
	    --connections $(C_DIR)/connections.txt --liberty-dir $(PLATFORM_DIR)/lib/NLDM > $(C_FINAL)/audit.txt \
	  || { cat $(C_FINAL)/audit.txt; exit 1; }
	$(call respin_slew,$(C_PARENT)/final,$(C_FINAL)/slew_parent.txt)
	$(call respin_slew,$(C_FINAL),$(C_FINAL)/slew.txt)
	$(call slew_against_parent,$(C_FINAL)/slew_parent.txt,$(C_FINAL)/slew.txt)
	cat $(C_FINAL)/figures.txt $(C_FINAL)/audit.txt $(C_FINAL)/slew.txt

$(C_FINAL)/sandnes_ild.def $(C_FINAL)/sandnes_ild.v: $(C_DATABASE) ;

$(C_GDS): $(C_DATABASE) flow/stream_gds.py
	$(TIMED) $(C_FINAL)/stream_runtime.txt $(PYTHON) flow/stream_gds.py \
	    --def $(C_FINAL)/sandnes_ild.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(LAYOUT_LEFS) --gds $(LAYOUT_CELL_GDS) --allow-empty 'fakeram.*' \
	    --top sandnes_ild --out $@.part > $(C_FINAL)/stream.log 2>&1 \
	  || { cat $(C_FINAL)/stream.log; exit 1; }
	mv $@.part $@
	cat $(C_FINAL)/stream.log

# XOR against the base: every layer up to and including M1 must match
$(C_XOR)/report.txt: $(C_GDS) $(ECO_DIR)/inputs.sha256 eco/layer_xor.py
	mkdir -p $(@D)
	$(PYTHON) eco/layer_xor.py $(ECO_BASE)/sandnes_ild.gds $(C_GDS) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --may-differ $(ECO_METAL_LAYERS) --report $@.part
	mv $@.part $@

# Layers that differ from the B stepping, each a mask of the respin
$(C_XOR)/layers_against_b.txt: $(C_GDS) $(C_DIR)/inputs.sha256 eco/layer_xor.py
	mkdir -p $(@D)
	$(PYTHON) eco/layer_xor.py $(C_PARENT)/final/sandnes_ild.gds $(C_GDS) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --may-differ $(ECO_METAL_LAYERS) --report $@.part
	mv $@.part $@

# The XOR must fail on a copy of the C stepping with one M1 rectangle added
xor-c-selftest:
	mkdir -p $(C_XOR)
	$(PYTHON) eco/add_shape.py $(C_GDS) --layer 19/0 --box 20.0 20.0 20.018 20.3 --out $(C_XOR)/c_m1_changed.gds
	if $(PYTHON) eco/layer_xor.py $(ECO_BASE)/sandnes_ild.gds $(C_XOR)/c_m1_changed.gds \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --may-differ $(ECO_METAL_LAYERS) \
	    --report $(C_XOR)/selftest.txt; then \
	  echo "layer XOR passed a pair that differs on M1"; exit 1; fi
	grep -E '^ +19/0 .*FAIL' $(C_XOR)/selftest.txt
	rm -f $(C_XOR)/c_m1_changed.gds

# Equivalence in two steps: the C RTL against its synthesized netlist, then
# that netlist against the respun one
eco-c-equivalence: eco-c-reference $(C_DATABASE)
	$(MAKE) equivalence BUILD=$(C_BUILD) RTL_DIR=$(C_BUILD)/source/rtl THREADS=$(ECO_THREADS)
	$(MAKE) $(C_EQUIV_DIR)/verdict.txt

# Hand-off views, one session a corner
C_HANDOFF := $(C_BUILD)/handoff

eco-c-handoff: $(C_HANDOFF)/logs/views.done

$(C_HANDOFF)/logs/%.done: $(C_GDS) $(LAYOUT_SDC) flow/handoff.tcl
	mkdir -p $(C_HANDOFF)/logs
	VIEW_CORNER=$* VIEW_DIR=$(C_HANDOFF) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(C_BUILD) \
	SDC=$(LAYOUT_SDC) THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	$(TIMED) $(C_HANDOFF)/logs/$*.runtime $(layout_tool) -exit -no_init \
	    -log $(C_HANDOFF)/logs/$*.log flow/handoff.tcl
	touch $@

$(C_HANDOFF)/logs/views.done: $(foreach corner,$(LAYOUT_VIEW_CORNERS),$(C_HANDOFF)/logs/$(corner).done) \
		constraints/sandnes_ild.func.sdc constraints/sandnes_ild_900.func.sdc \
		constraints/sandnes_ild.shift.sdc flow/handoff_sdc.tcl
	cp $(C_GDS) $(C_FINAL)/sandnes_ild.v $(C_HANDOFF)/
	cp $(C_DIR)/spare_map.txt $(C_HANDOFF)/sandnes_ild_spares_free.txt
	# The abstract of a respun database lists the supply pins first. The
	# hand-off carries the base's file once the lines are shown to be the same.
	mv $(C_HANDOFF)/sandnes_ild.lef $(C_HANDOFF)/logs/abstract_written.lef
	sort $(C_HANDOFF)/logs/abstract_written.lef > $(C_HANDOFF)/logs/abstract_written.sorted
	sort $(LAYOUT_HANDOFF)/sandnes_ild.lef > $(C_HANDOFF)/logs/abstract_base.sorted
	diff $(C_HANDOFF)/logs/abstract_written.sorted $(C_HANDOFF)/logs/abstract_base.sorted > $(C_HANDOFF)/logs/abstract_diff.txt \
	  || { echo "the C stepping's abstract differs from the base's"; head -n 20 $(C_HANDOFF)/logs/abstract_diff.txt; exit 1; }
	cp $(LAYOUT_HANDOFF)/sandnes_ild.lef $(C_HANDOFF)/sandnes_ild.lef
	for grade in 800 900; do for mode in func shift; do \
	  name=sandnes_ild$$([ $$grade = 800 ] || echo _$$grade).$$mode.sdc; \
	  source=constraints/$$([ $$mode = shift ] && echo sandnes_ild.shift.sdc || echo $$name); \
	  SDC=$$source HANDOFF_SDC=$(C_HANDOFF)/$$name GRADE_MHZ=$$grade STEPPING=C \
	  PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(C_BUILD) THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  $(TIMED) $(C_HANDOFF)/logs/$$name.runtime $(layout_tool) -exit -no_init \
	      -log $(C_HANDOFF)/logs/$$name.log flow/handoff_sdc.tcl > /dev/null \
	    || { tail -n 5 $(C_HANDOFF)/logs/$$name.log; exit 1; }; \
	  grep '^handoff_sdc ' $(C_HANDOFF)/logs/$$name.log; \
	done; done
	touch $@
	ls -l $(C_HANDOFF)

# Rules of the respun netlists' equivalence, for both steppings
include tools/eco.mk

# Worst hold at FF and setup at SS of every spare flip-flop in use, one
# session a corner, the B stepping's seven listed apart
.PHONY: eco-c-flop-timing
eco-c-flop-timing: $(C_FINAL)/flop_timing_fast.txt $(C_FINAL)/flop_timing_slow.txt

$(C_FINAL)/flop_timing_%.txt: $(C_DATABASE) eco/flop_timing.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(C_BUILD) THREADS=$(ECO_THREADS) CORNER=$* \
	RESPIN_DEF=$(C_FINAL)/sandnes_ild.def RESPIN_SPEF=$(C_FINAL)/sandnes_ild.spef SDC=$(LAYOUT_SDC) \
	RESPIN_REGISTERS=$(C_DIR)/registers.txt PARENT_FLOPS=$$(wc -l < $(C_PARENT)/eco/registers.txt) \
	$(layout_tool) -exit -no_init eco/flop_timing.tcl > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }
	grep '^flop_' $@.log > $@
	cat $@

# -----------------------------------------------------------------------------
# D stepping as a parent
# -----------------------------------------------------------------------------
# A trial respin on the D stepping's routed layout, with the 1 GHz
# constraints. The list moves the input of a spare inverter beside PARERR onto
# VALID's net (_2447_, the QN of u_parerr.valid_q), which changes no function,
# since the inverter drives nothing.
D_TRIAL_BUILD := build/sandnes_ild_d/respin_trial
D_TRIAL_LIST  := tests/cases/d_respin_trial.txt

.PHONY: respin-d-trial
respin-d-trial:
	@test -f build/sandnes_ild_d/final/sandnes_ild.def || { echo "run make final-d first"; exit 1; }
	rm -rf $(D_TRIAL_BUILD) && mkdir -p $(D_TRIAL_BUILD)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(D_TRIAL_BUILD) THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	SDC=constraints/sandnes_ild_1000.func.sdc BASE_DEF=build/sandnes_ild_d/final/sandnes_ild.def \
	ECO_CONNECTIONS=$(D_TRIAL_LIST) \
	$(TIMED) $(D_TRIAL_BUILD)/logs/eco.runtime $(layout_tool) -exit -no_init -log $(D_TRIAL_BUILD)/logs/eco.log \
	    eco/respin.tcl > $(D_TRIAL_BUILD)/logs/eco.out 2>&1 || { tail -n 20 $(D_TRIAL_BUILD)/logs/eco.out; exit 1; }
	$(PYTHON) eco/audit_netlist.py --base build/sandnes_ild_d/final/sandnes_ild.v \
	    --respin $(D_TRIAL_BUILD)/final/sandnes_ild.v --connections $(D_TRIAL_LIST) \
	    --liberty-dir $(PLATFORM_DIR)/lib/NLDM | tee $(D_TRIAL_BUILD)/final/audit.txt
	cat $(D_TRIAL_BUILD)/final/figures.txt
