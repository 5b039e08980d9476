# -----------------------------------------------------------------------------
# Makefile  Sandnes-ILD from RTL to layout
# -----------------------------------------------------------------------------

DESIGN         := sandnes_ild
BUILD          ?= build/$(DESIGN)
RTL_DIR        ?= rtl
THREADS        ?= 4
CALCS_PER_PASS ?= 32

# Package first
RTL       := $(RTL_DIR)/ild_pkg.sv $(filter-out $(RTL_DIR)/ild_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
# Synthesis and layout aim at the 900 MHz grade, and the one layout is signed
# off at both grades
SDC_FUNC  := constraints/$(DESIGN)_900.func.sdc
SDC_SHIFT := constraints/$(DESIGN).shift.sdc

SYNTH_NETLIST  := $(BUILD)/synth/$(DESIGN).v
PLACED_NETLIST ?= $(BUILD)/place/$(DESIGN).v

.PHONY: all synth equivalence equivalence-place FORCE
.DELETE_ON_ERROR:

all: synth

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage's stamp holds the sha256 of its input files and a line of settings.
# It is rewritten only when that text changes, so a stage is redone when its
# inputs' content changes, never because of a file date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Wall time and peak memory of a step, into the file named next
TIMED := /usr/bin/time -f '%e s, %M KB peak' -o

FORCE:

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
include tools/tools.mk
-include flow/layout.mk
include scripts/checks.mk
-include eco/eco.mk

synth: $(SYNTH_NETLIST)

equivalence: $(BUILD)/equivalence/synth/verdict.txt

equivalence-place: $(BUILD)/equivalence/place/verdict.txt

# -----------------------------------------------------------------------------
# B stepping RTL
# -----------------------------------------------------------------------------
# The base RTL stays as frozen; the B stepping's RTL is the patch applied to a
# copy, so that both steppings build from one checkout.
B_DESIGN := $(DESIGN)_b
B_SOURCE := build/$(B_DESIGN)/source

.PHONY: eco-rtl
eco-rtl: $(B_SOURCE)/applied.stamp

$(B_SOURCE)/applied.stamp: $(wildcard rtl/*.sv) eco/b_stepping.patch
	rm -rf $(B_SOURCE)
	mkdir -p $(B_SOURCE)
	cp -r rtl $(B_SOURCE)/rtl
	cd $(B_SOURCE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/b_stepping.patch
	touch $@

# The B stepping's synthesized netlist, for its early sign-off and equivalence
.PHONY: synth-b
synth-b: eco-rtl
	$(MAKE) synth BUILD=build/$(B_DESIGN) RTL_DIR=$(B_SOURCE)/rtl

# -----------------------------------------------------------------------------
# C stepping RTL
# -----------------------------------------------------------------------------
# The C stepping is the B stepping's RTL with eco/c_stepping.patch on top.
C_DESIGN := $(DESIGN)_c
C_SOURCE := build/$(C_DESIGN)/source

.PHONY: eco-rtl-c synth-c
eco-rtl-c: $(C_SOURCE)/applied.stamp

$(C_SOURCE)/applied.stamp: $(wildcard rtl/*.sv) eco/b_stepping.patch eco/c_stepping.patch
	rm -rf $(C_SOURCE)
	mkdir -p $(C_SOURCE)
	cp -r rtl $(C_SOURCE)/rtl
	cd $(C_SOURCE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/b_stepping.patch
	cd $(C_SOURCE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/c_stepping.patch
	touch $@

# The C stepping's synthesized netlist, for its early sign-off and equivalence
synth-c: eco-rtl-c
	$(MAKE) synth BUILD=build/$(C_DESIGN) RTL_DIR=$(C_SOURCE)/rtl

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Model tests, the function checks of the three steppings, the project's own
# bench runs with the array write monitor, on the mutated copies of
# tests/cases/mutants/, with the gate census and with the kit's array model,
# the configurations of the 900 MHz grade, the flow through global placement
# with its checks, equivalence of the placed netlist and the early sign-off of
# the base at both grades and of the B and C netlists. Each sign-off run gets a
# folder of its own. The goals are left to the full sign-off, because the
# die-area goal needs the layout.
SIGNOFF  ?= signoff
SIGNOFF_RUN = $(SIGNOFF) run -j $(THREADS)
CI_PLACE := $(BUILD)/place

# Every command that the test command runs must be on the machine
.PHONY: check-tools
check-tools:
	@for tool in $(SIGNOFF) $(PYTHON) patch sha256sum cmp /usr/bin/time $(CI_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools found: $(SIGNOFF) $(PYTHON) patch sha256sum cmp /usr/bin/time $(CI_TOOLS)"

.PHONY: ci ci-function-base ci-function-b ci-function-c
ci: check-tools
	$(PYTHON) -m pytest -q tests
	$(MAKE) eco-rtl eco-rtl-c
	$(MAKE) -j 3 ci-function-base ci-function-b ci-function-c
	$(MAKE) bench-monitor BENCH_STEPPING=a
	$(MAKE) bench-monitor BENCH_STEPPING=b
	$(MAKE) bench-monitor BENCH_STEPPING=c
	$(MAKE) bench-mutants
	$(MAKE) gate-census BENCH_STEPPING=a
	$(MAKE) gate-census BENCH_STEPPING=b
	$(MAKE) gate-census BENCH_STEPPING=c
	$(MAKE) gate-census-all BENCH_STEPPING=a
	$(MAKE) gate-census-all BENCH_STEPPING=b
	$(MAKE) gate-census-all BENCH_STEPPING=c
	$(MAKE) gate-assertion-selftest
	$(MAKE) bench-kit-array BENCH_STEPPING=a
	$(MAKE) bench-kit-array BENCH_STEPPING=b
	$(MAKE) bench-kit-array BENCH_STEPPING=c
	$(SIGNOFF_RUN) signoff/$(DESIGN)_900.toml --only lock,design --out build/signoff/ci_$(DESIGN)_900
	$(SIGNOFF_RUN) signoff/$(B_DESIGN)_900.toml --only lock,design --out build/signoff/ci_$(B_DESIGN)_900
	$(SIGNOFF_RUN) signoff/$(C_DESIGN)_900.toml --only lock,design --out build/signoff/ci_$(C_DESIGN)_900
	$(MAKE) synth place
	$(MAKE) check-floorplan
	$(MAKE) faulty-floorplan
	$(MAKE) equivalence-place PLACED_NETLIST=$(CI_PLACE)/$(DESIGN).v
	$(SIGNOFF_RUN) signoff/$(DESIGN).toml --early $(CI_PLACE)/$(DESIGN).def --out build/signoff/ci_early_$(DESIGN)
	$(SIGNOFF_RUN) signoff/$(DESIGN)_900.toml --early $(CI_PLACE)/$(DESIGN).def --out build/signoff/ci_early_$(DESIGN)_900
	$(MAKE) synth-b
	$(SIGNOFF_RUN) signoff/$(B_DESIGN)_900.toml --early build/$(B_DESIGN)/synth/$(DESIGN).v --out build/signoff/ci_early_$(B_DESIGN)_900
	$(MAKE) synth-c
	$(SIGNOFF_RUN) signoff/$(C_DESIGN)_900.toml --early build/$(C_DESIGN)/synth/$(DESIGN).v --out build/signoff/ci_early_$(C_DESIGN)_900

# The function checks of the three steppings, side by side
ci-function-base:
	$(SIGNOFF_RUN) signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_$(DESIGN)

ci-function-b:
	$(SIGNOFF_RUN) signoff/$(B_DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_$(B_DESIGN)

ci-function-c:
	$(SIGNOFF_RUN) signoff/$(C_DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_$(C_DESIGN)

# Power of a sign-off run by cell class, with the arrays' allowance
POWER_RUN ?= build/signoff/$(DESIGN)

.PHONY: power-split array-power
power-split:
	$(PYTHON) scripts/power_split.py $(POWER_RUN) --limits signoff/$(DESIGN).limits.toml

# The arrays' view by pin class, from its power tables and the run's activity
array-power:
	$(PYTHON) scripts/array_power.py $(POWER_RUN) $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# -----------------------------------------------------------------------------
# Sign-off of the three steppings at both grades
# -----------------------------------------------------------------------------
# Rebuilds the base to GDS with its hand-off views, the B stepping's respin on
# it and the C stepping's on the B stepping's, each with its layer XOR,
# equivalence and views, runs the project's own checks and then the sign-off
# command on each stepping at each grade, three runs at a time, each in a
# folder of its own. Runs outside CI.
SIGNOFF_CONFIGS := $(DESIGN) $(DESIGN)_900 $(B_DESIGN) $(B_DESIGN)_900 $(C_DESIGN) $(C_DESIGN)_900

.PHONY: signoff
signoff:
	$(MAKE) synth final handoff
	$(MAKE) eco eco-gds xor xor-selftest eco-equivalence eco-handoff
	$(MAKE) eco-c eco-c-gds xor-c xor-c-layers xor-c-selftest eco-c-equivalence eco-c-handoff eco-c-flop-timing
	$(MAKE) checks check-clock-skew MAX_SKEW_PS=62.5
	$(MAKE) check-handoff-sdc
	$(MAKE) -k -j 3 $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))

signoff-run-%:
	@mkdir -p build/signoff
	$(SIGNOFF_RUN) signoff/$*.toml $(SIGNOFF_FLAGS) --out build/signoff/$* > build/signoff/$*.log 2>&1; \
	  status=$$?; tail -n 3 build/signoff/$*.log; exit $$status
