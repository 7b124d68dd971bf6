# ------------------------------------------------------------------------------
# route.tcl
# Detailed route on the global route's guides
# ------------------------------------------------------------------------------

source flow/common.tcl

read_kit_corners
load_stage 9_groute
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
source $::env(SET_RC)
set_route_layers

detailed_route \
    -output_drc           $report_dir/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -verbose              1

# ==============================================================================
# Checks and results
# ==============================================================================

check_route_violations route $report_dir/route_drc.rpt 0
check_antennas -report_file $report_dir/route_antennas.txt
check_macros
check_supplies
check_scan_chains $report_dir/scan_chains.tsv

save_stage 10_route
