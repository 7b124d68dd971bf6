# ------------------------------------------------------------------------------
# groute.tcl
# Global route on M2 to M7 and repair on its wires
# ------------------------------------------------------------------------------

source flow/common.tcl

read_kit_corners
load_stage 8_cts
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
source $::env(SET_RC)
set_route_layers

# ==============================================================================
# Route
# ==============================================================================

file delete $report_dir/groute_first_congestion.rpt $report_dir/groute_congestion.rpt
global_route -congestion_report_file $report_dir/groute_first_congestion.rpt -allow_congestion -verbose \
    -congestion_iterations $::env(GROUTE_ITERATIONS)
check_overflow groute_first $report_dir/groute_first_congestion.rpt 0

# ==============================================================================
# Repair on the routed wires
# ==============================================================================

estimate_parasitics -global_routing
report_corner_slacks groute_before

global_route -start_incremental
repair_design

# scan_en is a constant to the timer in both modes, so repair never sees the
# slew of the logic that it feeds, which sign-off judges. One more pass runs
# with its case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(GROUTE_SETUP_REPAIR)
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion.rpt -allow_congestion \
    -congestion_iterations $::env(GROUTE_ITERATIONS)

# The incremental route keeps every wire that repair left alone, and can end
# with a few edges over the reserve where a full route of the repaired netlist
# finds room. A layout that accepts no overflow is routed again in full then.
# The old route's markers are dropped first, since a route that finds no
# overflow writes none and its report would hold the old ones.
if {$::env(GROUTE_REROUTE) && [count_markers $report_dir/groute_congestion.rpt]} {
    check_overflow groute_incremental $report_dir/groute_congestion.rpt 0
    file rename -force $report_dir/groute_congestion.rpt $report_dir/groute_incremental_congestion.rpt
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
    global_route -congestion_report_file $report_dir/groute_congestion.rpt -allow_congestion -verbose \
        -congestion_iterations $::env(GROUTE_ITERATIONS)
}
check_overflow groute $report_dir/groute_congestion.rpt

# ==============================================================================
# Antennas
# ==============================================================================

# ASAP7 gives no antenna rule and has no diode cell: metal bridges are the
# repair, should a technology bring rules
if {[has_antenna_rules]} {
    repair_antennas -jumper_only
}
check_antennas -report_file $report_dir/groute_antennas.txt

# ==============================================================================
# Checks and results
# ==============================================================================

estimate_parasitics -global_routing
check_macros
check_supplies
check_constrained $report_dir/groute_constraints.txt
check_vt_share $report_dir/groute_cells.txt
check_scan_chains $report_dir/scan_chains.tsv
report_clock_tree groute
report_timing_summary groute
report_corner_slacks groute

save_stage 9_groute
