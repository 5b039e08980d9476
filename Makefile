# -----------------------------------------------------------------------------
# Makefile  Sandnes-ILD from RTL to layout
# -----------------------------------------------------------------------------

DESIGN         := sandnes_ild
BUILD          := build/$(DESIGN)
THREADS        ?= 4
CALCS_PER_PASS ?= 32

# Package first
RTL       := rtl/ild_pkg.sv $(filter-out rtl/ild_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC  := constraints/$(DESIGN).func.sdc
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

synth: $(SYNTH_NETLIST)

equivalence: $(BUILD)/equivalence/synth/verdict.txt

equivalence-place: $(BUILD)/equivalence/place/verdict.txt
