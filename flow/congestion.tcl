# ------------------------------------------------------------------------------
# congestion.tcl
# Trial global route of the placed design
# ------------------------------------------------------------------------------

source flow/common.tcl

load_stage 6_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)

# The route is only judged, never saved: routing proper follows the clock tree
with_output_to_variable text {
    global_route -allow_congestion -congestion_report_file $report_dir/congestion_markers.rpt -verbose
}
set out [open $report_dir/congestion.txt w]
puts $out $text
close $out
