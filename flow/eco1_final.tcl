# ------------------------------------------------------------------------------
# eco1_final.tcl
# Release 1.2 layout, netlist, parasitics and checks
# ------------------------------------------------------------------------------

source flow/common.tcl

read_kit_corners
load_stage $::env(ECO1_FINAL_INPUT)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# ==============================================================================
# Layout files
# ==============================================================================

# The ECO's folder takes the base's stage names, so that the hand-off and
# check scripts of release 1.1 read it unchanged
save_stage 13_final
write_verilog $flow_dir/13_final.v
write_sdc -no_timestamp $flow_dir/13_final.sdc

# ==============================================================================
# Layout checks
# ==============================================================================

detailed_route -check_only -output_drc $report_dir/final_drc.rpt -verbose 0
check_route_violations final $report_dir/final_drc.rpt
if {[check_antennas -report_file $report_dir/final_antennas.txt]} { error "antenna violations, see $report_dir/final_antennas.txt" }
check_placement
check_rows_filled
check_macros
check_supplies
check_scan_chains $::env(ECO1_CHAIN_LIST)
check_unique_names
check_vt_share $report_dir/final_cells.txt
report_design_area > $report_dir/final_area.txt

# ==============================================================================
# Timing on extracted parasitics
# ==============================================================================

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/13_final.spef
foreach corner {ss ff} { read_spef -corner $corner $flow_dir/13_final.spef }

report_clock_tree final 1
report_timing_summary final
report_corner_slacks final
count_misses final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.txt

# Every path through the ECO's cells, at both corners
set eco_pins [get_pins -of_objects [get_cells [split $::env(ECO1_SPARES_USED)]] -filter "direction == input"]
foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -through $eco_pins -group_path_count 5 -digits 1 \
        > $report_dir/eco1_paths_setup_$corner.txt
    report_checks -path_delay min -corner $corner -through $eco_pins -group_path_count 5 -digits 1 \
        > $report_dir/eco1_paths_hold_$corner.txt
}
