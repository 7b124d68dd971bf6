# ------------------------------------------------------------------------------
# flow.mk
# Stages from RTL to the final layout and hand-off views
# ------------------------------------------------------------------------------
# Included by the top Makefile after tools/tools.mk. Each stage saves its
# database in $(FLOW_DIR) and reruns only when its inputs or its own settings
# change, so the flow restarts from the stage that changed.

include flow/settings.mk

# A speed grade's own settings, read over the block's
ifdef GRADE_SETTINGS
include $(GRADE_SETTINGS)
endif

LOG_DIR    = $(FLOW_DIR)/logs
REPORT_DIR = $(FLOW_DIR)/reports
STAMP_DIR  = $(FLOW_DIR)/settings
COMMON_TCL = flow/common.tcl

.PHONY: flow kit synth floorplan taps grid scan place spares stitch cts groute route fill eco final gds \
        shift-timing layout final-picture handoff drop congestion picture check-floorplan check-floorplan-wrong-die \
        power-sources early-def clean-flow

flow: place picture check-floorplan drop power-sources-check

# ==============================================================================
# Settings by stage
# ==============================================================================

# A stage's stamp holds the values of its own settings and is rewritten only
# when one of them changes.
SYNTH_SETTINGS     = DESIGN RTL_FILES SS_LIBS MACRO_LIBS DONT_USE THREADS $(GRADE_SYNTH_SETTINGS)
FLOORPLAN_SETTINGS = FP_DIE_WIDTH FP_DIE_HEIGHT FP_CORE_MARGIN FP_MACRO_HALO FP_COLUMNS FP_CHANNELS \
                     FP_CHANNEL_MACRO FP_COLUMN_MACRO PIN_LAYER_SIDE PIN_LAYER_SOUTH PIN_WEST PIN_EAST PIN_SOUTH \
                     PIN_SOUTH_PITCH PIN_SIDE_SPAN TAP_DISTANCE TAP_CELL SCAN_TWINS
TAPS_SETTINGS      = TAP_CELL TAP_DISTANCE FP_MACRO_HALO
GRID_SETTINGS      = PG_M5_WIDTH PG_M5_PITCH PG_M5_MACRO_PITCH PG_M6_WIDTH PG_M6_PITCH PG_M7_WIDTH PG_M7_PITCH
SCAN_SETTINGS      = SCAN_TWINS
PLACE_SETTINGS     = PLACE_DENSITY PLACE_SEED PLACE_ROUTABILITY PLACE_PAD_FANOUT_OF PLACE_PAD_SITES PLACE_PAD_DEPTH DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                     MIN_CLOCK_LAYER LAYER_ADJUSTMENT MAX_SLVT_SHARE
DROP_SETTINGS      = PG_FEED_PITCH PG_SUPPLY_VOLTS PG_DROP_LIMIT PG_MACRO_POWER
SPARES_SETTINGS    = SPARE_CELLS SPARE_VT SPARE_FLOP SPARE_TIE_HIGH SPARE_TIE_LOW SPARE_TIED_HIGH \
                     SPARE_PITCH SPARE_TWO_LINES_OVER SPARE_SMALLEST_AREA FP_MACRO_HALO CLOCK_ROOT_CELL
STITCH_SETTINGS    = SPARE_FLOP SCAN_CHAINS SCAN_LOCKUP_CELL SCAN_PORT_BUFFER SCAN_BAND SCAN_EN_BUFFER SCAN_EN_FANOUT \
                     PORT_BUFFER_EXCEPT
CTS_SETTINGS       = DONT_USE ROUTE_LAYER_ADJUSTMENTS CLOCK_ROOT_CELL CTS_BUFFERS CTS_ROOT_BUFFER \
                     CTS_TRUNK_LAYERS CTS_TEST_CLOCK CTS_MACRO_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW \
                     CLOCK_MAX_LATENCY CLOCK_MAX_SKEW SETUP_MARGIN HOLD_MARGIN MAX_SLVT_SHARE
GROUTE_SETTINGS    = MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_TRUNK_LAYERS ROUTE_LAYER_ADJUSTMENTS \
                     GROUTE_ITERATIONS GROUTE_REROUTE GROUTE_SETUP_REPAIR SETUP_MARGIN HOLD_MARGIN
ROUTE_SETTINGS     = MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_TRUNK_LAYERS ROUTE_LAYER_ADJUSTMENTS
FILL_SETTINGS      = FILL_CELLS
ECO_SETTINGS       = ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SCAN_EN_BUFFER FILL_CELLS
FINAL_SETTINGS     = CLOCK_MAX_LATENCY CLOCK_MAX_SKEW MAX_SLVT_SHARE ECO_SETUP_MARGIN ECO_HOLD_MARGIN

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
$(eval $(call stage_stamp,spares,$(SPARES_SETTINGS)))
$(eval $(call stage_stamp,stitch,$(STITCH_SETTINGS)))
$(eval $(call stage_stamp,cts,$(CTS_SETTINGS)))
$(eval $(call stage_stamp,groute,$(GROUTE_SETTINGS)))
$(eval $(call stage_stamp,route,$(ROUTE_SETTINGS)))
$(eval $(call stage_stamp,fill,$(FILL_SETTINGS)))
$(eval $(call stage_stamp,eco,$(ECO_SETTINGS)))
$(eval $(call stage_stamp,final,$(FINAL_SETTINGS)))

.PHONY: FORCE
FORCE:

# ==============================================================================
# Reduced technology
# ==============================================================================

KIT_FILES = $(TECH_LEF) $(SET_RC) $(MAKE_TRACKS)

kit: $(TECH_LEF)

$(TECH_LEF): flow/reduce_stack.py
	@python3 flow/reduce_stack.py --out $(KIT_DIR)

# Files that a stage writes beside its database get an empty recipe, so that
# make reads their times again once the stage has run
$(SET_RC) $(MAKE_TRACKS): $(TECH_LEF) ;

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

$(FLOW_DIR)/2_floorplan.def: $(FLOW_DIR)/1_synth.v flow/floorplan.py flow/session.py $(KIT_FILES) $(STAMP_DIR)/floorplan.txt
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

$(FLOW_DIR)/6_place.def $(FLOW_DIR)/6_place.v: $(FLOW_DIR)/6_place.odb ;

# The placed DEF is what sign-off's early run reads
early-def: $(FLOW_DIR)/6_place.def

# ==============================================================================
# Spare cells
# ==============================================================================

spares: $(FLOW_DIR)/6_spares.def

$(FLOW_DIR)/6_spares.def: $(FLOW_DIR)/6_place.def flow/spares.py flow/session.py $(STAMP_DIR)/spares.txt
	@echo "flow: 6_spares"
	@$(call LAYOUT_PYTHON,flow/spares.py,$(LOG_DIR)/6_spares.log) > /dev/null || { tail -20 $(LOG_DIR)/6_spares.log; exit 1; }

# ==============================================================================
# Scan chains by location
# ==============================================================================

stitch: $(FLOW_DIR)/7_stitch.odb

# A grade may name a script that tidies the stitched database in place
$(FLOW_DIR)/7_stitch.odb: $(FLOW_DIR)/6_spares.def flow/scan_stitch.tcl $(STITCH_TIDY) $(COMMON_TCL) $(FUNC_SDC) $(STAMP_DIR)/stitch.txt
	@echo "flow: 7_stitch"
	@$(call ROUTER,flow/scan_stitch.tcl,$(LOG_DIR)/7_stitch.log) > /dev/null || { tail -20 $(LOG_DIR)/7_stitch.log; exit 1; }
	$(if $(STITCH_TIDY),@$(call ROUTER,$(STITCH_TIDY),$(LOG_DIR)/7_stitch_tidy.log) > /dev/null || { tail -20 $(LOG_DIR)/7_stitch_tidy.log; exit 1; })

$(FLOW_DIR)/7_stitch.def $(FLOW_DIR)/7_stitch.v $(REPORT_DIR)/scan_chains.tsv: $(FLOW_DIR)/7_stitch.odb ;

# ==============================================================================
# Clock tree and repair at SS and FF
# ==============================================================================

cts: $(FLOW_DIR)/8_cts.odb

$(FLOW_DIR)/8_cts.odb: $(FLOW_DIR)/7_stitch.odb flow/cts.tcl $(COMMON_TCL) $(FUNC_SDC) $(STAMP_DIR)/cts.txt
	@echo "flow: 8_cts"
	@$(call ROUTER,flow/cts.tcl,$(LOG_DIR)/8_cts.log) > /dev/null || { tail -20 $(LOG_DIR)/8_cts.log; exit 1; }

# ==============================================================================
# Global route and repair on its wires
# ==============================================================================

groute: $(FLOW_DIR)/9_groute.odb

$(FLOW_DIR)/9_groute.odb: $(FLOW_DIR)/8_cts.odb flow/groute.tcl $(COMMON_TCL) $(FUNC_SDC) $(STAMP_DIR)/groute.txt
	@echo "flow: 9_groute"
	@$(call ROUTER,flow/groute.tcl,$(LOG_DIR)/9_groute.log) > /dev/null || { tail -20 $(LOG_DIR)/9_groute.log; exit 1; }

# ==============================================================================
# Detailed route
# ==============================================================================

route: $(FLOW_DIR)/10_route.odb

$(FLOW_DIR)/10_route.odb: $(FLOW_DIR)/9_groute.odb flow/route.tcl $(COMMON_TCL) $(FUNC_SDC) $(STAMP_DIR)/route.txt
	@echo "flow: 10_route"
	@$(call ROUTER,flow/route.tcl,$(LOG_DIR)/10_route.log) > /dev/null || { tail -20 $(LOG_DIR)/10_route.log; exit 1; }

# ==============================================================================
# Fill, ECO and final layout
# ==============================================================================

FINAL_NETLIST = $(FLOW_DIR)/13_final.v

fill: $(FLOW_DIR)/11_fill.odb

$(FLOW_DIR)/11_fill.odb: $(FLOW_DIR)/10_route.odb flow/fill.tcl $(COMMON_TCL) $(STAMP_DIR)/fill.txt
	@echo "flow: 11_fill"
	@$(call ROUTER,flow/fill.tcl,$(LOG_DIR)/11_fill.log) > /dev/null || { tail -20 $(LOG_DIR)/11_fill.log; exit 1; }

$(FLOW_DIR)/11_fill.spef: $(FLOW_DIR)/11_fill.odb flow/eco_extract.tcl $(COMMON_TCL) $(FUNC_SDC)
	@echo "flow: 11_fill parasitics"
	@$(call ROUTER,flow/eco_extract.tcl,$(LOG_DIR)/11_fill_spef.log) > /dev/null || { tail -20 $(LOG_DIR)/11_fill_spef.log; exit 1; }

eco: $(FLOW_DIR)/12_eco.odb

$(FLOW_DIR)/12_eco.odb: $(FLOW_DIR)/11_fill.odb $(FLOW_DIR)/11_fill.spef flow/eco.tcl $(COMMON_TCL) $(FUNC_SDC) $(STAMP_DIR)/eco.txt
	@echo "flow: 12_eco"
	@$(call ROUTER,flow/eco.tcl,$(LOG_DIR)/12_eco.log) > /dev/null || { tail -20 $(LOG_DIR)/12_eco.log; exit 1; }

final: $(FLOW_DIR)/13_final.odb

$(FLOW_DIR)/13_final.odb: $(FLOW_DIR)/12_eco.odb flow/final.tcl $(COMMON_TCL) $(FUNC_SDC) $(STAMP_DIR)/final.txt
	@echo "flow: 13_final"
	@$(call ROUTER,flow/final.tcl,$(LOG_DIR)/13_final.log) > /dev/null || { tail -20 $(LOG_DIR)/13_final.log; exit 1; }

$(FLOW_DIR)/13_final.def $(FINAL_NETLIST) $(FLOW_DIR)/13_final.spef $(FLOW_DIR)/13_final.sdc: $(FLOW_DIR)/13_final.odb ;

gds: $(FLOW_DIR)/13_final.gds

$(FLOW_DIR)/13_final.gds: $(FLOW_DIR)/13_final.def flow/gds.py $(KLAYOUT_TECH)
	@echo "flow: 13_final.gds"
	@python3 flow/gds.py --def $< --lyt $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --macros $(MACROS) --out $@ > $(LOG_DIR)/13_final_gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/13_final_gds.log; exit 1; }

shift-timing: $(REPORT_DIR)/final_shift_corners.txt

$(REPORT_DIR)/final_shift_corners.txt: $(FLOW_DIR)/13_final.odb flow/shift_timing.tcl $(COMMON_TCL) $(SHIFT_SDC)
	@echo "flow: shift mode timing"
	@$(call ROUTER,flow/shift_timing.tcl,$(LOG_DIR)/shift_timing.log) > /dev/null || { tail -20 $(LOG_DIR)/shift_timing.log; exit 1; }

layout: gds shift-timing final-picture

final-picture: $(REPORT_DIR)/13_final.png $(REPORT_DIR)/13_final_grid.png $(REPORT_DIR)/13_final_spares.png

$(REPORT_DIR)/13_final_small.png $(REPORT_DIR)/13_final_grid.png $(REPORT_DIR)/13_final_spares.png: $(REPORT_DIR)/13_final.png ;

$(REPORT_DIR)/13_final.png: $(FLOW_DIR)/13_final.def $(POWER_SOURCES) flow/picture.tcl
	@echo "flow: final picture"
	@PICTURE_STAGE=13_final $(call LAYOUT_TCL,flow/picture.tcl,$(LOG_DIR)/final_picture.log) > /dev/null || { tail -20 $(LOG_DIR)/final_picture.log; exit 1; }

# ==============================================================================
# Hand-off views
# ==============================================================================

include flow/handoff.mk

# ==============================================================================
# Feed points and drop estimate
# ==============================================================================

power-sources: $(POWER_SOURCES)

# The sign-off configuration includes a committed copy of the feed points. The
# flow writes only under build/, so a changed outline shows here as a
# difference, and power-sources-update copies the new points by hand.
.PHONY: power-sources-check power-sources-update
power-sources-check: $(POWER_SOURCES)
	@cmp -s $(POWER_SOURCES) $(POWER_SOURCES_SIGNOFF) \
	  || { echo "flow: $(POWER_SOURCES_SIGNOFF) differs from $(POWER_SOURCES); run make power-sources-update"; exit 1; }
	@echo "flow: feed points of the sign-off configuration match the grid"

power-sources-update: $(POWER_SOURCES)
	cp $(POWER_SOURCES) $(POWER_SOURCES_SIGNOFF)

$(POWER_SOURCES): $(FLOW_DIR)/4_grid.odb flow/power_sources.py flow/session.py $(STAMP_DIR)/drop.txt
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
# Gate enables
# ==============================================================================

# Setup at SS of each SRAM clock gate's enable and of the grade's budgeted
# groups, on the placed database with an estimate of the gates' delay at the
# macros' clock pins, or on a later one with propagated clocks
export ENABLE_PATHS_STAGE ?= 6_place
export CLOCK_EST_SLEW     ?= 40

.PHONY: enable-paths
enable-paths: $(FLOW_DIR)/$(ENABLE_PATHS_STAGE).odb flow/enable_paths.tcl
	@$(call ROUTER,flow/enable_paths.tcl,$(LOG_DIR)/enable_paths_$(ENABLE_PATHS_STAGE).log) > /dev/null \
	  || { tail -20 $(LOG_DIR)/enable_paths_$(ENABLE_PATHS_STAGE).log; exit 1; }
	@cat $(REPORT_DIR)/enable_paths_$(ENABLE_PATHS_STAGE).txt

# ==============================================================================
# Picture and floorplan check
# ==============================================================================

picture: $(REPORT_DIR)/place.png

$(REPORT_DIR)/place.png: $(FLOW_DIR)/6_place.def flow/picture.tcl
	@echo "flow: picture"
	@PICTURE_STAGE=6_place $(call LAYOUT_TCL,flow/picture.tcl,$(LOG_DIR)/picture.log) > /dev/null || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

check-floorplan: $(FLOW_DIR)/6_place.def scripts/check_floorplan.py
	@python3 scripts/check_floorplan.py --settings flow/settings.mk $(GRADE_SETTINGS) \
	  --floorplan $(FLOW_DIR)/2_floorplan.def --def $(FLOW_DIR)/6_place.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --report $(REPORT_DIR)/check_floorplan.txt

# Seen to fail: the same check on copies of both DEFs whose die is 14 nm wider
# (230.000 um for the derivative) must fail on the outline
FLOORPLAN_BAD_DIR = $(FLOW_DIR)/floorplan_wrong_die

check-floorplan-wrong-die: $(FLOW_DIR)/6_place.def scripts/check_floorplan.py
	@rm -rf $(FLOORPLAN_BAD_DIR)
	@mkdir -p $(FLOORPLAN_BAD_DIR)
	@for stage in 2_floorplan 6_place; do \
	  awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	       /^DIEAREA/ && !done { $$7 = $$7 + 0.014 * units; done = 1 } { print }' \
	    $(FLOW_DIR)/$$stage.def > $(FLOORPLAN_BAD_DIR)/$$stage.def; \
	done
	@grep -m1 '^DIEAREA' $(FLOORPLAN_BAD_DIR)/6_place.def
	@status=0; python3 scripts/check_floorplan.py --settings flow/settings.mk $(GRADE_SETTINGS) \
	  --floorplan $(FLOORPLAN_BAD_DIR)/2_floorplan.def --def $(FLOORPLAN_BAD_DIR)/6_place.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) > $(FLOORPLAN_BAD_DIR)/check.txt 2>&1 || status=$$?; \
	grep '^FAIL  outline' $(FLOORPLAN_BAD_DIR)/check.txt || true; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  outline' $(FLOORPLAN_BAD_DIR)/check.txt; then \
	  echo "floorplan check of a wrong die: FAIL as expected"; \
	else \
	  echo "floorplan check of a wrong die: the check did not fail on the outline (exit $$status)"; exit 1; \
	fi

clean-flow:
	rm -rf $(FLOW_DIR) $(KIT_DIR)
