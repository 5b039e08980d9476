# -----------------------------------------------------------------------------
# eco.mk  B stepping as a metal-only respin of the routed base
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

$(ECO_DATABASE): $(ECO_DIR)/connections.txt eco/b_stepping.tcl flow/setup.tcl flow/reports.tcl $(LAYOUT_SDC) $(LAYOUT_HOOKS)
	mkdir -p $(ECO_BUILD)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(ECO_BUILD) THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	SDC=$(LAYOUT_SDC) BASE_DEF=$(ECO_BASE)/sandnes_ild.def ECO_CONNECTIONS=$(ECO_DIR)/connections.txt \
	$(TIMED) $(ECO_BUILD)/logs/eco.runtime $(layout_tool) -exit -no_init -log $(ECO_BUILD)/logs/eco.log \
	    eco/b_stepping.tcl > $(ECO_BUILD)/logs/eco.out 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/eco.out; exit 1; }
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
include tools/eco.mk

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
