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
FINAL_NETLIST  ?= $(BUILD)/final/$(DESIGN).v

.PHONY: all synth equivalence equivalence-place equivalence-final FORCE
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

equivalence-final: $(BUILD)/equivalence/final/verdict.txt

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
# D stepping
# -----------------------------------------------------------------------------
# An all-layer revision with the C stepping's function, kept as RTL of its own
# in rtl_d/. It is synthesized and laid out for 1 GHz in the base's outline and
# signed off at 1 GHz and 800 MHz.
D_DESIGN  := $(DESIGN)_d
D_BUILD   := build/$(D_DESIGN)
D_RTL_DIR := rtl_d
D_SDC     := constraints/$(DESIGN)_1000.func.sdc
# The layout keeps no gates for a respin's patch, holds no setup reserve at the
# response, and puts PARERR's registers at the east end of the lower band,
# beside the parity tree. The arrays' clock gates and drives are SLVT, so that
# they reach their lead under a tree that is no deeper at 1 GHz. SLVT gains
# less at FF than at SS, so the lead at SS is aimed 5 ps higher, which the
# paths into the arrays can pay at 1 GHz, and the lead at FF is held above
# 20 ps. A port whose buffer setup repair takes out is buffered again. Its
# abstract must be the base's.
D_LAYOUT_SETTINGS ?= KEEP_LAST_GATES=0 RESPIN_RESERVE_PS=0 PARERR_REGION=90,44.16,120.42,56.16 \
                     ARRAY_CLOCK_VT=SL ARRAY_LEAD_PS=55 ARRAY_FAST_LEAD_FLOOR=20.0 RESTORE_PORT_BUFFERS=1
D_LAYOUT   = LAYOUT_BUILD=$(D_BUILD) LAYOUT_SDC=$(D_SDC) LAYOUT_SETTINGS='$(D_LAYOUT_SETTINGS)' \
             HANDOFF_GRADES='800 1000' HANDOFF_STEPPING=D HANDOFF_LEF_SAME=build/$(DESIGN)/handoff/$(DESIGN).lef \
             FLOORPLAN_LIMITS=signoff/$(DESIGN)_1000.limits.toml

.PHONY: synth-d scan-area-d floorplan-d place-d cts-d route-d final-d handoff-d

synth-d:
	$(MAKE) synth $(D_SYNTH_VARS)

# Equivalence of the D RTL with its synthesized netlist, and with the final one
D_SYNTH_VARS = BUILD=$(D_BUILD) RTL_DIR=$(D_RTL_DIR) SDC_FUNC=$(D_SDC) \
               SYNTH_SCRIPT=$(D_SYNTH_SCRIPT) SYNTH_SETTINGS='$(D_SYNTH_SETTINGS)'

.PHONY: equivalence-d equivalence-d-final
equivalence-d: synth-d
	$(MAKE) equivalence $(D_SYNTH_VARS)

equivalence-d-final: final-d
	$(MAKE) equivalence-final $(D_SYNTH_VARS)

# Scan netlist area by unit against 53% of the frozen core outside the arrays
scan-area-d: synth-d
	$(PYTHON) scripts/scan_area.py $(D_BUILD)/synth/$(DESIGN).v --lef $(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS)) \
	  $(addprefix --compare ,$(wildcard build/$(DESIGN)/synth/$(DESIGN).v)) | tee $(D_BUILD)/synth/scan_area.txt

# The project's checks on the D layout as handed off, and the scan check's
# self-test on its netlist. As at 900 MHz, the whole tree keeps the 62.5 ps
# skew budget of the 800 MHz grade, and sign-off holds the port registers to
# 5% of the grade's own period.
checks-d:
	$(MAKE) checks $(CHECKS_STEPPING) check-floorplan $(D_SYNTH_VARS) CLOCK_SDC=$(D_SDC) $(D_LAYOUT)

floorplan-d place-d cts-d route-d final-d handoff-d: synth-d
	$(MAKE) $(subst -d,,$@) $(D_LAYOUT)

# The D stepping's routed layout and the congestion of its placement, for the documents
.PHONY: pictures-d
pictures-d: synth-d
	$(MAKE) layout-picture congestion-picture $(D_LAYOUT)
	convert $(D_BUILD)/final/layout.png -resize 360x -colors 64 doc/layout_d.png
	convert $(D_BUILD)/place/congestion.png -resize 480x -colors 64 doc/congestion_d.png

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Model tests, the function checks of the four steppings, the project's own
# bench runs with the array write monitor, on the mutated copies of
# tests/cases/mutants/, with the gate census and with the kit's array model,
# the configurations of the 900 MHz and 1 GHz grades, the flow through global
# placement with its checks, equivalence of the placed netlist and the early
# sign-off of the base at both grades and of the B and C netlists, and the D
# netlist's area, equivalence and early sign-off at 1 GHz. The frozen
# steppings' mutants run only when their content stamp has changed. Each
# sign-off run gets a folder of its own, and the five early sign-offs run three
# at a time once the netlists are built. The goals are left to the full
# sign-off, because the die-area goal needs the layout.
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

.PHONY: ci ci-function-base ci-function-b ci-function-c ci-function-d
ci: check-tools
	$(PYTHON) -m pytest -q tests
	$(MAKE) eco-rtl eco-rtl-c
	$(MAKE) -j 4 ci-function-base ci-function-b ci-function-c ci-function-d
	$(MAKE) bench-monitor BENCH_STEPPING=a
	$(MAKE) bench-monitor BENCH_STEPPING=b
	$(MAKE) bench-monitor BENCH_STEPPING=c
	$(MAKE) bench-monitor BENCH_STEPPING=d
	$(MAKE) bench-mutants
	$(MAKE) gate-census BENCH_STEPPING=a
	$(MAKE) gate-census BENCH_STEPPING=b
	$(MAKE) gate-census BENCH_STEPPING=c
	$(MAKE) gate-census BENCH_STEPPING=d
	$(MAKE) gate-census-all BENCH_STEPPING=a
	$(MAKE) gate-census-all BENCH_STEPPING=b
	$(MAKE) gate-census-all BENCH_STEPPING=c
	$(MAKE) gate-census-all BENCH_STEPPING=d
	$(MAKE) gate-assertion-selftest
	$(MAKE) bench-kit-array BENCH_STEPPING=a
	$(MAKE) bench-kit-array BENCH_STEPPING=b
	$(MAKE) bench-kit-array BENCH_STEPPING=c
	$(MAKE) bench-kit-array BENCH_STEPPING=d
	$(SIGNOFF_RUN) signoff/$(DESIGN)_900.toml --only lock,design --out build/signoff/ci_$(DESIGN)_900
	$(SIGNOFF_RUN) signoff/$(B_DESIGN)_900.toml --only lock,design --out build/signoff/ci_$(B_DESIGN)_900
	$(SIGNOFF_RUN) signoff/$(C_DESIGN)_900.toml --only lock,design --out build/signoff/ci_$(C_DESIGN)_900
	$(SIGNOFF_RUN) signoff/$(D_DESIGN)_1000.toml --only lock,design --out build/signoff/ci_$(D_DESIGN)_1000
	$(MAKE) synth place
	$(MAKE) check-floorplan
	$(MAKE) faulty-floorplan
	$(MAKE) equivalence-place PLACED_NETLIST=$(CI_PLACE)/$(DESIGN).v
	$(MAKE) synth-b
	$(MAKE) synth-c
	$(MAKE) scan-area-d equivalence-d
	$(MAKE) -j 3 --output-sync=target $(CI_EARLY)

# The early sign-offs, three at a time, each with its output in one piece
CI_EARLY := ci-early-base ci-early-base-900 ci-early-b ci-early-c ci-early-d

.PHONY: $(CI_EARLY)
ci-early-base:
	$(SIGNOFF_RUN) signoff/$(DESIGN).toml --early $(CI_PLACE)/$(DESIGN).def --out build/signoff/ci_early_$(DESIGN)

ci-early-base-900:
	$(SIGNOFF_RUN) signoff/$(DESIGN)_900.toml --early $(CI_PLACE)/$(DESIGN).def --out build/signoff/ci_early_$(DESIGN)_900

ci-early-b:
	$(SIGNOFF_RUN) signoff/$(B_DESIGN)_900.toml --early build/$(B_DESIGN)/synth/$(DESIGN).v --out build/signoff/ci_early_$(B_DESIGN)_900

ci-early-c:
	$(SIGNOFF_RUN) signoff/$(C_DESIGN)_900.toml --early build/$(C_DESIGN)/synth/$(DESIGN).v --out build/signoff/ci_early_$(C_DESIGN)_900

ci-early-d:
	$(SIGNOFF_RUN) signoff/$(D_DESIGN)_1000.toml --early $(D_BUILD)/synth/$(DESIGN).v --out build/signoff/ci_early_$(D_DESIGN)_1000

# Content stamp of the frozen steppings
# The base, B and C steppings are frozen, so while their RTL, patches,
# testbench, test cases and configurations keep the content of this stamp,
# their mutant runs are left to the release's sign-off and CI says so. A
# changed stamp runs them again.
FROZEN_STAMP  ?= signoff/frozen_steppings.sha256
FROZEN_INPUTS := $(sort $(wildcard rtl/*.sv)) eco/b_stepping.patch eco/c_stepping.patch \
                 $(sort $(wildcard tb/*.sv)) $(sort $(wildcard tests/cases/*.hex)) \
                 $(foreach name,$(DESIGN) $(B_DESIGN) $(C_DESIGN),designs/$(name).json signoff/$(name).toml) \
                 signoff/$(DESIGN).limits.toml
frozen_stamp   = { echo '\# Frozen steppings, written by make frozen-stamp'; sha256sum $(FROZEN_INPUTS); $(SIGNOFF) --version; }

.PHONY: frozen-stamp
frozen-stamp:
	$(frozen_stamp) > $(FROZEN_STAMP)
	cat $(FROZEN_STAMP)

# $(call frozen_function_checks,CONFIGURATION)
define frozen_function_checks
	@if $(frozen_stamp) | cmp -s - $(FROZEN_STAMP); then \
	  echo "$(1): the frozen steppings' content stamp $(FROZEN_STAMP) matches, so the mutant runs are left to the release's sign-off"; \
	  checks=lock,design,bench,coverage; \
	else \
	  echo "$(1): the frozen steppings' content stamp $(FROZEN_STAMP) does not match, so the mutants run"; \
	  checks=lock,design,bench,coverage,mutants; \
	fi; \
	echo "$(SIGNOFF_RUN) signoff/$(1).toml --only $$checks --out build/signoff/ci_$(1)"; \
	$(SIGNOFF_RUN) signoff/$(1).toml --only $$checks --out build/signoff/ci_$(1)
endef

# The function checks of the four steppings, side by side
ci-function-base:
	$(call frozen_function_checks,$(DESIGN))

ci-function-b:
	$(call frozen_function_checks,$(B_DESIGN))

ci-function-c:
	$(call frozen_function_checks,$(C_DESIGN))

ci-function-d:
	$(SIGNOFF_RUN) signoff/$(D_DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_$(D_DESIGN)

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
SIGNOFF_CONFIGS := $(DESIGN) $(DESIGN)_900 $(B_DESIGN) $(B_DESIGN)_900 $(C_DESIGN) $(C_DESIGN)_900 \
                   $(D_DESIGN) $(D_DESIGN)_1000

# The project's checks on each stepping as handed off: scan shift through the
# chains of its hand-off netlist, with the self-test that a tied-off scan
# enable fails, four-state reset of its RTL and hand-off netlist, and the Vt
# share, free spares and clock tree of its final layout. A respin's spares
# that carry logic count as logic cells, and the B and C steppings' spare
# reach is a miss listed in signoff/pending.
.PHONY: signoff checks-base checks-b checks-c checks-d
CHECKS_STEPPING := check-clock-skew faulty-scan-shift MAX_SKEW_PS=62.5

checks-base:
	$(MAKE) checks $(CHECKS_STEPPING)

checks-b: eco-rtl
	$(MAKE) checks-respin $(CHECKS_STEPPING) BUILD=build/$(B_DESIGN) RTL_DIR=$(B_SOURCE)/rtl \
	  SPARE_PENDING_KEY=checks-b:spare-reach

checks-c: eco-rtl-c
	$(MAKE) checks-respin $(CHECKS_STEPPING) BUILD=build/$(C_DESIGN) RTL_DIR=$(C_SOURCE)/rtl \
	  SPARE_PENDING_KEY=checks-c:spare-reach

signoff:
	$(MAKE) synth final handoff
	$(MAKE) eco eco-gds xor xor-selftest eco-equivalence eco-handoff
	$(MAKE) eco-c eco-c-gds xor-c xor-c-layers xor-c-selftest eco-c-equivalence eco-c-handoff eco-c-flop-timing
	$(MAKE) final-d handoff-d scan-area-d equivalence-d equivalence-d-final
	$(MAKE) checks-base
	$(MAKE) checks-b
	$(MAKE) checks-c
	$(MAKE) checks-d
	$(MAKE) check-handoff-sdc
	$(MAKE) -k -j 3 $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))

signoff-run-%:
	@mkdir -p build/signoff
	$(SIGNOFF_RUN) signoff/$*.toml $(SIGNOFF_FLAGS) --out build/signoff/$* > build/signoff/$*.log 2>&1; \
	  status=$$?; tail -n 3 build/signoff/$*.log; exit $$status
