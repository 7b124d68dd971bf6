# ------------------------------------------------------------------------------
# handoff.tcl
# Abstract and timing model of one corner
# ------------------------------------------------------------------------------

# One session for each corner: with both loaded, the fast model would take
# the slow clock-to-output. The constraints have no driving cell, which the
# model would otherwise count into every arc of the clock port.

source flow/common.tcl

set corner $::env(HANDOFF_CORNER)
read_kit_libraries $corner
load_stage 13_final
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
read_spef $flow_dir/13_final.spef

set name [string tolower $corner]
write_timing_model -library_name $::env(DESIGN)_$name $::env(HANDOFF_DIR)/$::env(DESIGN)_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN).lef
}
