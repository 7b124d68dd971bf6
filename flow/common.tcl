# ------------------------------------------------------------------------------
# common.tcl
# Procedures shared by the layout stages
# ------------------------------------------------------------------------------

set flow_dir   $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

# ==============================================================================
# Kit and databases
# ==============================================================================

proc read_kit_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
}

proc read_kit_libraries {{corner SS}} {
    # The kit's libraries have timing groups on outputs that the timer warns of
    suppress_message STA 1212
    foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
    set_dont_use [get_lib_cells $::env(DONT_USE)]
}

proc load_stage {name} {
    read_db $::flow_dir/$name.odb
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

# ==============================================================================
# Constraints
# ==============================================================================

# Reads an SDC file with every query pattern that finds nothing turned into an
# error, since the timer only warns of a constraint that matches nothing.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::unguarded_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set options {}
            set patterns {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-filter -of_objects}} {
                    lappend options $word [lindex $args [incr index]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-quiet" ni $options} {
                foreach pattern $patterns {
                    if {![llength [::unguarded_QUERY {*}$options $pattern]]} {
                        error "QUERY $pattern matches nothing"
                    }
                }
            }
            return [::unguarded_QUERY {*}$args]
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::unguarded_$query ::$query
    }
    if {$failed} { error "constraints $file: $message" }
}

# Fails on any endpoint or port that no clock times
proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
        -loops -generated_clocks > $report
    set in [open $report]
    set text [read $in]
    close $in
    if {[regexp -nocase {warning|unconstrained|unclocked|no input delay|no output delay} $text]} {
        error "timing constraints leave gaps, see $report"
    }
}

# ==============================================================================
# Checks on the database
# ==============================================================================

# Every macro is fixed, inside the core, on the manufacturing grid and clear of
# every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {![llength $boxes]} { error "the design holds no macro" }
    return [expr {[llength $boxes] / 5}]
}

# Every supply pin of every instance is on VDD or VSS, and both nets form one grid
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                incr open
                if {$open <= 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { error "$open supply pins are not on VDD or VSS" }
    foreach net {VDD VSS} { check_power_grid -net $net }
}

# ==============================================================================
# Timing
# ==============================================================================

proc report_timing_summary {stage} {
    set file $::report_dir/${stage}_timing.txt
    report_worst_slack -max -digits 1 > $file
    report_tns -digits 1 >> $file
    report_checks -path_delay max -group_path_count 20 -format end >> $file
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::report_dir/${stage}_paths.txt
    puts "$stage: setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
}

# ==============================================================================
# Cells
# ==============================================================================

# Counts cells by Vt flavour and fails where SLVT passes its share
proc check_vt_share {report} {
    set counts {R 0 L 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr total
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} { dict incr counts $flavour }
    }
    set share [expr {double([dict get $counts SL]) / $total}]
    set out [open $report w]
    puts $out [format "cells      %d" $total]
    dict for {flavour count} $counts { puts $out [format "%-10s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]] }
    close $out
    if {$share > $::env(MAX_SLVT_SHARE)} {
        error [format "SLVT cells are %.1f%% of the cells, over %.0f%%" [expr {100 * $share}] [expr {100 * $::env(MAX_SLVT_SHARE)}]]
    }
}
