# ------------------------------------------------------------------------------
# final.tcl
# Final database, netlist, parasitics and checks
# ------------------------------------------------------------------------------

source flow/common.tcl

read_kit_corners
load_stage 12_eco
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# ==============================================================================
# Layout files
# ==============================================================================

# Written ahead of extraction, which drops the router's patches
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
check_scan_chains $report_dir/scan_chains.tsv
check_unique_names
check_loaded_buffers
check_vt_share $report_dir/final_cells.txt
report_design_area > $report_dir/final_area.txt

# ==============================================================================
# Timing on extracted parasitics
# ==============================================================================

# The timer takes the extraction through the SPEF
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/13_final.spef
foreach corner {ss ff} { read_spef -corner $corner $flow_dir/13_final.spef }

report_clock_tree final 1
report_timing_summary final
report_corner_slacks final
count_misses final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.txt
