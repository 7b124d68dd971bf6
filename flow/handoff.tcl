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
    # Timing model of one mode at one corner, and the abstract. With both
    # corners loaded, the fast model would take the slow clock-to-output. The
    # constraints have no driving cell, which the model would otherwise count
    # into every arc of the clock port.
    set corner $::env(HANDOFF_CORNER)
    set mode $::env(HANDOFF_MODEL_MODE)
    read_kit_libraries $corner
    load_stage 13_final
    set ::clock_tree_built 1
    read_constraints $::env(HANDOFF_MODEL_SDC)
    read_spef $flow_dir/13_final.spef

    # A router script of the settings, such as the 1 GHz grade's timing of a
    # gate's inputs on one net one by one, as sign-off does
    if {$::env(HANDOFF_MODEL_TIMING) ne ""} { source $::env(HANDOFF_MODEL_TIMING) }

    # Held ports that get arcs of their own
    foreach port $::env(HANDOFF_LIFT_CASE) { unset_case_analysis [get_ports $port] }

    set name [string tolower $corner]
    if {$mode eq "func"} {
        set library ${design}_$name
        set description "timing model at $corner"
    } else {
        set library ${design}_${mode}_$name
        set description "timing model of mode $mode at $corner"
    }
    set file $handoff_dir/$library.lib
    write_timing_model -library_name $library $file
    stamp_view $file "/*" "*/" $description

    if {$mode eq "func" && $corner eq "SS"} {
        set file $handoff_dir/$design.lef
        write_abstract_lef -bloat_occupied_layers $file
        stamp_view $file "#" "" "LEF abstract"
    }
}
