# ------------------------------------------------------------------------------
# fill.tcl
# Filler cells in every row gap
# ------------------------------------------------------------------------------

source flow/common.tcl

load_stage 10_route

filler_placement $::env(FILL_CELLS)
global_connect

check_placement
check_rows_filled
check_supplies

save_stage 11_fill
