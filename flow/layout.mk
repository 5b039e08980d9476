# -----------------------------------------------------------------------------
# layout.mk  Layout targets from the netlist to the hand-off views
# -----------------------------------------------------------------------------
# PNR, the place-and-route command with OpenROAD's command line, is set in tools/tools.mk.

LAYOUT_DESIGN  := sandnes_ild
LAYOUT_BUILD   ?= build/$(LAYOUT_DESIGN)
LAYOUT_NETLIST ?= $(LAYOUT_BUILD)/synth/$(LAYOUT_DESIGN).v
LAYOUT_SDC     ?= constraints/$(LAYOUT_DESIGN)_900.func.sdc
LAYOUT_SETTINGS ?=
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
THREADS        ?= 4
OPENROAD       ?= openroad
PYTHON         ?= python3

# Options of the router beyond OpenROAD's, kept with the tool settings
LAYOUT_HOOKS   ?= $(wildcard tools/layout_hooks.tcl)

LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# $(call layout_stage,STAGE,BUILD_DIR[,SETTINGS[,SCRIPT]])
layout_tool  = $(if $(PNR),$(PNR),$(error PNR is not set; include tools/tools.mk))
layout_stage = mkdir -p $(2)/logs && $(3) $(LAYOUT_SETTINGS) \
               PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(2) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) \
               THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
               $(layout_tool) -exit -no_init -log $(2)/logs/$(1).log $(if $(4),$(4),flow/$(1).tcl)

LAYOUT_FLOORPLAN := $(LAYOUT_BUILD)/floorplan/$(LAYOUT_DESIGN).odb
LAYOUT_PDN       := $(LAYOUT_BUILD)/pdn/$(LAYOUT_DESIGN).odb
LAYOUT_PLACE     := $(LAYOUT_BUILD)/place/$(LAYOUT_DESIGN).odb
LAYOUT_CTS       := $(LAYOUT_BUILD)/cts/$(LAYOUT_DESIGN).odb
LAYOUT_ROUTE     := $(LAYOUT_BUILD)/route/$(LAYOUT_DESIGN).odb
LAYOUT_FINAL     := $(LAYOUT_BUILD)/final
LAYOUT_GDS       := $(LAYOUT_FINAL)/$(LAYOUT_DESIGN).gds
LAYOUT_HANDOFF   := $(LAYOUT_BUILD)/handoff

.PHONY: floorplan pdn place cts route fix final handoff check-floorplan picture congestion-picture layout-picture readme-picture ci-place

floorplan: $(LAYOUT_FLOORPLAN)
pdn: $(LAYOUT_PDN)
place: $(LAYOUT_PLACE)
cts: $(LAYOUT_CTS)
route: $(LAYOUT_ROUTE)
fix: $(LAYOUT_FIX)
final: $(LAYOUT_GDS)
handoff: $(LAYOUT_HANDOFF)/logs/views.done

# The array field's arrangement is the floorplan script's
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl

$(LAYOUT_FLOORPLAN): $(LAYOUT_NETLIST) flow/setup.tcl $(FLOORPLAN_SCRIPT)
	$(call layout_stage,floorplan,$(LAYOUT_BUILD),,$(FLOORPLAN_SCRIPT))

$(LAYOUT_PDN): $(LAYOUT_FLOORPLAN) flow/pdn.tcl
	$(call layout_stage,pdn,$(LAYOUT_BUILD))

$(LAYOUT_PLACE): $(LAYOUT_PDN) $(LAYOUT_SDC) flow/place.tcl flow/spares.tcl flow/reports.tcl
	$(call layout_stage,place,$(LAYOUT_BUILD))

# The placed DEF and the scan-stitched netlist come with the database
$(LAYOUT_BUILD)/place/$(LAYOUT_DESIGN).def $(LAYOUT_BUILD)/place/$(LAYOUT_DESIGN).v: $(LAYOUT_PLACE) ;

$(LAYOUT_CTS): $(LAYOUT_PLACE) $(LAYOUT_SDC) flow/cts.tcl flow/reports.tcl flow/clock_paths.tcl flow/spares.tcl flow/hold_classes.tcl flow/respin_reserve.tcl $(LAYOUT_HOOKS)
	$(call layout_stage,cts,$(LAYOUT_BUILD))

$(LAYOUT_ROUTE): $(LAYOUT_CTS) flow/route.tcl flow/reports.tcl flow/clock_paths.tcl flow/respin_reserve.tcl $(LAYOUT_HOOKS)
	$(call layout_stage,route,$(LAYOUT_BUILD))

$(LAYOUT_BUILD)/route/$(LAYOUT_DESIGN).def $(LAYOUT_BUILD)/route/$(LAYOUT_DESIGN).v: $(LAYOUT_ROUTE) ;

# Slew on the routed base, timed by OpenROAD as sign-off times it. Drivers of
# pins over 97% of the limit take the SLVT cell of their footprint, and the
# result is checked again and must be clean. The flow's extraction reads the
# scan enable tree's longest net about 8 ps slower than sign-off's.
LAYOUT_FIX   := $(LAYOUT_BUILD)/fix/$(LAYOUT_DESIGN).odb
SLEW_SHARE   ?= 0.97
slew_check    = SLEW_DEF=$(1) SLEW_SPEF=$(LAYOUT_BUILD)/route/$(LAYOUT_DESIGN).spef SLEW_SHARE=$(SLEW_SHARE) \
                SLEW_STRICT=$(2) SLEW_REPORT=$(3) SDC=$(LAYOUT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
                BUILD_DIR=$(LAYOUT_BUILD) THREADS=$(THREADS) \
                $(OPENROAD) -exit -no_init -threads $(THREADS) flow/slew_check.tcl > $(3).log 2>&1

$(LAYOUT_FIX): $(LAYOUT_ROUTE) flow/fix.tcl flow/slew_check.tcl
	mkdir -p $(LAYOUT_BUILD)/logs
	$(call slew_check,$(LAYOUT_BUILD)/route/$(LAYOUT_DESIGN).def,0,$(LAYOUT_BUILD)/logs/slew_route.txt) \
	  || { tail -n 5 $(LAYOUT_BUILD)/logs/slew_route.txt.log; exit 1; }
	cat $(LAYOUT_BUILD)/logs/slew_route.txt
	$(call layout_stage,fix,$(LAYOUT_BUILD),SLEW_REPORT=$(LAYOUT_BUILD)/logs/slew_route.txt)
	$(call slew_check,$(LAYOUT_BUILD)/fix/$(LAYOUT_DESIGN).def,1,$(LAYOUT_BUILD)/fix/slew.txt) \
	  || { tail -n 5 $(LAYOUT_BUILD)/fix/slew.txt.log; exit 1; }
	cat $(LAYOUT_BUILD)/fix/slew.txt

# -----------------------------------------------------------------------------
# Final layout and hand-off views
# -----------------------------------------------------------------------------
# The final folder holds the database that sign-off reads and the GDS, merged
# with the kit's cells. The arrays have no layout in the kit and stay empty.
LAYOUT_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LAYOUT_GDS): $(LAYOUT_FIX) flow/stream_gds.py
	rm -rf $(LAYOUT_FINAL) && mkdir -p $(LAYOUT_FINAL)
	cp $(addprefix $(LAYOUT_BUILD)/fix/$(LAYOUT_DESIGN).,odb def v) $(LAYOUT_FINAL)/
	$(TIMED) $(LAYOUT_FINAL)/stream_runtime.txt $(PYTHON) flow/stream_gds.py \
	    --def $(LAYOUT_FINAL)/$(LAYOUT_DESIGN).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(LAYOUT_LEFS) --gds $(LAYOUT_CELL_GDS) --allow-empty 'fakeram.*' \
	    --top $(LAYOUT_DESIGN) --out $@.part > $(LAYOUT_FINAL)/stream.log 2>&1 \
	  || { cat $(LAYOUT_FINAL)/stream.log; exit 1; }
	mv $@.part $@
	cat $(LAYOUT_FINAL)/stream.log $(LAYOUT_FINAL)/stream_runtime.txt

# One session for each corner's timing view and parasitics
LAYOUT_VIEW_CORNERS := slow typical fast

$(LAYOUT_HANDOFF)/logs/%.done: $(LAYOUT_GDS) $(LAYOUT_SDC) flow/handoff.tcl
	mkdir -p $(LAYOUT_HANDOFF)/logs
	VIEW_CORNER=$* VIEW_DIR=$(LAYOUT_HANDOFF) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(LAYOUT_BUILD) \
	SDC=$(LAYOUT_SDC) THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	$(TIMED) $(LAYOUT_HANDOFF)/logs/$*.runtime $(layout_tool) -exit -no_init \
	    -log $(LAYOUT_HANDOFF)/logs/$*.log flow/handoff.tcl
	touch $@

# The abstract is written in the slow corner's session. A layout that must be
# a drop-in for another names that one's abstract, which its own must equal.
HANDOFF_GRADES   ?= 800 900
HANDOFF_STEPPING ?= base
HANDOFF_LEF_SAME ?=

$(LAYOUT_HANDOFF)/logs/views.done: $(foreach corner,$(LAYOUT_VIEW_CORNERS),$(LAYOUT_HANDOFF)/logs/$(corner).done) \
		$(foreach grade,$(HANDOFF_GRADES),constraints/$(LAYOUT_DESIGN)$(if $(filter 800,$(grade)),,_$(grade)).func.sdc) \
		constraints/$(LAYOUT_DESIGN).shift.sdc flow/handoff_sdc.tcl $(HANDOFF_LEF_SAME)
	cp $(LAYOUT_GDS) $(LAYOUT_FINAL)/$(LAYOUT_DESIGN).v $(LAYOUT_HANDOFF)/
	$(if $(HANDOFF_LEF_SAME),cmp $(LAYOUT_HANDOFF)/$(LAYOUT_DESIGN).lef $(HANDOFF_LEF_SAME) \
	  || { echo "the abstract differs from $(HANDOFF_LEF_SAME)"; diff $(LAYOUT_HANDOFF)/$(LAYOUT_DESIGN).lef $(HANDOFF_LEF_SAME) | head -n 20; exit 1; })
	for grade in $(HANDOFF_GRADES); do for mode in func shift; do \
	  name=$(LAYOUT_DESIGN)$$([ $$grade = 800 ] || echo _$$grade).$$mode.sdc; \
	  source=constraints/$$([ $$mode = shift ] && echo $(LAYOUT_DESIGN).shift.sdc || echo $$name); \
	  SDC=$$source HANDOFF_SDC=$(LAYOUT_HANDOFF)/$$name GRADE_MHZ=$$grade STEPPING=$(HANDOFF_STEPPING) \
	  PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(LAYOUT_BUILD) THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  $(TIMED) $(LAYOUT_HANDOFF)/logs/$$name.runtime $(layout_tool) -exit -no_init \
	      -log $(LAYOUT_HANDOFF)/logs/$$name.log flow/handoff_sdc.tcl > /dev/null \
	    || { tail -n 5 $(LAYOUT_HANDOFF)/logs/$$name.log; exit 1; }; \
	  grep '^handoff_sdc ' $(LAYOUT_HANDOFF)/logs/$$name.log; \
	done; done
	touch $@
	ls -l $(LAYOUT_HANDOFF)

layout-picture: $(LAYOUT_FINAL)/layout.png

$(LAYOUT_FINAL)/layout.png: $(LAYOUT_GDS) flow/layout_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(LAYOUT_BUILD) THREADS=$(THREADS) \
	PICTURE_DEF=$(LAYOUT_FINAL)/$(LAYOUT_DESIGN).def PICTURE_PNG=$@ \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/layout_picture.tcl

FLOORPLAN_LIMITS ?= signoff/$(LAYOUT_DESIGN)_900.limits.toml

check-floorplan: $(LAYOUT_PLACE)
	$(PYTHON) flow/check_floorplan.py --lef $(LAYOUT_LEFS) --limits $(FLOORPLAN_LIMITS) \
	    --floorplan $(LAYOUT_BUILD)/floorplan/$(LAYOUT_DESIGN).def \
	    --placed $(LAYOUT_BUILD)/place/$(LAYOUT_DESIGN).def

picture: $(LAYOUT_PLACE)
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(LAYOUT_BUILD) THREADS=$(THREADS) \
	PICTURE_DEF=$(LAYOUT_BUILD)/place/$(LAYOUT_DESIGN).def \
	PICTURE_PNG=$(LAYOUT_BUILD)/place/placement.png \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl

# Congestion of a global route on the placed DEF, as a map over the cells
congestion-picture: $(LAYOUT_PLACE)
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(LAYOUT_BUILD) THREADS=$(THREADS) \
	PICTURE_DEF=$(LAYOUT_BUILD)/place/$(LAYOUT_DESIGN).def \
	PICTURE_PNG=$(CURDIR)/$(LAYOUT_BUILD)/place/congestion.png \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/congestion_picture.tcl > $(LAYOUT_BUILD)/place/congestion_picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_BUILD)/place/congestion_picture.log; exit 1; }

# Setup endpoints by path group, on the parasitics of a sign-off run
GROUPS_RUN       ?= build/signoff/$(LAYOUT_DESIGN)_900
GROUPS_ODB       ?= $(LAYOUT_FINAL)/$(LAYOUT_DESIGN).odb
GROUPS_SDC       ?= constraints/$(LAYOUT_DESIGN)_900.func.sdc
GROUPS_SLACK_MAX ?= 0

.PHONY: slack-groups
slack-groups:
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(LAYOUT_BUILD) THREADS=$(THREADS) \
	GROUPS_DIR=build/groups/$(notdir $(GROUPS_RUN)) GROUPS_ODB=$(GROUPS_ODB) GROUPS_SDC=$(GROUPS_SDC) \
	GROUPS_SPEF=$(GROUPS_RUN)/parasitics/SS.spef GROUPS_SLACK_MAX=$(GROUPS_SLACK_MAX) \
	$(layout_tool) -exit -no_init -log build/groups/$(notdir $(GROUPS_RUN)).log flow/slack_groups.tcl

# The flow through global placement in a folder of its own, stopping on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply
ci-place: $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	rm -rf $(LAYOUT_BUILD)/ci
	$(call layout_stage,floorplan,$(LAYOUT_BUILD)/ci,,$(FLOORPLAN_SCRIPT))
	$(call layout_stage,pdn,$(LAYOUT_BUILD)/ci)
	$(call layout_stage,place,$(LAYOUT_BUILD)/ci,PLACE_UNTIL=global)

# The README's picture: the routed layout, scaled down and reduced to 64 colours
readme-picture: $(LAYOUT_FINAL)/layout.png
	convert $< -resize 360x -colors 64 doc/layout.png

# Arrays, cells and pins without the wiring, with the length unit marked. The
# final DEF is taken as it stands, so the picture never starts the flow.
.PHONY: floorplan-picture

floorplan-picture: $(LAYOUT_FINAL)/floorplan.png
	convert $< -resize 480x -colors 64 doc/floorplan.png

$(LAYOUT_FINAL)/floorplan.png: $(LAYOUT_FINAL)/$(LAYOUT_DESIGN).def flow/floorplan_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(LAYOUT_BUILD) THREADS=$(THREADS) \
	PICTURE_DEF=$< PICTURE_PNG=$@ \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_settings -exit -no_init flow/floorplan_picture.tcl

# Worst setup of the array gate enables and of the respin's endpoints (the P4
# loop through the spares, the configuration response, the write buffer behind
# the mark force), on a final database with the SS parasitics of a sign-off run
# of it
ENDPOINTS_RUN ?= build/signoff/$(LAYOUT_DESIGN)_900
ENDPOINTS_ODB ?= $(LAYOUT_FINAL)/$(LAYOUT_DESIGN).odb
ENDPOINTS_SDC ?= constraints/$(LAYOUT_DESIGN)_900.func.sdc
ENDPOINTS_LOG ?= build/endpoints/$(notdir $(ENDPOINTS_RUN)).txt

.PHONY: endpoints
endpoints:
	@test -f $(ENDPOINTS_RUN)/parasitics/SS.spef || { echo "$(ENDPOINTS_RUN)/parasitics/SS.spef is missing"; exit 1; }
	@test -f $(ENDPOINTS_ODB) || { echo "$(ENDPOINTS_ODB) is missing"; exit 1; }
	mkdir -p $(dir $(ENDPOINTS_LOG))
	ENDPOINTS_ODB=$(ENDPOINTS_ODB) ENDPOINTS_SPEF=$(ENDPOINTS_RUN)/parasitics/SS.spef ENDPOINTS_SDC=$(ENDPOINTS_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(LAYOUT_BUILD) THREADS=$(THREADS) \
	$(layout_tool) -exit -no_init -log $(ENDPOINTS_LOG).log flow/endpoints.tcl > /dev/null
	sed -n '/^group /,$$p' $(ENDPOINTS_LOG).log | tee $(ENDPOINTS_LOG)

# Launch and capture clocks of the worst setup endpoints, by path group, and
# the mean arrival behind each register clock gate, on a final database with
# the SS parasitics of a sign-off run of it
CLOCK_PATHS_RUN   ?= build/signoff/$(LAYOUT_DESIGN)_900
CLOCK_PATHS_ODB   ?= $(LAYOUT_FINAL)/$(LAYOUT_DESIGN).odb
CLOCK_PATHS_SDC   ?= constraints/$(LAYOUT_DESIGN)_900.func.sdc
CLOCK_PATHS_DIR   ?= build/clock_paths/$(notdir $(CLOCK_PATHS_RUN))
CLOCK_PATHS_COUNT ?= 200

.PHONY: clock-paths clock-paths-tree
clock-paths:
	@test -f $(CLOCK_PATHS_RUN)/parasitics/SS.spef || { echo "$(CLOCK_PATHS_RUN)/parasitics/SS.spef is missing"; exit 1; }
	@test -f $(CLOCK_PATHS_ODB) || { echo "$(CLOCK_PATHS_ODB) is missing"; exit 1; }
	mkdir -p $(CLOCK_PATHS_DIR)
	for corner in slow fast; do \
	  spef=$(CLOCK_PATHS_RUN)/parasitics/$$(test $$corner = slow && echo SS || echo FF).spef; \
	  CLOCK_PATHS_ODB=$(CLOCK_PATHS_ODB) CLOCK_PATHS_SPEF=$$spef CLOCK_PATHS_CORNER=$$corner \
	  CLOCK_PATHS_SDC=$(CLOCK_PATHS_SDC) CLOCK_PATHS_DIR=$(CLOCK_PATHS_DIR) CLOCK_PATHS_COUNT=$(CLOCK_PATHS_COUNT) \
	  PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(LAYOUT_BUILD) THREADS=$(THREADS) \
	  $(layout_tool) -exit -no_init -log $(CLOCK_PATHS_DIR)/$$corner.log flow/clock_paths_run.tcl > /dev/null || exit 1; \
	done
	head -n 20 $(CLOCK_PATHS_DIR)/paths.txt
	cat $(CLOCK_PATHS_DIR)/leaves.txt $(CLOCK_PATHS_DIR)/pairs_setup.txt $(CLOCK_PATHS_DIR)/pairs_hold.txt

# The same tables on the clock tree stage's database, wires estimated from
# placement
CLOCK_PATHS_TREE_DIR ?= build/clock_paths/tree_$(notdir $(LAYOUT_BUILD))

clock-paths-tree:
	@test -f $(LAYOUT_CTS) || { echo "$(LAYOUT_CTS) is missing"; exit 1; }
	mkdir -p $(CLOCK_PATHS_TREE_DIR)
	for corner in slow fast; do \
	  CLOCK_PATHS_ODB=$(LAYOUT_CTS) CLOCK_PATHS_SPEF= CLOCK_PATHS_CORNER=$$corner \
	  CLOCK_PATHS_SDC=$(LAYOUT_SDC) CLOCK_PATHS_DIR=$(CLOCK_PATHS_TREE_DIR) CLOCK_PATHS_COUNT=$(CLOCK_PATHS_COUNT) \
	  PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(LAYOUT_BUILD) THREADS=$(THREADS) \
	  $(layout_tool) -exit -no_init -log $(CLOCK_PATHS_TREE_DIR)/$$corner.log flow/clock_paths_run.tcl > /dev/null || exit 1; \
	done
	head -n 20 $(CLOCK_PATHS_TREE_DIR)/paths.txt

# Hold of a stage's database in the shift mode, placement parasitics
MODE_HOLD_STAGE ?= cts
MODE_HOLD_SDC   ?= constraints/$(LAYOUT_DESIGN).shift.sdc

.PHONY: mode-hold
mode-hold:
	@test -f $(LAYOUT_BUILD)/$(MODE_HOLD_STAGE)/$(LAYOUT_DESIGN).odb || { echo "no $(MODE_HOLD_STAGE) database"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(LAYOUT_BUILD) SDC=$(MODE_HOLD_SDC) THREADS=$(THREADS) \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) MODE_HOLD_STAGE=$(MODE_HOLD_STAGE) \
	MODE_HOLD_REPORT=$(LAYOUT_BUILD)/$(MODE_HOLD_STAGE)/hold_$(word 2,$(subst ., ,$(notdir $(MODE_HOLD_SDC)))).txt \
	$(layout_tool) -exit -no_init -log $(LAYOUT_BUILD)/logs/mode_hold_$(MODE_HOLD_STAGE).log flow/mode_hold.tcl > /dev/null
	cat $(LAYOUT_BUILD)/$(MODE_HOLD_STAGE)/hold_$(word 2,$(subst ., ,$(notdir $(MODE_HOLD_SDC)))).txt
