# ------------------------------------------------------------------------------
# flow.mk
# Stages from RTL to a placed design
# ------------------------------------------------------------------------------
# Included by the top Makefile after tools/tools.mk. Each stage saves its
# database in $(FLOW_DIR) and reruns only when its inputs or its own settings
# change, so the flow restarts from the stage that changed.

include flow/settings.mk

LOG_DIR    = $(FLOW_DIR)/logs
REPORT_DIR = $(FLOW_DIR)/reports
STAMP_DIR  = $(FLOW_DIR)/settings
COMMON_TCL = flow/common.tcl

.PHONY: flow kit synth floorplan taps grid scan place drop congestion picture check-floorplan power-sources early-def clean-flow

flow: place picture check-floorplan drop

# ==============================================================================
# Settings by stage
# ==============================================================================

# A stage's stamp holds the values of its own settings and is rewritten only
# when one of them changes.
SYNTH_SETTINGS     = DESIGN RTL_FILES SS_LIBS MACRO_LIBS DONT_USE THREADS
FLOORPLAN_SETTINGS = FP_UTILIZATION FP_ASPECT FP_CORE_MARGIN FP_MACRO_HALO FP_COLUMNS FP_CHANNELS \
                     FP_CHANNEL_MACRO PIN_LAYER_SIDE PIN_LAYER_SOUTH PIN_WEST PIN_EAST PIN_SOUTH \
                     PIN_SOUTH_PITCH PIN_SIDE_SPAN TAP_DISTANCE TAP_CELL SCAN_TWINS
TAPS_SETTINGS      = TAP_CELL TAP_DISTANCE FP_MACRO_HALO
GRID_SETTINGS      = PG_M5_WIDTH PG_M5_PITCH PG_M6_WIDTH PG_M6_PITCH PG_M7_WIDTH PG_M7_PITCH
SCAN_SETTINGS      = SCAN_TWINS
PLACE_SETTINGS     = PLACE_DENSITY PLACE_SEED DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                     MIN_CLOCK_LAYER LAYER_ADJUSTMENT MAX_SLVT_SHARE
DROP_SETTINGS      = PG_FEED_PITCH PG_SUPPLY_VOLTS PG_DROP_LIMIT PG_MACRO_POWER

define stage_stamp
$(STAMP_DIR)/$(1).txt: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))') > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@
endef
$(eval $(call stage_stamp,synth,$(SYNTH_SETTINGS)))
$(eval $(call stage_stamp,floorplan,$(FLOORPLAN_SETTINGS)))
$(eval $(call stage_stamp,taps,$(TAPS_SETTINGS)))
$(eval $(call stage_stamp,grid,$(GRID_SETTINGS)))
$(eval $(call stage_stamp,scan,$(SCAN_SETTINGS)))
$(eval $(call stage_stamp,place,$(PLACE_SETTINGS)))
$(eval $(call stage_stamp,drop,$(DROP_SETTINGS)))

.PHONY: FORCE
FORCE:

# ==============================================================================
# Reduced technology
# ==============================================================================

KIT_FILES = $(TECH_LEF) $(SET_RC) $(MAKE_TRACKS)

kit: $(TECH_LEF)

$(TECH_LEF): flow/reduce_stack.py
	@python3 flow/reduce_stack.py --out $(KIT_DIR)

$(SET_RC) $(MAKE_TRACKS): $(TECH_LEF)

# ==============================================================================
# Synthesis
# ==============================================================================

synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.v: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(KIT_FILES) $(STAMP_DIR)/synth.txt
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL files"; exit 1; }
	@mkdir -p $(LOG_DIR) $(FLOW_DIR)/1_synth
	@echo "flow: synthesis"
	@$(call SYNTHESIZE,$@,$(FLOW_DIR)/1_synth,$(FUNC_SDC),$(DESIGN),$(RTL_FILES)) > $(LOG_DIR)/1_synth.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/1_synth.log; exit 1; }

# ==============================================================================
# Floorplan, macros and pins
# ==============================================================================

floorplan: $(FLOW_DIR)/2_floorplan.def

$(FLOW_DIR)/2_floorplan.def: $(FLOW_DIR)/1_synth.v flow/floorplan.py $(KIT_FILES) $(STAMP_DIR)/floorplan.txt
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "flow: 2_floorplan"
	@$(call LAYOUT_PYTHON,flow/floorplan.py,$(LOG_DIR)/2_floorplan.log) > /dev/null || { tail -20 $(LOG_DIR)/2_floorplan.log; exit 1; }

# ==============================================================================
# Taps, power grid, scan flops
# ==============================================================================

taps: $(FLOW_DIR)/3_taps.odb

$(FLOW_DIR)/3_taps.odb: $(FLOW_DIR)/2_floorplan.def flow/taps.tcl $(COMMON_TCL) $(STAMP_DIR)/taps.txt
	@echo "flow: 3_taps"
	@$(call ROUTER,flow/taps.tcl,$(LOG_DIR)/3_taps.log) > /dev/null || { tail -20 $(LOG_DIR)/3_taps.log; exit 1; }

grid: $(FLOW_DIR)/4_grid.odb

$(FLOW_DIR)/4_grid.odb: $(FLOW_DIR)/3_taps.odb flow/grid.tcl $(COMMON_TCL) $(STAMP_DIR)/grid.txt
	@echo "flow: 4_grid"
	@$(call ROUTER,flow/grid.tcl,$(LOG_DIR)/4_grid.log) > /dev/null || { tail -20 $(LOG_DIR)/4_grid.log; exit 1; }

scan: $(FLOW_DIR)/5_scan.odb

$(FLOW_DIR)/5_scan.odb: $(FLOW_DIR)/4_grid.odb flow/scan_swap.tcl $(COMMON_TCL) $(STAMP_DIR)/scan.txt
	@echo "flow: 5_scan"
	@$(call ROUTER,flow/scan_swap.tcl,$(LOG_DIR)/5_scan.log) > /dev/null || { tail -20 $(LOG_DIR)/5_scan.log; exit 1; }

# ==============================================================================
# Global placement with timing repair at SS
# ==============================================================================

place: $(FLOW_DIR)/6_place.odb

$(FLOW_DIR)/6_place.odb: $(FLOW_DIR)/5_scan.odb flow/place.tcl $(COMMON_TCL) $(FUNC_SDC) $(STAMP_DIR)/place.txt
	@echo "flow: 6_place"
	@$(call ROUTER,flow/place.tcl,$(LOG_DIR)/6_place.log) > /dev/null || { tail -20 $(LOG_DIR)/6_place.log; exit 1; }

$(FLOW_DIR)/6_place.def $(FLOW_DIR)/6_place.v: $(FLOW_DIR)/6_place.odb

# The placed DEF is what sign-off's early run reads
early-def: $(FLOW_DIR)/6_place.def

# ==============================================================================
# Feed points and drop estimate
# ==============================================================================

power-sources: $(POWER_SOURCES)

$(POWER_SOURCES): $(FLOW_DIR)/4_grid.odb flow/power_sources.py $(STAMP_DIR)/drop.txt
	@echo "flow: power_sources"
	@$(call LAYOUT_PYTHON,flow/power_sources.py,$(LOG_DIR)/power_sources.log) > /dev/null || { tail -20 $(LOG_DIR)/power_sources.log; exit 1; }

drop: $(REPORT_DIR)/drop.txt

$(REPORT_DIR)/drop.txt: $(FLOW_DIR)/6_place.odb $(POWER_SOURCES) flow/drop.tcl $(COMMON_TCL)
	@echo "flow: drop"
	@$(call ROUTER,flow/drop.tcl,$(LOG_DIR)/drop.log) > /dev/null || { tail -20 $(LOG_DIR)/drop.log; exit 1; }

# ==============================================================================
# Trial global route
# ==============================================================================

congestion: $(REPORT_DIR)/congestion.txt

$(REPORT_DIR)/congestion.txt: $(FLOW_DIR)/6_place.odb flow/congestion.tcl $(COMMON_TCL)
	@echo "flow: congestion"
	@$(call ROUTER,flow/congestion.tcl,$(LOG_DIR)/congestion.log) > /dev/null || { tail -20 $(LOG_DIR)/congestion.log; exit 1; }

# ==============================================================================
# Picture and floorplan check
# ==============================================================================

picture: $(REPORT_DIR)/place.png

$(REPORT_DIR)/place.png: $(FLOW_DIR)/6_place.def flow/picture.tcl
	@echo "flow: picture"
	@$(call LAYOUT_TCL,flow/picture.tcl,$(LOG_DIR)/picture.log) > /dev/null || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

check-floorplan: $(FLOW_DIR)/6_place.def scripts/check_floorplan.py
	@python3 scripts/check_floorplan.py --settings flow/settings.mk \
	  --floorplan $(FLOW_DIR)/2_floorplan.def --def $(FLOW_DIR)/6_place.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --report $(REPORT_DIR)/check_floorplan.txt

clean-flow:
	rm -rf $(FLOW_DIR) $(KIT_DIR)
