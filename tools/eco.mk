# -----------------------------------------------------------------------------
# eco.mk  eqcheck rules for the respun netlists
# -----------------------------------------------------------------------------
# Included from eco/eco.mk. The B stepping's RTL is proved against its
# synthesized netlist by the base rules (make equivalence with the B build);
# this rule proves the respun netlist against that synthesized netlist.

ECO_EQUIV_DIR := $(ECO_BUILD)/equivalence/respin

$(ECO_EQUIV_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO_FINAL)/sandnes_ild.v $(ECO_REFERENCE) $(ECO_DIR)/registers.txt tools/eqcheck_pair_job.py $(EQUIV_LIB_FILES),$(EQUIVALENCE_VERSION))

$(ECO_EQUIV_DIR)/verdict.txt: $(ECO_EQUIV_DIR)/inputs.sha256
	rm -f $@
	python3 tools/eqcheck_pair_job.py --top sandnes_ild --golden $(ECO_REFERENCE) --candidate $(ECO_FINAL)/sandnes_ild.v \
	  --register-map $(ECO_DIR)/registers.txt $(addprefix --lib ,$(EQUIV_LIB_FILES)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	  --constant scan_en=0 --clock clk --threads $(ECO_THREADS) --budget $(EQUIV_BUDGET) --out $(ECO_EQUIV_DIR)
	cd $$(realpath $(ECO_EQUIV_DIR)) && $(TIMED) runtime.txt $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -n 5 eqcheck.out; exit 1; }
	grep -h 'Verdict:' $(ECO_EQUIV_DIR)/eqcheck.out | sed 's/.*Verdict: //' > $@
	cat $@ $(ECO_EQUIV_DIR)/runtime.txt

# -----------------------------------------------------------------------------
# C stepping
# -----------------------------------------------------------------------------
# The register map holds the B stepping's spare flip-flops and the C
# stepping's own, so every register of the C netlist is paired.
C_EQUIV_DIR := $(C_BUILD)/equivalence/respin

$(C_EQUIV_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(C_FINAL)/sandnes_ild.v $(C_REFERENCE) $(C_DIR)/registers.txt tools/eqcheck_pair_job.py $(EQUIV_LIB_FILES),$(EQUIVALENCE_VERSION))

$(C_EQUIV_DIR)/verdict.txt: $(C_EQUIV_DIR)/inputs.sha256
	rm -f $@
	python3 tools/eqcheck_pair_job.py --top sandnes_ild --golden $(C_REFERENCE) --candidate $(C_FINAL)/sandnes_ild.v \
	  --register-map $(C_DIR)/registers.txt $(addprefix --lib ,$(EQUIV_LIB_FILES)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	  --constant scan_en=0 --clock clk --threads $(ECO_THREADS) --budget $(EQUIV_BUDGET) --out $(C_EQUIV_DIR)
	cd $$(realpath $(C_EQUIV_DIR)) && $(TIMED) runtime.txt $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -n 5 eqcheck.out; exit 1; }
	grep -h 'Verdict:' $(C_EQUIV_DIR)/eqcheck.out | sed 's/.*Verdict: //' > $@
	cat $@ $(C_EQUIV_DIR)/runtime.txt
