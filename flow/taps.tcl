# ------------------------------------------------------------------------------
# taps.tcl
# Row cutting around the macros and well taps
# ------------------------------------------------------------------------------

source flow/common.tcl

read_kit_lefs
read_def $flow_dir/2_floorplan.def

set halo $::env(FP_MACRO_HALO)
tapcell \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master  $::env(TAP_CELL) \
    -distance       $::env(TAP_DISTANCE) \
    -halo_width_x   $halo \
    -halo_width_y   $halo

check_macros
save_stage 3_taps
