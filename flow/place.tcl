# ------------------------------------------------------------------------------
# place.tcl
# Timing-driven global placement and repair at SS
# ------------------------------------------------------------------------------

source flow/common.tcl

read_kit_libraries
load_stage 5_scan

read_constraints $::env(FUNC_SDC)
check_constrained $report_dir/place_constraints.txt

source $::env(SET_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)

# ==============================================================================
# Global placement
# ==============================================================================

# Cells that the registers of PLACE_PAD_FANOUT_OF drive get PLACE_PAD_SITES of
# padding on each side, where the settings name such registers: their input
# pins then share a gcell with fewer others
set padded [pad_fanout_cells $::env(PLACE_PAD_FANOUT_OF) $::env(PLACE_PAD_SITES)]
if {$padded} { puts "place: $padded cells driven by $::env(PLACE_PAD_FANOUT_OF) padded by $::env(PLACE_PAD_SITES) sites" }

# Routability-driven placement, where the settings ask for it, inflates the
# cells of tiles that a trial route finds crowded
set routability [expr {$::env(PLACE_ROUTABILITY) ? {-routability_driven} : {}}]
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# A gate in front of a macro's clock pin (release 1.5) is put at the pin, so
# that its 25 fF branch stays short; the legalization below sets it beside it
set gates [place_macro_clock_gates]
if {$gates} { puts "place: $gates macro clock gates put at their clock pins" }

# ==============================================================================
# Repair
# ==============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# Legalizing the repaired clusters moves some cells by up to 20 um, so the
# paths they lie on are repaired once more on the legal places
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# ==============================================================================
# Checks and results
# ==============================================================================

estimate_parasitics -placement
check_macros
check_supplies
check_constrained $report_dir/place_constraints.txt
check_vt_share $report_dir/place_cells.txt
report_timing_summary place

save_stage 6_place
write_verilog $flow_dir/6_place.v
