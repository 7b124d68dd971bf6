# ------------------------------------------------------------------------------
# shift_timing.tcl
# Scan shift mode timing of the final layout
# ------------------------------------------------------------------------------

source flow/common.tcl

read_kit_corners
load_stage 13_final
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
foreach corner {ss ff} { read_spef -corner $corner $flow_dir/13_final.spef }

report_corner_slacks final_shift
count_misses final_shift
