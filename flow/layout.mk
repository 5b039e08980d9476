# -----------------------------------------------------------------------------
# layout.mk  Layout targets from the netlist to placement
# -----------------------------------------------------------------------------
# PNR, the place-and-route command with OpenROAD's command line, is set in tools/tools.mk.

LAYOUT_DESIGN  := sandnes_ild
LAYOUT_BUILD   ?= build/$(LAYOUT_DESIGN)
LAYOUT_NETLIST ?= $(LAYOUT_BUILD)/synth/$(LAYOUT_DESIGN).v
LAYOUT_SDC     ?= constraints/$(LAYOUT_DESIGN).func.sdc
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
THREADS        ?= 4
OPENROAD       ?= openroad
PYTHON         ?= python3

LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# $(call layout_stage,STAGE,BUILD_DIR[,SETTINGS])
layout_tool  = $(if $(PNR),$(PNR),$(error PNR is not set; include tools/tools.mk))
layout_stage = mkdir -p $(2)/logs && $(3) \
               PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(2) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) \
               THREADS=$(THREADS) $(layout_tool) -exit -no_init -log $(2)/logs/$(1).log flow/$(1).tcl

LAYOUT_FLOORPLAN := $(LAYOUT_BUILD)/floorplan/$(LAYOUT_DESIGN).odb
LAYOUT_PDN       := $(LAYOUT_BUILD)/pdn/$(LAYOUT_DESIGN).odb
LAYOUT_PLACE     := $(LAYOUT_BUILD)/place/$(LAYOUT_DESIGN).odb

.PHONY: floorplan pdn place check-floorplan picture ci-place

floorplan: $(LAYOUT_FLOORPLAN)
pdn: $(LAYOUT_PDN)
place: $(LAYOUT_PLACE)

$(LAYOUT_FLOORPLAN): $(LAYOUT_NETLIST) flow/setup.tcl flow/floorplan.tcl
	$(call layout_stage,floorplan,$(LAYOUT_BUILD))

$(LAYOUT_PDN): $(LAYOUT_FLOORPLAN) flow/pdn.tcl
	$(call layout_stage,pdn,$(LAYOUT_BUILD))

$(LAYOUT_PLACE): $(LAYOUT_PDN) $(LAYOUT_SDC) flow/place.tcl flow/spares.tcl
	$(call layout_stage,place,$(LAYOUT_BUILD))

# The placed DEF and the scan-stitched netlist come with the database
$(LAYOUT_BUILD)/place/$(LAYOUT_DESIGN).def $(LAYOUT_BUILD)/place/$(LAYOUT_DESIGN).v: $(LAYOUT_PLACE) ;

check-floorplan: $(LAYOUT_PLACE)
	$(PYTHON) flow/check_floorplan.py --lef $(LAYOUT_LEFS) \
	    --floorplan $(LAYOUT_BUILD)/floorplan/$(LAYOUT_DESIGN).def \
	    --placed $(LAYOUT_BUILD)/place/$(LAYOUT_DESIGN).def

picture: $(LAYOUT_PLACE)
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(LAYOUT_BUILD) THREADS=$(THREADS) \
	PICTURE_DEF=$(LAYOUT_BUILD)/place/$(LAYOUT_DESIGN).def \
	PICTURE_PNG=$(LAYOUT_BUILD)/place/placement.png \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl

# The flow through global placement in a folder of its own, stopping on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply
ci-place: $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	rm -rf $(LAYOUT_BUILD)/ci
	$(call layout_stage,floorplan,$(LAYOUT_BUILD)/ci)
	$(call layout_stage,pdn,$(LAYOUT_BUILD)/ci)
	$(call layout_stage,place,$(LAYOUT_BUILD)/ci,PLACE_UNTIL=global)
