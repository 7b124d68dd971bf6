# ------------------------------------------------------------------------------
# eco1_route.tcl
# Route of the ECO's touched nets around held wiring
# ------------------------------------------------------------------------------

source flow/common.tcl

read_kit_lefs
read_def $flow_dir/eco1_scratch.def
set_route_layers

# ==============================================================================
# Global and detailed route of the touched nets
# ==============================================================================

# Every other net is special wiring here, so both steps route only the nets
# that the ECO changed, and leave every held shape where it is.
file delete $report_dir/eco1_congestion.rpt
global_route -congestion_report_file $report_dir/eco1_congestion.rpt -verbose
check_overflow eco1_groute $report_dir/eco1_congestion.rpt

detailed_route \
    -output_drc           $report_dir/eco1_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -verbose              1
check_route_violations eco1_route $report_dir/eco1_route_drc.rpt

write_def $flow_dir/eco1_scratch_routed.def
