# -----------------------------------------------------------------------------
# checks.mk  Scan, four-state, Vt, spare and clock tree checks
# -----------------------------------------------------------------------------

include tools/sim.mk

DESIGN          ?= sandnes_ild
BUILD           ?= build/$(DESIGN)
PYTHON          ?= python3
OPENROAD        ?= openroad
FLOW_HOME       ?= /opt/orfs/flow
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
TIMED           ?= /usr/bin/time -f '%e s, %M KB peak' -o

CHECKS_DIR      ?= $(BUILD)/checks
FAULTY_DIR      ?= $(CHECKS_DIR)/faulty
CHECK_THREADS   ?= 2

KIT_VERILOG      := $(PLATFORM_DIR)/verilog
KIT_CELL_MODELS  := $(sort $(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
ARRAY_MODEL      := $(KIT_VERILOG)/fakeram_256x64.v
CHECK_LEFS       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# The checks judge the design data that exists and never rebuild it
# $(call require,FILE,HOW)
require = test -f $(1) || { echo "$(1) is missing: $(2)"; exit 1; }

# Each check judges the stepping as it is handed off: the hand-off netlist, and
# the final DEF with the hand-off parasitics of each corner. BUILD names the
# stepping's folder (build/sandnes_ild_b for the B stepping, and so on).
CHECK_NETLIST ?= $(BUILD)/handoff/$(DESIGN).v
CHECK_DEF     ?= $(BUILD)/final/$(DESIGN).def
CHECK_SPEF    ?= $(BUILD)/handoff/$(DESIGN)_%s.spef
CHECK_HOW     ?= run the stepping's layout and hand-off (make signoff builds every stepping)

# $(call update,FILE): replace FILE by FILE.new only when the content differs
update = if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi

.PHONY: checks checks-respin checks-faulty CHECK_FORCE check-scan-shift check-four-state check-four-state-netlist check-vt-share \
        check-spares check-clock-skew faulty-scan-shift faulty-four-state faulty-vt-share faulty-spares \
        faulty-clock-skew

checks: check-scan-shift check-four-state check-four-state-netlist check-vt-share check-spares

checks-respin: check-scan-shift check-four-state check-four-state-netlist check-vt-share check-spares-listed

CHECK_FORCE:

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------
# The chains are traced from the netlist, then a testbench shifts random bits
# through all of them at once, on the kit's cell models without timing.
SCAN_NETLIST ?= $(CHECK_NETLIST)
SCAN_DIR     ?= $(CHECKS_DIR)/scan_shift
SCAN_SEED    ?= 1
SCAN_MODELS  := $(CHECKS_DIR)/models/vt_models.v

# The kit models RVT cells only, so LVT and SLVT cells get wrappers around them
$(SCAN_MODELS): scripts/vt_aliases.py
	mkdir -p $(@D)
	$(PYTHON) scripts/vt_aliases.py --models $(KIT_CELL_MODELS) --out $@

# The trace runs every time, and its outputs change only with their content
$(SCAN_DIR)/netlist.v $(SCAN_DIR)/scan_chains.svh &: CHECK_FORCE
	@$(call require,$(SCAN_NETLIST),$(CHECK_HOW))
	mkdir -p $(@D)
	$(TIMED) $(@D)/trace_runtime.txt $(PYTHON) scripts/scan_chains.py --netlist $(SCAN_NETLIST) \
	  --header $(@D)/scan_chains.svh.new --simulation-copy $(@D)/netlist.v.new > $(@D)/chains.txt; \
	  status=$$?; cat $(@D)/chains.txt; echo "trace: $$(tail -n 1 $(@D)/trace_runtime.txt)"; exit $$status
	@$(call update,$(@D)/netlist.v)
	@$(call update,$(@D)/scan_chains.svh)

# Flops start from X, so nothing before the first full shift is judged
check-scan-shift: $(SCAN_DIR)/netlist.v $(SCAN_DIR)/scan_chains.svh $(SCAN_MODELS)
	printf '%s\n' +incdir+$(SCAN_DIR) $(SCAN_DIR)/netlist.v tests/scan_shift_tb.sv > $(SCAN_DIR)/scan_shift.f
	$(TIMED) $(SCAN_DIR)/shift_runtime.txt \
	  $(call simulate,$(SCAN_DIR)/scan_shift.f,scan_shift_tb,$(SCAN_MODELS) $(KIT_CELL_MODELS) $(ARRAY_MODEL),+seed=$(SCAN_SEED),$(SCAN_DIR)/shift.log); \
	  status=$$?; grep -E '^(chain|SCAN SHIFT)' $(SCAN_DIR)/shift.log; echo "shift: $$(tail -n 1 $(SCAN_DIR)/shift_runtime.txt)"; \
	  test $$status -eq 0 || echo "scan shift: the simulator exited with status $$status"; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log

# -----------------------------------------------------------------------------
# Four-state reset and idle check
# -----------------------------------------------------------------------------
# From power-up X, through reset and idle inputs, a stale fetch and a
# configuration read, then a scan flush. The RTL and the hand-off netlist run
# the same testbench.
FOUR_STATE_RTL      ?= $(RTL)
FOUR_STATE_NETLIST  ?= $(CHECK_NETLIST)
FOUR_STATE_DIR      ?= $(CHECKS_DIR)/four_state
FOUR_STATE_PLUSARGS ?=

# $(call four_state,NAME,SOURCES)
define four_state
	mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(2) tests/four_state_tb.sv > $(FOUR_STATE_DIR)/$(1).f
	$(TIMED) $(FOUR_STATE_DIR)/$(1)_runtime.txt \
	  $(call simulate,$(FOUR_STATE_DIR)/$(1).f,four_state_tb,$(KIT_CELL_MODELS) $(ARRAY_MODEL),$(FOUR_STATE_PLUSARGS),$(FOUR_STATE_DIR)/$(1).log); \
	  status=$$?; grep -v -i 'warning' $(FOUR_STATE_DIR)/$(1).log | head -n 40; \
	  echo "$(1): $$(tail -n 1 $(FOUR_STATE_DIR)/$(1)_runtime.txt)"; \
	  test $$status -eq 0 || echo "$(1): the simulator exited with status $$status"; \
	  test $$status -eq 0 && grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/$(1).log
endef

check-four-state:
	$(call four_state,rtl,$(FOUR_STATE_RTL))

# The kit models RVT cells only, so LVT and SLVT cells get wrappers around them
$(FOUR_STATE_DIR)/vt_models.v: scripts/vt_aliases.py
	mkdir -p $(@D)
	$(PYTHON) scripts/vt_aliases.py --models $(KIT_CELL_MODELS) --out $@

check-four-state-netlist: $(FOUR_STATE_DIR)/vt_models.v
	@$(call require,$(FOUR_STATE_NETLIST),$(CHECK_HOW))
	$(call four_state,netlist,$(FOUR_STATE_NETLIST) $(FOUR_STATE_DIR)/vt_models.v)

# -----------------------------------------------------------------------------
# Threshold-voltage mix
# -----------------------------------------------------------------------------
VT_DESIGN    ?= $(CHECK_DEF)
MAX_SLVT_PCT ?= 35

check-vt-share:
	@$(call require,$(VT_DESIGN),$(CHECK_HOW))
	mkdir -p $(CHECKS_DIR)
	$(TIMED) $(CHECKS_DIR)/vt_share_runtime.txt $(PYTHON) scripts/vt_share.py $(VT_DESIGN) \
	  --max-slvt-pct $(MAX_SLVT_PCT); status=$$?; echo "runtime: $$(tail -n 1 $(CHECKS_DIR)/vt_share_runtime.txt)"; \
	  exit $$status

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
SPARE_DEF      ?= $(CHECK_DEF)
SPARE_REACH_UM ?= 15

check-spares:
	@$(call require,$(SPARE_DEF),$(CHECK_HOW))
	mkdir -p $(CHECKS_DIR)
	$(TIMED) $(CHECKS_DIR)/spares_runtime.txt $(PYTHON) scripts/spare_coverage.py --def $(SPARE_DEF) \
	  --lef $(CHECK_LEFS) --types-from flow/spares.tcl --reach-um $(SPARE_REACH_UM); \
	  status=$$?; echo "runtime: $$(tail -n 1 $(CHECKS_DIR)/spares_runtime.txt)"; exit $$status

# A respin takes spares into its logic and can add none, so the free spares of
# a respun stepping may not keep the reach. Its check still runs, and a reach
# failure is a listed miss only while signoff/pending holds the row
# SPARE_PENDING_KEY. A pass with the row still there fails, as does any other
# failure.
PENDING_FILE      ?= signoff/pending
SPARE_PENDING_KEY ?=

.PHONY: check-spares-listed
check-spares-listed:
	@test -n "$(SPARE_PENDING_KEY)" || { echo "check-spares-listed: give SPARE_PENDING_KEY"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares > $(CHECKS_DIR)/spares.log 2>&1; \
	  then status=0; else status=1; fi; \
	  cat $(CHECKS_DIR)/spares.log; \
	  listed=0; grep -q '^$(SPARE_PENDING_KEY) ' $(PENDING_FILE) && listed=1; \
	  if [ $$status -eq 0 ] && [ $$listed -eq 1 ]; then \
	    echo "check-spares-listed: the spares pass, so the row $(SPARE_PENDING_KEY) must leave $(PENDING_FILE)"; exit 1; \
	  elif [ $$status -eq 0 ]; then \
	    exit 0; \
	  elif ! grep -q '^FAIL: .* spare within' $(CHECKS_DIR)/spares.log || grep -v '^FAIL: .* spare within' $(CHECKS_DIR)/spares.log | grep -q '^FAIL'; then \
	    echo "check-spares-listed: the check failed for a cause other than the reach"; exit 1; \
	  elif [ $$listed -eq 0 ]; then \
	    echo "check-spares-listed: the reach fails and $(PENDING_FILE) has no row $(SPARE_PENDING_KEY)"; exit 1; \
	  else \
	    echo "MISS: spare reach, listed in $(PENDING_FILE) as $(SPARE_PENDING_KEY)"; \
	  fi

# -----------------------------------------------------------------------------
# Clock tree skew and insertion delay
# -----------------------------------------------------------------------------
# MAX_SKEW_PS has no default and must be given, e.g. make check-clock-skew MAX_SKEW_PS=70.
# The tree is timed on the final DEF with the hand-off SPEF of each corner;
# CLOCK_SPEF= (empty) estimates the parasitics from placement instead.
CLOCK_DEF        ?= $(CHECK_DEF)
CLOCK_SPEF       ?= $(CHECK_SPEF)
CLOCK_SDC        ?= constraints/$(DESIGN).func.sdc
MAX_INSERTION_PS ?=
CLOCK_LOG        ?= $(CHECKS_DIR)/clock_skew.log

check-clock-skew:
	@$(call require,$(CLOCK_DEF),$(CHECK_HOW))
	@test -n "$(MAX_SKEW_PS)" || { echo "check-clock-skew: give the skew bound, e.g. MAX_SKEW_PS=70"; exit 1; }
	mkdir -p $(dir $(CLOCK_LOG))
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(CLOCK_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	MAX_SKEW_PS=$(MAX_SKEW_PS) MAX_INSERTION_PS=$(MAX_INSERTION_PS) THREADS=$(CHECK_THREADS) \
	$(TIMED) $(CLOCK_LOG).runtime $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/clock_skew.tcl \
	  > $(CLOCK_LOG) 2>&1; status=$$?; sed -n '/^design /,$$p' $(CLOCK_LOG); \
	  grep -E '^\[ERROR|^Error' $(CLOCK_LOG); echo "runtime: $$(tail -n 1 $(CLOCK_LOG).runtime)"; exit $$status

# -----------------------------------------------------------------------------
# Self-tests on faulty copies
# -----------------------------------------------------------------------------
# Each check is run on a copy of its input with one fault made here, and must
# fail on it with its own verdict. The copies live under FAULTY_DIR only.
checks-faulty: faulty-scan-shift faulty-four-state faulty-vt-share faulty-spares faulty-floorplan

# $(call expect_failure,NAME,VERDICT,MAKE_ARGUMENTS)
define expect_failure
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(3) > $(FAULTY_DIR)/$(1).log 2>&1; then \
	  cat $(FAULTY_DIR)/$(1).log; echo "$(1): the check passed its faulty input"; exit 1; \
	elif ! grep -q -E '$(2)' $(FAULTY_DIR)/$(1).log; then \
	  cat $(FAULTY_DIR)/$(1).log; echo "$(1): the check stopped without its verdict"; exit 1; \
	else \
	  grep -E '$(2)' $(FAULTY_DIR)/$(1).log; echo "$(1): fault caught"; \
	fi
endef

# One scan flop with its scan enable tied low
faulty-scan-shift:
	@$(call require,$(SCAN_NETLIST),$(CHECK_HOW))
	mkdir -p $(FAULTY_DIR)
	$(PYTHON) scripts/make_faulty.py tie-scan-enable --netlist $(SCAN_NETLIST) --out $(FAULTY_DIR)/scan_enable.v
	$(call expect_failure,faulty-scan-shift,SCAN SHIFT FAIL|chain +[0-9]+: FAIL,check-scan-shift \
	  SCAN_NETLIST=$(FAULTY_DIR)/scan_enable.v SCAN_DIR=$(FAULTY_DIR)/scan_shift)

# The reset of dec_stale dropped from a copy of the RTL
FAULTY_RTL := $(patsubst rtl/%,$(FAULTY_DIR)/rtl/%,$(RTL))

faulty-four-state:
	mkdir -p $(FAULTY_DIR)
	$(PYTHON) scripts/make_faulty.py drop-reset --rtl rtl --file ild_fetch.sv --register dec_stale_q \
	  --out $(FAULTY_DIR)/rtl
	$(call expect_failure,faulty-four-state,FOUR-STATE FAIL|FAIL edge,check-four-state \
	  FOUR_STATE_RTL="$(FAULTY_RTL)" FOUR_STATE_DIR=$(FAULTY_DIR)/four_state)

# Every RVT cell swapped to SLVT
faulty-vt-share:
	@$(call require,$(VT_DESIGN),$(CHECK_HOW))
	mkdir -p $(FAULTY_DIR)
	$(PYTHON) scripts/make_faulty.py swap-to-slvt --design $(VT_DESIGN) --out $(FAULTY_DIR)/slvt$(suffix $(VT_DESIGN))
	$(call expect_failure,faulty-vt-share,FAIL: SLVT share,check-vt-share \
	  VT_DESIGN=$(FAULTY_DIR)/slvt$(suffix $(VT_DESIGN)))

# The XOR2 spares of a 40 um square at the die centre removed
faulty-spares:
	@$(call require,$(SPARE_DEF),$(CHECK_HOW))
	mkdir -p $(FAULTY_DIR)
	$(PYTHON) scripts/make_faulty.py remove-spares --def $(SPARE_DEF) --type xor2 --square-um 40 \
	  --out $(FAULTY_DIR)/spares.def
	$(call expect_failure,faulty-spares,FAIL: .* spare within,check-spares SPARE_DEF=$(FAULTY_DIR)/spares.def)

# 200 unconnected BUFx2 cells added to the synthesized netlist, so that it takes
# more than 53% of the frozen core outside the arrays: the floorplan must stop
FLOORPLAN_NETLIST ?= $(BUILD)/synth/$(DESIGN).v

.PHONY: faulty-floorplan
faulty-floorplan:
	@$(call require,$(FLOORPLAN_NETLIST),run make synth)
	mkdir -p $(FAULTY_DIR)
	$(PYTHON) scripts/make_faulty.py add-cells --netlist $(FLOORPLAN_NETLIST) --count 200 --out $(FAULTY_DIR)/added_cells.v
	rm -rf $(FAULTY_DIR)/floorplan_build
	$(call expect_failure,faulty-floorplan,over the 53% target,floorplan \
	  LAYOUT_BUILD=$(FAULTY_DIR)/floorplan_build LAYOUT_NETLIST=$(FAULTY_DIR)/added_cells.v)

# One leaf buffer of the clock tree moved to the far corner of the die. The
# extracted parasitics belong to the buffer's real place, so the faulty copy's
# wires are estimated from placement.
faulty-clock-skew:
	@$(call require,$(CLOCK_DEF),$(CHECK_HOW))
	mkdir -p $(FAULTY_DIR)
	$(PYTHON) scripts/make_faulty.py move-clock-buffer --def $(CLOCK_DEF) --pattern clkbuf_leaf_ \
	  --out $(FAULTY_DIR)/clock.def
	$(call expect_failure,faulty-clock-skew,FAIL: .*skew,check-clock-skew CLOCK_DEF=$(FAULTY_DIR)/clock.def \
	  CLOCK_SPEF= CLOCK_LOG=$(FAULTY_DIR)/clock_skew.log)

# -----------------------------------------------------------------------------
# Hand-off SDC
# -----------------------------------------------------------------------------
# Every hand-off SDC is read in a clean timer session of its own, at SS for
# setup and at FF for hold, with nothing but the folder's netlist and SPEF and
# the kit's Liberty. An error or warning while it is read, a port without a
# delay or a missing slack fails it. The slacks and the count of unconstrained
# endpoints go to sdc_check.txt in each folder.
STA              ?= sta
HANDOFF_SDC_DIRS ?= build/$(DESIGN)/handoff build/$(DESIGN)_b/handoff build/$(DESIGN)_c/handoff build/$(DESIGN)_d/handoff

.PHONY: check-handoff-sdc check-handoff-sdc-selftest

check-handoff-sdc:
	@for dir in $(HANDOFF_SDC_DIRS); do \
	  for file in $(DESIGN).v $(DESIGN)_ss.spef $(DESIGN)_ff.spef; do \
	    test -f $$dir/$$file || { echo "$$dir/$$file is missing: run make handoff or make eco-handoff"; exit 1; }; \
	  done; \
	  ls $$dir/*.sdc > /dev/null 2>&1 || { echo "$$dir holds no hand-off SDC"; exit 1; }; \
	done
	@pids=; for dir in $(HANDOFF_SDC_DIRS); do \
	  mkdir -p $$dir/logs; \
	  for sdc in $$dir/*.sdc; do for corner in SS FF; do \
	    HANDOFF_DIR=$$dir HANDOFF_SDC=$$sdc CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	      $(STA) -no_init -exit scripts/check_handoff_sdc.tcl > $$dir/logs/check_$$(basename $$sdc).$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for dir in $(HANDOFF_SDC_DIRS); do \
	  rm -f $$dir/sdc_check.txt; \
	  for sdc in $$dir/*.sdc; do \
	    log=$$dir/logs/check_$$(basename $$sdc); \
	    grep -h '^FAIL' $$log.SS.log $$log.FF.log; \
	    setup=$$(sed -n 's/^result .* setup_ss_ps \([^ ]*\) .*/\1/p' $$log.SS.log); \
	    hold=$$(sed -n 's/^result .* hold_ff_ps \([^ ]*\) .*/\1/p' $$log.FF.log); \
	    untimed=$$(sed -n 's/^result .* unconstrained_endpoints //p' $$log.SS.log); \
	    verdict=PASS; \
	    [ -n "$$setup" ] && [ -n "$$hold" ] || { verdict=FAIL; status=1; echo "$$(basename $$sdc): see $$log.SS.log and $$log.FF.log"; }; \
	    printf '%-28s setup_ss_ps %7s  hold_ff_ps %7s  unconstrained_endpoints %5s  %s\n' \
	      $$(basename $$sdc) $${setup:--} $${hold:--} $${untimed:--} $$verdict >> $$dir/sdc_check.txt; \
	  done; \
	  sed "s|^|$$dir/|" $$dir/sdc_check.txt; \
	done; \
	exit $$status

# Broken copies of the base's functional hand-off SDC, each in a folder of its
# own beside links to the hand-off netlist and SPEF. The check must fail on
# every one with its own verdict.
HANDOFF_SDC_SAMPLE ?= build/$(DESIGN)/handoff
SDC_FAULTS_DIR     := $(FAULTY_DIR)/handoff_sdc

# $(call broken_handoff_sdc,CASE,SED_SCRIPT)
define broken_handoff_sdc
	rm -rf $(SDC_FAULTS_DIR)/$(1) && mkdir -p $(SDC_FAULTS_DIR)/$(1)
	for file in $(DESIGN).v $(DESIGN)_ss.spef $(DESIGN)_ff.spef; do \
	  ln -s $(abspath $(HANDOFF_SDC_SAMPLE))/$$file $(SDC_FAULTS_DIR)/$(1)/$$file; \
	done
	sed $(2) $(HANDOFF_SDC_SAMPLE)/$(DESIGN).func.sdc > $(SDC_FAULTS_DIR)/$(1)/$(DESIGN).func.sdc
	@if cmp -s $(HANDOFF_SDC_SAMPLE)/$(DESIGN).func.sdc $(SDC_FAULTS_DIR)/$(1)/$(DESIGN).func.sdc; then \
	  echo "$(1): the broken copy is the same as the hand-off SDC"; exit 1; fi
endef

check-handoff-sdc-selftest:
	@$(call require,$(HANDOFF_SDC_SAMPLE)/$(DESIGN).func.sdc,run make handoff)
	mkdir -p $(FAULTY_DIR)
	$(call broken_handoff_sdc,missing_delay,'/\[get_ports fill_ready\]$$/d')
	$(call expect_failure,handoff-sdc-missing-delay,fill_ready has no output delay,check-handoff-sdc \
	  HANDOFF_SDC_DIRS=$(SDC_FAULTS_DIR)/missing_delay)
	$(call broken_handoff_sdc,unknown_command,'s/^set_load /set_lod /')
	$(call expect_failure,handoff-sdc-unknown-command,read_sdc stopped: .*invalid command name,check-handoff-sdc \
	  HANDOFF_SDC_DIRS=$(SDC_FAULTS_DIR)/unknown_command)
	$(call broken_handoff_sdc,no_match,'s|\*/fakeram_256x64\]|*/fakeram_512x64]|')
	$(call expect_failure,handoff-sdc-no-match,FAIL: .*read_sdc: .*[Ww]arning,check-handoff-sdc \
	  HANDOFF_SDC_DIRS=$(SDC_FAULTS_DIR)/no_match)
	$(call broken_handoff_sdc,missing_reference,'s|-reference_pin {|-reference_pin {missing_|')
	$(call expect_failure,handoff-sdc-missing-reference,FAIL: .*read_sdc,check-handoff-sdc \
	  HANDOFF_SDC_DIRS=$(SDC_FAULTS_DIR)/missing_reference)
	$(call broken_handoff_sdc,helper,'s|^set outside .*|source /opt/signoff/sdc.tcl\nset outside [at_mean_arrival clk]|')
	$(call expect_failure,handoff-sdc-helper,names the sign-off installation,check-handoff-sdc \
	  HANDOFF_SDC_DIRS=$(SDC_FAULTS_DIR)/helper)

# -----------------------------------------------------------------------------
# Testbench runs of the project's own
# -----------------------------------------------------------------------------
# The testbench of designs/$(DESIGN).json is simulated here with the write
# monitor bound to every array (tb/ild_tb_array_monitor.sv, +write_monitor),
# which sign-off's runs may not bind, the overwriting array model
# tests/fakeram_256x64.v and the kit's cell models.
#
# bench-monitor runs every run of the design file on a stepping's RTL
# (BENCH_STEPPING a, b or c) and passes when each ends in BENCH PASS. The base
# and the B stepping take the runs of designs/$(DESIGN).json, and the C
# stepping those of designs/$(DESIGN)_c.json, which adds its parity_log run.
#
# bench-mutant applies the mutant of tests/cases/mutants/$(BENCH_MUTANT).txt
# to a copy of a stepping's RTL (scripts/apply_mutant.py) and runs one test on
# the unmutated and on the mutated copy. It passes only when the unmutated
# copy ends in BENCH PASS and the mutated one in BENCH FAIL. BENCH_MONITOR=0
# leaves the monitor out, as sign-off's runs do. bench-mutants runs it on every
# stepping, with and without the monitor, and runs the C stepping's PARERR
# mutant (C_BENCH_MUTANT) with C_BENCH_TEST.
BENCH_MUTANT   ?= length_unit_212_p1_valid_reset
BENCH_TEST     ?= reset_flight
BENCH_STEPPING ?= a
BENCH_MONITOR  ?= 1
BENCH_PERIOD   ?= 1.25
C_BENCH_MUTANT ?= fetch_parity_late_no_read
C_BENCH_TEST   ?= parity_log
D_BENCH_MUTANT ?= d_fetch_parity_late_no_read
BENCH_SUFFIX    = $(if $(filter b c,$(BENCH_STEPPING)),_$(BENCH_STEPPING))
BENCH_RTL_DIR   = $(if $(filter d,$(BENCH_STEPPING)),rtl_d,$(if $(BENCH_SUFFIX),build/$(DESIGN)$(BENCH_SUFFIX)/source/rtl,rtl))
BENCH_RTL_RULE  = $(if $(filter c,$(BENCH_STEPPING)),eco-rtl-c,eco-rtl)
BENCH_JSON     := designs/$(DESIGN)$(if $(filter c d,$(BENCH_STEPPING)),_$(BENCH_STEPPING)).json
# The D stepping has files of its own and runs the testbench as stepping C
BENCH_RTL_NAMES = $(if $(filter d,$(BENCH_STEPPING)),$(notdir $(filter %.sv,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["files"]))'))),$(notdir $(RTL)))
BENCH_TB_STEPPING = $(if $(filter d,$(BENCH_STEPPING)),c,$(BENCH_STEPPING))
BENCH_TB_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["bench"]["files"]))')
BENCH_RUNS     := $(shell $(PYTHON) -c 'import json; print(" ".join(",".join(a.split()) for a in json.load(open("$(BENCH_JSON)"))["bench"]["plusargs"]))')
BENCH_SOURCES   = tests/fakeram_256x64.v $(if $(filter 1,$(BENCH_MONITOR)),tb/ild_tb_array_monitor.sv) $(BENCH_TB_FILES)
BENCH_FLAGS     = +stepping=$(BENCH_TB_STEPPING) +period_ns=$(BENCH_PERIOD) $(if $(filter 1,$(BENCH_MONITOR)),+write_monitor)
BENCH_TAG       = $(BENCH_STEPPING)$(if $(filter 1,$(BENCH_MONITOR)),_monitor)
MONITOR_DIR     = build/bench_monitor/$(BENCH_STEPPING)
BENCH_DIR       = build/bench_mutants/$(BENCH_MUTANT)/$(BENCH_TEST)_$(BENCH_TAG)

.PHONY: bench-monitor bench-mutant bench-mutants

# $(call bench_list,FOLDER,RTL_FOLDER): the simulator's file list
define bench_list
	printf '%s\n' $(addprefix $(2)/,$(BENCH_RTL_NAMES)) $(BENCH_SOURCES) > $(1).f
endef

# $(call bench_run,LOG_STEM,FILE_LIST,PLUSARGS): status into LOG_STEM.status
define bench_run
	$(TIMED) $(1)_runtime.txt \
	  $(call simulate,$(2),sandnes_ild_tb,$(KIT_CELL_MODELS),$(3),$(1).log); echo $$? > $(1).status
endef

# $(call bench_verdict,LOG_STEM): the run's last BENCH line, or 'no verdict'
bench_verdict = $$(grep -E '^BENCH (PASS|FAIL)' $(1).log | tail -n 1 | grep . || echo 'no verdict')

# The stepping is one the bench knows, and its RTL is built
define bench_rtl_check
	@case "$(BENCH_STEPPING)" in a|b|c|d) ;; *) echo "BENCH_STEPPING is $(BENCH_STEPPING): give a, b, c or d"; exit 1;; esac
	@test -f $(BENCH_RTL_DIR)/ild_pkg.sv || { echo "$(BENCH_RTL_DIR) is missing: run make $(BENCH_RTL_RULE)"; exit 1; }
endef

bench-monitor:
	$(bench_rtl_check)
	rm -rf $(MONITOR_DIR)
	mkdir -p $(MONITOR_DIR)
	$(call bench_list,$(MONITOR_DIR)/bench,$(BENCH_RTL_DIR))
	@failed=0; for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr '=' '_'); args=$$(echo $$run | tr ',' ' '); \
	  $(call simulate,$(MONITOR_DIR)/bench.f,sandnes_ild_tb,$(KIT_CELL_MODELS),$$args $(BENCH_FLAGS),$(MONITOR_DIR)/$$name.log); \
	  status=$$?; verdict=$(call bench_verdict,$(MONITOR_DIR)/$$name); \
	  echo "$(BENCH_STEPPING) $$name: $$verdict, status $$status"; \
	  if [ "$$verdict" != "BENCH PASS" ] || [ $$status -ne 0 ]; then failed=1; grep -m 5 '^ERROR' $(MONITOR_DIR)/$$name.log; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL: bench-monitor $(BENCH_STEPPING)"; exit 1; fi; \
	echo "PASS: bench-monitor $(BENCH_STEPPING), $(words $(BENCH_RUNS)) runs"

bench-mutants:
	$(MAKE) eco-rtl eco-rtl-c
	$(MAKE) bench-mutant BENCH_STEPPING=a BENCH_MONITOR=1
	$(MAKE) bench-mutant BENCH_STEPPING=a BENCH_MONITOR=0
	$(MAKE) bench-mutant BENCH_STEPPING=b BENCH_MONITOR=1
	$(MAKE) bench-mutant BENCH_STEPPING=b BENCH_MONITOR=0
	$(MAKE) bench-mutant BENCH_STEPPING=c BENCH_MONITOR=1
	$(MAKE) bench-mutant BENCH_STEPPING=c BENCH_MONITOR=0
	$(MAKE) bench-mutant BENCH_STEPPING=c BENCH_MONITOR=1 BENCH_MUTANT=$(C_BENCH_MUTANT) BENCH_TEST=$(C_BENCH_TEST)
	$(MAKE) bench-mutant BENCH_STEPPING=c BENCH_MONITOR=0 BENCH_MUTANT=$(C_BENCH_MUTANT) BENCH_TEST=$(C_BENCH_TEST)
	$(MAKE) bench-mutant BENCH_STEPPING=d BENCH_MONITOR=1
	$(MAKE) bench-mutant BENCH_STEPPING=d BENCH_MONITOR=0
	$(MAKE) bench-mutant BENCH_STEPPING=d BENCH_MONITOR=1 BENCH_MUTANT=$(D_BENCH_MUTANT) BENCH_TEST=$(C_BENCH_TEST)
	$(MAKE) bench-mutant BENCH_STEPPING=d BENCH_MONITOR=0 BENCH_MUTANT=$(D_BENCH_MUTANT) BENCH_TEST=$(C_BENCH_TEST)

bench-mutant:
	@test -f tests/cases/mutants/$(BENCH_MUTANT).txt || { echo "no mutant tests/cases/mutants/$(BENCH_MUTANT).txt"; exit 1; }
	$(bench_rtl_check)
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	$(PYTHON) scripts/apply_mutant.py --rtl $(BENCH_RTL_DIR) --out $(BENCH_DIR)/golden
	$(PYTHON) scripts/apply_mutant.py --rtl $(BENCH_RTL_DIR) --out $(BENCH_DIR)/mutant \
	  --spec tests/cases/mutants/$(BENCH_MUTANT).txt
	$(call bench_list,$(BENCH_DIR)/golden,$(BENCH_DIR)/golden)
	$(call bench_list,$(BENCH_DIR)/mutant,$(BENCH_DIR)/mutant)
	$(call bench_run,$(BENCH_DIR)/golden,$(BENCH_DIR)/golden.f,+test=$(BENCH_TEST) $(BENCH_FLAGS))
	$(call bench_run,$(BENCH_DIR)/mutant,$(BENCH_DIR)/mutant.f,+test=$(BENCH_TEST) $(BENCH_FLAGS))
	@golden=$(call bench_verdict,$(BENCH_DIR)/golden); mutant=$(call bench_verdict,$(BENCH_DIR)/mutant); \
	echo "unmutated ($(BENCH_TAG)): $$golden, status $$(cat $(BENCH_DIR)/golden.status), $$(tail -n 1 $(BENCH_DIR)/golden_runtime.txt)"; \
	echo "mutated   ($(BENCH_TAG)): $$mutant, status $$(cat $(BENCH_DIR)/mutant.status), $$(tail -n 1 $(BENCH_DIR)/mutant_runtime.txt)"; \
	grep -m 3 '^ERROR cycle' $(BENCH_DIR)/mutant.log | cut -c 1-300; \
	if [ "$$golden" != "BENCH PASS" ] || [ "$$(cat $(BENCH_DIR)/golden.status)" != 0 ]; then \
	  grep -m 5 '^ERROR' $(BENCH_DIR)/golden.log || tail -n 5 $(BENCH_DIR)/golden.log; \
	  echo "FAIL: the unmutated copy does not pass $(BENCH_TEST) ($(BENCH_TAG))" | tee $(BENCH_DIR)/verdict.txt; exit 1; \
	elif ! grep -q "^bench: test $(BENCH_TEST)," $(BENCH_DIR)/mutant.log || [ "$${mutant%%:*}" != "BENCH FAIL" ]; then \
	  echo "FAIL: $(BENCH_MUTANT) is not caught by $(BENCH_TEST) ($(BENCH_TAG))" | tee $(BENCH_DIR)/verdict.txt; exit 1; \
	else \
	  echo "PASS: $(BENCH_MUTANT) caught by $(BENCH_TEST) ($(BENCH_TAG))" | tee $(BENCH_DIR)/verdict.txt; \
	fi

# -----------------------------------------------------------------------------
# Array gate census and the kit's array model
# -----------------------------------------------------------------------------
# gate-census runs the workload test on a stepping's RTL (BENCH_STEPPING, or
# the folder CENSUS_RTL_DIR) with tests/ild_gate_census.sv bound into the
# design, and passes when the bench ends in BENCH PASS, the simulator exits 0
# and the CENSUS lines are there.
#
# bench-kit-array runs one test (KIT_ARRAY_TEST) with the kit's array model,
# which ORs a write into the old word, in place of tests/fakeram_256x64.v, and
# passes on BENCH PASS with exit 0. The bench takes the kit's words to start at
# zero, so SIM_ARRAY_ZERO_START, from tools/sim.mk, must start the array model
# in two states at zero; the rest of the design stays in four states.
CENSUS_RTL_DIR ?= $(BENCH_RTL_DIR)
CENSUS_DIR      = build/census/$(BENCH_STEPPING)
CENSUS_FLAGS    = +test=workload +stepping=$(BENCH_TB_STEPPING) +period_ns=$(BENCH_PERIOD)
CENSUS_LINES   := cycles init_cycles ce_arrays open_arrays idle_cycles idle_gates

KIT_ARRAY_RTL_DIR ?= $(BENCH_RTL_DIR)
KIT_ARRAY_TEST    ?= workload
KIT_ARRAY_DIR      = build/bench_kit_array/$(BENCH_STEPPING)
KIT_ARRAY_FLAGS    = +test=$(KIT_ARRAY_TEST) +stepping=$(BENCH_TB_STEPPING) +period_ns=$(BENCH_PERIOD) +array_or_writes \
                     $(SIM_ARRAY_ZERO_START)

.PHONY: gate-census bench-kit-array

gate-census:
	@test -f $(CENSUS_RTL_DIR)/ild_pkg.sv || { echo "$(CENSUS_RTL_DIR) is missing: run make eco-rtl"; exit 1; }
	rm -rf $(CENSUS_DIR)
	mkdir -p $(CENSUS_DIR)
	printf '%s\n' $(addprefix $(CENSUS_RTL_DIR)/,$(BENCH_RTL_NAMES)) tests/fakeram_256x64.v $(BENCH_TB_FILES) \
	  tests/ild_gate_census.sv > $(CENSUS_DIR)/census.f
	$(call bench_run,$(CENSUS_DIR)/census,$(CENSUS_DIR)/census.f,$(CENSUS_FLAGS))
	@verdict=$(call bench_verdict,$(CENSUS_DIR)/census); status=$$(cat $(CENSUS_DIR)/census.status); \
	grep '^CENSUS' $(CENSUS_DIR)/census.log; \
	echo "census ($(BENCH_STEPPING), $(CENSUS_RTL_DIR)): $$verdict, status $$status, $$(tail -n 1 $(CENSUS_DIR)/census_runtime.txt)"; \
	missing=; for line in $(CENSUS_LINES); do grep -q "^CENSUS $$line " $(CENSUS_DIR)/census.log || missing="$$missing $$line"; done; \
	if [ "$$verdict" != "BENCH PASS" ] || [ "$$status" != 0 ] || [ -n "$$missing" ]; then \
	  grep -m 10 -E '^ERROR|census:|: error:' $(CENSUS_DIR)/census.log || tail -n 5 $(CENSUS_DIR)/census.log; \
	  test -z "$$missing" || echo "no CENSUS line for:$$missing"; \
	  echo "FAIL: gate-census $(BENCH_STEPPING)"; exit 1; \
	fi; \
	echo "PASS: gate-census $(BENCH_STEPPING)"

# In four states the kit's model starts every word unknown, and ORing the zero
# word of an array init into it keeps it unknown
bench-kit-array:
	@test -f $(KIT_ARRAY_RTL_DIR)/ild_pkg.sv || { echo "$(KIT_ARRAY_RTL_DIR) is missing: run make eco-rtl"; exit 1; }
	@test -f $(ARRAY_MODEL) || { echo "$(ARRAY_MODEL) is missing"; exit 1; }
	rm -rf $(KIT_ARRAY_DIR)
	mkdir -p $(KIT_ARRAY_DIR)
	printf '%s\n' $(addprefix $(KIT_ARRAY_RTL_DIR)/,$(BENCH_RTL_NAMES)) $(ARRAY_MODEL) $(BENCH_TB_FILES) \
	  > $(KIT_ARRAY_DIR)/bench.f
	$(call bench_run,$(KIT_ARRAY_DIR)/$(KIT_ARRAY_TEST),$(KIT_ARRAY_DIR)/bench.f,$(KIT_ARRAY_FLAGS))
	@verdict=$(call bench_verdict,$(KIT_ARRAY_DIR)/$(KIT_ARRAY_TEST)); \
	status=$$(cat $(KIT_ARRAY_DIR)/$(KIT_ARRAY_TEST).status); \
	echo "kit array model, $(KIT_ARRAY_TEST) ($(BENCH_STEPPING)): $$verdict, status $$status, $$(tail -n 1 $(KIT_ARRAY_DIR)/$(KIT_ARRAY_TEST)_runtime.txt)"; \
	if [ "$$verdict" != "BENCH PASS" ] || [ "$$status" != 0 ]; then \
	  grep -m 10 -E '^ERROR|: error:' $(KIT_ARRAY_DIR)/$(KIT_ARRAY_TEST).log || tail -n 5 $(KIT_ARRAY_DIR)/$(KIT_ARRAY_TEST).log; \
	  test -n "$(SIM_ARRAY_ZERO_START)" || echo "SIM_ARRAY_ZERO_START is empty, so every word of the arrays started unknown"; \
	  echo "FAIL: bench-kit-array $(KIT_ARRAY_TEST) $(BENCH_STEPPING)"; exit 1; \
	fi; \
	echo "PASS: bench-kit-array $(KIT_ARRAY_TEST) $(BENCH_STEPPING)"

# One enable term of the way gates is removed from a copy of the RTL, and the
# workload run on it must stop on the RTL's assertion that every array access
# falls in an open gate
GATE_MUTANT ?= array_bank_gate_no_write_term
GATE_DIR    := build/gate_assertion

.PHONY: gate-assertion-selftest

gate-assertion-selftest:
	rm -rf $(GATE_DIR)
	mkdir -p $(GATE_DIR)
	$(PYTHON) scripts/apply_mutant.py --rtl rtl --out $(GATE_DIR)/mutant --spec tests/cases/mutants/$(GATE_MUTANT).txt
	$(call bench_list,$(GATE_DIR)/mutant,$(GATE_DIR)/mutant)
	$(call bench_run,$(GATE_DIR)/mutant,$(GATE_DIR)/mutant.f,+test=workload +stepping=a +period_ns=$(BENCH_PERIOD))
	@status=$$(cat $(GATE_DIR)/mutant.status); \
	echo "mutated ($(GATE_MUTANT)): status $$status, $$(tail -n 1 $(GATE_DIR)/mutant_runtime.txt)"; \
	grep -m 3 'access_in_open_gate' $(GATE_DIR)/mutant.log | cut -c 1-300; \
	if [ "$$status" != 0 ] && grep -q 'access_in_open_gate' $(GATE_DIR)/mutant.log; then \
	  echo "PASS: access_in_open_gate fails on $(GATE_MUTANT)"; \
	else \
	  tail -n 5 $(GATE_DIR)/mutant.log; echo "FAIL: access_in_open_gate did not fail on $(GATE_MUTANT)"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Gate census of every bench run
# -----------------------------------------------------------------------------
# gate-census-all takes the census in each run of the design file on a
# stepping's RTL (BENCH_STEPPING, or the folder CENSUS_RTL_DIR), with the write
# monitor bound as in bench-monitor, CENSUS_JOBS simulations at a time. A run
# passes when it ends in BENCH PASS, the simulator exits 0 and every CENSUS
# line is there. One line per run gives the cycles, and the cycles and
# gate-cycles in which a way gate is open while both arrays of its way have
# ce_in low, in all and outside array init.
#
# CENSUS_ALL_RUNS takes other runs in the form of BENCH_RUNS, and CENSUS_FILE
# another copy of the census.
CENSUS_ALL_RUNS  ?= $(BENCH_RUNS)
CENSUS_ALL_DIR   ?= build/census_all/$(BENCH_STEPPING)
CENSUS_FILE      ?= tests/ild_gate_census.sv
CENSUS_JOBS      ?= 4
CENSUS_ALL_LINES := $(CENSUS_LINES) violations
CENSUS_ALL_INDEX  = $(shell seq 1 $(words $(CENSUS_ALL_RUNS)))

.PHONY: gate-census-all

gate-census-all:
	@test -f $(CENSUS_RTL_DIR)/ild_pkg.sv || { echo "$(CENSUS_RTL_DIR) is missing: run make eco-rtl"; exit 1; }
	@test -f $(CENSUS_FILE) || { echo "$(CENSUS_FILE) is missing"; exit 1; }
	@test -n "$(strip $(CENSUS_ALL_RUNS))" || { echo "gate-census-all: no bench run given"; exit 1; }
	rm -rf $(CENSUS_ALL_DIR)
	mkdir -p $(CENSUS_ALL_DIR)
	printf '%s\n' $(addprefix $(CENSUS_RTL_DIR)/,$(BENCH_RTL_NAMES)) $(BENCH_SOURCES) $(CENSUS_FILE) \
	  > $(CENSUS_ALL_DIR)/census.f
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(CENSUS_JOBS) \
	  $(addprefix census-all-run-,$(CENSUS_ALL_INDEX))
	@table=$(CENSUS_ALL_DIR)/census_all.txt; failed=0; \
	printf '%-9s %-20s %-10s %6s %7s %5s %11s %11s %11s %11s %7s %7s %8s\n' stepping run verdict status \
	  cycles init idle_cycles outside_init idle_gates outside_init fetch held seconds > $$table; \
	for run in $(CENSUS_ALL_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ',=' '__'); log=$(CENSUS_ALL_DIR)/$$name.log; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log 2>/dev/null | tail -n 1 | grep . || echo 'no verdict'); \
	  status=$$(cat $(CENSUS_ALL_DIR)/$$name.status 2>/dev/null || echo none); \
	  missing=; for line in $(CENSUS_ALL_LINES); do \
	    grep -q "^CENSUS $$line " $$log 2>/dev/null || missing="$$missing $$line"; \
	  done; \
	  set -- $$(awk 'function shown(value) { return value == "" ? "-" : value } \
	                 $$1 == "CENSUS" && $$2 == "cycles"      { c = $$3 } \
	                 $$1 == "CENSUS" && $$2 == "init_cycles" { i = $$3 } \
	                 $$1 == "CENSUS" && $$2 == "idle_cycles" { ic = $$4; io = $$6 } \
	                 $$1 == "CENSUS" && $$2 == "idle_gates"  { gt = $$4; go = $$6; f = $$8; h = $$10 } \
	                 END { print shown(c), shown(i), shown(ic), shown(io), shown(gt), shown(go), shown(f), shown(h) }' \
	            $$log 2>/dev/null || echo - - - - - - - -); \
	  seconds=$$(tail -n 1 $(CENSUS_ALL_DIR)/$$name.runtime 2>/dev/null | cut -d ' ' -f 1); \
	  printf '%-9s %-20s %-10s %6s %7s %5s %11s %11s %11s %11s %7s %7s %8s\n' $(BENCH_STEPPING) $$name \
	    "$$(echo $$verdict | cut -c 1-10)" $$status "$$@" $${seconds:--} >> $$table; \
	  if [ "$$verdict" != "BENCH PASS" ] || [ "$$status" != 0 ] || [ -n "$$missing" ]; then \
	    failed=1; echo "$$name: $$verdict, status $$status$${missing:+, no CENSUS line for:$$missing}" >> $$table.fail; \
	    grep -m 5 -E '^ERROR|census:|: error:' $$log >> $$table.fail 2>/dev/null; \
	  fi; \
	done; \
	cat $$table; test ! -f $$table.fail || cat $$table.fail; \
	if [ $$failed -ne 0 ]; then echo "FAIL: gate-census-all $(BENCH_STEPPING)"; exit 1; fi; \
	echo "PASS: gate-census-all $(BENCH_STEPPING), $(words $(CENSUS_ALL_RUNS)) runs"

# One run of CENSUS_ALL_RUNS by its place in the list, status into NAME.status
census-all-run-%:
	@run='$(word $*,$(CENSUS_ALL_RUNS))'; test -n "$$run" || { echo "no bench run number $*"; exit 1; }; \
	name=$$(echo $$run | tr -d '+' | tr ',=' '__'); args=$$(echo $$run | tr ',' ' '); \
	$(TIMED) $(CENSUS_ALL_DIR)/$$name.runtime \
	  $(call simulate,$(CENSUS_ALL_DIR)/census.f,sandnes_ild_tb,$(KIT_CELL_MODELS),$$args $(BENCH_FLAGS),$(CENSUS_ALL_DIR)/$$name.log); \
	  echo $$? > $(CENSUS_ALL_DIR)/$$name.status
