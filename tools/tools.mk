# -----------------------------------------------------------------------------
# tools.mk  Tool commands for synthesis and equivalence
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Tools
# -----------------------------------------------------------------------------
SYNTHESIS    := gatesyn
EQUIVALENCE  := eqcheck
SIMULATOR    := poppy
PLACE_ROUTE  := laypnr
export OPENROAD_EXE ?= $(shell command -v $(PLACE_ROUTE))

# The layout stages run their OpenROAD scripts in this command
PNR ?= $(PLACE_ROUTE)

# The tools that make ci runs itself, for its check of the machine
CI_TOOLS := $(SYNTHESIS) $(PLACE_ROUTE) $(EQUIVALENCE) $(SIMULATOR)

SYNTHESIS_VERSION   = $(shell $(SYNTHESIS) --version)
EQUIVALENCE_VERSION = $(shell $(EQUIVALENCE) --version)

# -----------------------------------------------------------------------------
# Libraries, SS corner
# -----------------------------------------------------------------------------
# LVT comes first, because the first file sets the units and LVT is the default
# flavour.
FLOW_HOME     ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

LIB_FILES := $(foreach vt,LVT SLVT, \
               $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
               $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
             $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# Layout resizes cells into any flavour, so equivalence reads all three
EQUIV_LIB_FILES := $(LIB_FILES) \
                   $(foreach kind,SIMPLE AO OA, \
                     $(ASAP7_LIB_DIR)/asap7sc7p5t_$(kind)_RVT_SS_nldm_211120.lib.gz)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_DIR    := $(BUILD)/synth
SIGNOFF_SDC  := /opt/signoff/sdc.tcl
SYNTH_SCRIPT   ?= tools/synth.tcl
SYNTH_SETTINGS ?=
SYNTH_INPUTS    = $(RTL) $(SDC_FUNC) $(SIGNOFF_SDC) $(SYNTH_SCRIPT) $(LIB_FILES)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTHESIS_VERSION) CALCS_PER_PASS=$(CALCS_PER_PASS)$(if $(SYNTH_SETTINGS), $(SYNTH_SETTINGS)))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	DESIGN=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) CALCS_PER_PASS=$(CALCS_PER_PASS) \
	RTL_FILES="$(RTL)" SDC_FUNC=$(SDC_FUNC) LIB_FILES="$(LIB_FILES)" $(SYNTH_SETTINGS) \
	$(TIMED) $(SYNTH_DIR)/runtime.txt $(SYNTHESIS) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep '^units:' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.rpt

# The D stepping is synthesized by a script of its own, without the hard
# borders and kept taps that served the respins of the base
D_SYNTH_SCRIPT   := tools/synth_d.tcl
D_SYNTH_SETTINGS ?= SYNTH_GOAL=balanced SYNTH_EFFORT=medium SYNTH_LATE_DERATE=1.05

# -----------------------------------------------------------------------------
# Reference for equivalence
# -----------------------------------------------------------------------------
# The scan outputs are tied off in the RTL and driven by the chains after
# layout, so they are compared in neither.
REF_DIR      := $(BUILD)/reference
REFERENCE    := $(REF_DIR)/$(DESIGN).ref.v
SCAN_OUTPUTS := scan_out

$(REF_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL) $(LIB_FILES),$(SYNTHESIS_VERSION) CALCS_PER_PASS=$(CALCS_PER_PASS) $(SCAN_OUTPUTS))

$(REFERENCE): $(REF_DIR)/inputs.sha256
	$(TIMED) $(REF_DIR)/runtime.txt \
	$(SYNTHESIS) ref --top $(DESIGN) --threads $(THREADS) -G CALCS_PER_PASS=$(CALCS_PER_PASS) $(addprefix --lib ,$(LIB_FILES)) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(REF_DIR)/findings.txt -o $@ $(RTL) \
	  > $(REF_DIR)/reference.log 2>&1 || { tail -n 20 $(REF_DIR)/reference.log; exit 1; }

# -----------------------------------------------------------------------------
# Equivalence against the RTL
# -----------------------------------------------------------------------------
# One job folder for each netlist, equivalence/synth for synthesis and
# equivalence/place for the placed, scan-stitched netlist. Only exit 0 passes.
EQUIV_BUDGET ?= 3600

# equivalence_rules(STAGE, NETLIST)
define equivalence_rules
$(BUILD)/equivalence/$(1)/inputs.sha256: $(2) $(REFERENCE) $(SYNTH_NETLIST) FORCE
	$$(call content_stamp,$(2) $(REFERENCE) $(SYNTH_NETLIST) tools/eqcheck_job.py $(EQUIV_LIB_FILES),$$(EQUIVALENCE_VERSION))

$(BUILD)/equivalence/$(1)/verdict.txt: $(BUILD)/equivalence/$(1)/inputs.sha256
	rm -f $$@
	python3 tools/eqcheck_job.py --top $(DESIGN) --reference $(REFERENCE) --netlist $(2) \
	  --hints $(SYNTH_DIR)/stages $(addprefix --lib ,$(EQUIV_LIB_FILES)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	  --constant scan_en=0 --clock clk --threads $(THREADS) --budget $(EQUIV_BUDGET) --out $(BUILD)/equivalence/$(1)
	cd $$$$(realpath $(BUILD)/equivalence/$(1)) && $(TIMED) runtime.txt $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -n 5 eqcheck.out; exit 1; }
	grep -h 'Verdict:' $(BUILD)/equivalence/$(1)/eqcheck.out | sed 's/.*Verdict: //' > $$@
	cat $$@ $(BUILD)/equivalence/$(1)/runtime.txt
endef

$(eval $(call equivalence_rules,synth,$(SYNTH_NETLIST)))
$(eval $(call equivalence_rules,place,$(PLACED_NETLIST)))
$(eval $(call equivalence_rules,final,$(FINAL_NETLIST)))

.PHONY: eqcheck eqcheck-place
eqcheck: equivalence
eqcheck-place: equivalence-place

include tools/prove.mk
