# ------------------------------------------------------------------------------
# handoff.tcl
# Hand-off views of one corner or one mode
# ------------------------------------------------------------------------------

source flow/common.tcl

set design $::env(DESIGN)
set handoff_dir $::env(HANDOFF_DIR)

# The router heads each file with its own name and version, and an SDC also
# with the list of libraries read. Those lines are replaced by one naming this
# script, so that the view names its generator and a rebuild gives the same
# bytes.
proc stamp_view {file open_comment close_comment description} {
    set in [open $file]
    set lines [split [read $in] "\n"]
    close $in
    while {[regexp {^(#|/\*) *(generated-by|libraries):} [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    set stamp "$open_comment [file tail $file]: $description, written by flow/handoff.tcl (make handoff)"
    if {$close_comment ne ""} { append stamp " $close_comment" }
    set out [open $file w]
    puts -nonewline $out [join [linsert $lines 0 $stamp] "\n"]
    close $out
}

# ==============================================================================
# Views
# ==============================================================================

if {[info exists ::env(HANDOFF_MODE)]} {
    # Constraints of one mode. Both corners and the parasitics are loaded
    # ahead of the constraints, because the port budgets take their reference
    # register from the clock arrivals, and these are then the extracted ones.
    set mode $::env(HANDOFF_MODE)
    read_kit_corners
    load_stage 13_final
    set ::clock_tree_built 1
    foreach corner {ss ff} { read_spef -corner $corner $flow_dir/13_final.spef }
    read_constraints $::env(HANDOFF_MODE_SDC)

    set file $handoff_dir/${design}_$mode.sdc
    write_sdc -no_timestamp $file
    stamp_view $file "#" "" "constraints of mode $mode from $::env(HANDOFF_MODE_SDC)"
} else {
    # Timing model and abstract of one corner. With both corners loaded, the
    # fast model would take the slow clock-to-output. The constraints have no
    # driving cell, which the model would otherwise count into every arc of
    # the clock port.
    set corner $::env(HANDOFF_CORNER)
    read_kit_libraries $corner
    load_stage 13_final
    set ::clock_tree_built 1
    read_constraints $::env(HANDOFF_SDC)
    read_spef $flow_dir/13_final.spef

    set name [string tolower $corner]
    set file $handoff_dir/${design}_$name.lib
    write_timing_model -library_name ${design}_$name $file
    stamp_view $file "/*" "*/" "timing model at $corner"

    if {$corner eq "SS"} {
        set file $handoff_dir/$design.lef
        write_abstract_lef -bloat_occupied_layers $file
        stamp_view $file "#" "" "LEF abstract"
    }
}
