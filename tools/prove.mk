# -----------------------------------------------------------------------------
# prove.mk  eqcheck proofs of single RTL mutants
# -----------------------------------------------------------------------------
# Included from tools/tools.mk. The mutant of tests/cases/mutants/NAME.txt is
# applied to a copy of the RTL, and the copy's netlist is proved equal to the
# unmutated RTL.

MUTANT       ?= predecode_36_vex_undecided
MUTANT_SPEC  := tests/cases/mutants/$(MUTANT).txt
MUTANT_DIR   := $(BUILD)/mutants/$(MUTANT)
PROVE_BUDGET ?= 900

.PHONY: prove-mutant
prove-mutant: $(MUTANT_DIR)/equivalence/verdict.txt

# -----------------------------------------------------------------------------
# Scope
# -----------------------------------------------------------------------------
# Proofs run at the ports of the length unit, whose P1 registers are made
# wires in both copies. With 32 calculators these registers have no reset,
# load together on every taken window and are read by the calculators alone,
# so equal P2 inputs for every window mean equal outputs of the block. Without
# the cut, eqcheck ends with no answer on a mutant that changes a P1 register
# and no length, because it finds no relation between the two P1 states. A
# mutant outside the unit takes PROVE_TOP=$(DESIGN) PROVE_CUT= (no cut),
# because the cut changes the cycle in which the unit reads its window.
PROVE_TOP   ?= ild_length_unit
PROVE_CUT   ?= p1_window_clk p1_entry_clk
PROVE_PORTS := $(if $(filter $(DESIGN),$(PROVE_TOP)),$(SCAN_OUTPUTS))

GOLDEN_RTL := $(addprefix $(MUTANT_DIR)/golden/,$(notdir $(RTL)))
MUTANT_RTL := $(addprefix $(MUTANT_DIR)/mutant/,$(notdir $(RTL)))

# -----------------------------------------------------------------------------
# Unmutated and mutated copies
# -----------------------------------------------------------------------------
$(MUTANT_DIR)/source.sha256: $(MUTANT_SPEC) FORCE
	$(call content_stamp,$(RTL) $(MUTANT_SPEC) scripts/apply_mutant.py,$(SYNTHESIS_VERSION) $(EQUIVALENCE_VERSION) $(PROVE_TOP) $(PROVE_CUT) CALCS_PER_PASS=$(CALCS_PER_PASS))

$(MUTANT_DIR)/copies.stamp: $(MUTANT_DIR)/source.sha256
	$(if $(PROVE_CUT),test $(CALCS_PER_PASS) = 32 || { echo "prove-mutant: the P1 cut needs CALCS_PER_PASS=32"; exit 1; })
	python3 scripts/apply_mutant.py --rtl $(RTL_DIR) --out $(MUTANT_DIR)/golden $(addprefix --transparent ,$(PROVE_CUT))
	python3 scripts/apply_mutant.py --rtl $(RTL_DIR) --out $(MUTANT_DIR)/mutant $(addprefix --transparent ,$(PROVE_CUT)) \
	  --spec $(MUTANT_SPEC)
	touch $@

# -----------------------------------------------------------------------------
# Reference of the unmutated copy, netlist of the mutated copy
# -----------------------------------------------------------------------------
$(MUTANT_DIR)/golden.ref.v: $(MUTANT_DIR)/copies.stamp
	$(SYNTHESIS) ref --top $(PROVE_TOP) --threads $(THREADS) -G CALCS_PER_PASS=$(CALCS_PER_PASS) $(addprefix --lib ,$(LIB_FILES)) \
	  $(addprefix --remove-port ,$(PROVE_PORTS)) --findings $(MUTANT_DIR)/findings.txt -o $@ $(GOLDEN_RTL) \
	  > $(MUTANT_DIR)/reference.log 2>&1 || { tail -n 20 $(MUTANT_DIR)/reference.log; exit 1; }

# Registers keep their names and polarity, so that eqcheck pairs them
$(MUTANT_DIR)/mutant.v: $(MUTANT_DIR)/copies.stamp
	rm -rf $(MUTANT_DIR)/stages
	$(TIMED) $(MUTANT_DIR)/synth_runtime.txt \
	$(SYNTHESIS) --top $(PROVE_TOP) --threads $(THREADS) -G CALCS_PER_PASS=$(CALCS_PER_PASS) $(addprefix --lib ,$(LIB_FILES)) \
	  --registers keep --same-polarity --stages $(MUTANT_DIR)/stages -o $@ $(MUTANT_RTL) \
	  > $(MUTANT_DIR)/synth.log 2>&1 || { tail -n 20 $(MUTANT_DIR)/synth.log; exit 1; }

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# A difference ends as exit 1 and no answer within the budget as exit 2, and
# both fail.
$(MUTANT_DIR)/equivalence/verdict.txt: $(MUTANT_DIR)/golden.ref.v $(MUTANT_DIR)/mutant.v tools/eqcheck_job.py
	rm -f $@
	python3 tools/eqcheck_job.py --top $(PROVE_TOP) --reference $(MUTANT_DIR)/golden.ref.v --netlist $(MUTANT_DIR)/mutant.v \
	  --hints $(MUTANT_DIR)/stages $(addprefix --lib ,$(EQUIV_LIB_FILES)) $(addprefix --remove-port ,$(PROVE_PORTS)) \
	  --constant scan_en=0 --clock clk --threads $(THREADS) --budget $(PROVE_BUDGET) --out $(@D)
	cd $$(realpath $(@D)) && $(TIMED) runtime.txt $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1 \
	  || { status=$$?; grep -h 'Verdict:' eqcheck.out; echo "$(MUTANT): eqcheck exit $$status"; exit 1; }
	grep -h 'Verdict:' $(@D)/eqcheck.out | sed 's/.*Verdict: //' > $@
	cat $@ $(@D)/runtime.txt
	grep -q '^EQUIVALENT ' $@
