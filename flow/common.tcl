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

# The slow and fast corners together, for the stages from the clock tree on;
# the SRAMs' typical views serve both
proc read_kit_corners {} {
    suppress_message STA 1212
    suppress_message STA 1140
    define_corners ss ff
    foreach corner {ss ff} {
        set libraries [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)]
        foreach lib $libraries { read_liberty -corner $corner $lib }
    }
    set_dont_use [get_lib_cells $::env(DONT_USE)]
}

proc load_stage {name} {
    read_db $::flow_dir/$name.odb
}

# Supply pins of every cell, also of those that later stages add; a database
# read from DEF needs the rules again
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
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
# SRAM clock pins
# ==============================================================================

# The centre of an instance pin's box, in um
proc pin_centre {iterm} {
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set box  [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The clock gate that drives a macro's clock pin alone, or an empty string
# where the pin hangs on the clock tree (releases 1.1 to 1.4)
proc macro_clock_gate {macro} {
    set net [[$macro findITerm clk] getNet]
    if {$net eq "NULL"} { error "macro [$macro getName] has no clock" }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match ICG* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 2} {
            return $driver
        }
    }
    return ""
}

# Each macro's clock gate stands at its macro's clock pin, for the detailed
# placer to legalize beside it; returns how many were moved
proc place_macro_clock_gates {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set moved 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set gate [macro_clock_gate $inst]
        if {$gate eq ""} continue
        lassign [pin_centre [$inst findITerm clk]] x y
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $gate setPlacementStatus PLACED
        incr moved
    }
    return $moved
}

# ==============================================================================
# Placement padding
# ==============================================================================

# Pads every standard cell, other than a flip-flop or latch, that a register
# or macro named by one of the patterns drives, by the given sites on each
# side; returns how many were padded (none for an empty list)
proc pad_fanout_cells {patterns sites} {
    if {![llength $patterns]} { return 0 }
    set block [ord::get_db_block]
    set registers 0
    set loads {}
    foreach inst [$block getInsts] {
        set named 0
        foreach pattern $patterns { if {[string match $pattern [$inst getName]]} { set named 1 } }
        if {!$named} continue
        if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} continue
        incr registers
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set cell [$load getInst]
                if {[$load isOutputSignal] || [[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} continue
                dict set loads [$cell getName] 1
            }
        }
    }
    if {!$registers} { error "no register or macro matches $patterns" }
    # Further levels of the fan-out, as the settings ask
    set level $loads
    for {set depth 1} {$depth < $::env(PLACE_PAD_DEPTH)} {incr depth} {
        set next {}
        foreach name [dict keys $level] {
            foreach iterm [[$block findInst $name] getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    set cell [$load getInst]
                    if {[$load isOutputSignal] || [[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} continue
                    if {[dict exists $loads [$cell getName]]} continue
                    dict set loads [$cell getName] 1
                    dict set next [$cell getName] 1
                }
            }
        }
        set level $next
    }
    set cells [dict keys $loads]
    if {![llength $cells]} { error "the registers and macros of $patterns drive no cell to pad" }
    set_placement_padding -instances [get_cells $cells] -left $sites -right $sites
    return [llength $cells]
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

# The load pin reached from a net through buffers and pairs of inverters, which
# repair may put on a scan path
proc scan_reach {net wanted} {
    set pending [list $net 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        if {[dict exists $seen [$net getName],$inverted]} continue
        dict set seen [$net getName],$inverted 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {!$inverted && [$inst getName] eq [lindex $wanted 0] && [[$iterm getMTerm] getName] eq [lindex $wanted 1]} {
                return $iterm
            }
            set master [[$inst getMaster] getName]
            # Repair also uses the clock inverters (CKINVDC) and, where a
            # grade frees them, the delay cells (HB) on data paths
            if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend pending $out [expr {$inverted ^ ($kind in {INV CKINV})}] }
            }
        }
        foreach bterm [$net getBTerms] {
            if {!$inverted && [$bterm getName] eq [lindex $wanted 0]} { return $bterm }
        }
    }
    return NULL
}

# Traces every chain of the chain list from scan_in to scan_out through the
# database and fails at the first element out of order
proc check_scan_chains {list_file} {
    set block [ord::get_db_block]
    set in [open $list_file]
    set chains {}
    while {[gets $in line] >= 0} {
        if {[string match #* $line] || [string match chain\t* $line]} continue
        lassign [split $line \t] chain order kind instance
        dict lappend chains $chain [list $kind $instance]
    }
    close $in
    if {![dict size $chains]} { error "no chains in $list_file" }

    set count 0
    dict for {chain elements} $chains {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach element $elements {
            lassign $element kind name
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
            if {$inst eq "NULL"} { error "scan chain $chain: no instance $name" }
            set pins [expr {$kind eq "flop" ? {SI QN} : {D Q}}]
            if {[scan_reach $net [list [$inst getName] [lindex $pins 0]]] eq "NULL"} {
                error "scan chain $chain: $name/[lindex $pins 0] does not follow [$net getName]"
            }
            set net [[$inst findITerm [lindex $pins 1]] getNet]
            incr count
        }
        if {[scan_reach $net [list "scan_out\[$chain\]" ""]] eq "NULL"} {
            error "scan chain $chain does not end at scan_out\[$chain\]"
        }
    }
    puts "scan chains: [dict size $chains] chains of $count elements traced"
}

# ==============================================================================
# Routing
# ==============================================================================

# Signal layers, clock trunk layers and the share of each layer's tracks that
# the global route keeps back for detailed routing
proc set_route_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                       -clock  $::env(CTS_TRUNK_LAYERS)
    foreach pair $::env(ROUTE_LAYER_ADJUSTMENTS) {
        lassign [split $pair :] layers share
        set_global_routing_layer_adjustment $layers $share
    }
}

# Markers in a congestion or violation report of the router
proc count_markers {report} {
    if {![file exists $report]} { return 0 }
    set in [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
    return $count
}

# Counts the gcell edges that the global route left over capacity, and fails
# on any unless told not to
proc check_overflow {stage report {strict 1}} {
    set count [count_markers $report]
    set out [open $::report_dir/${stage}_overflow.txt w]
    puts $out "overflowing gcell edges $count"
    close $out
    puts "$stage: $count gcell edges over capacity"
    # A grade may accept a few edges over the reserve, which the detailed
    # router then resolves under its own strict check
    set allowed [expr {[info exists ::env(GROUTE_OVERFLOW_ALLOWED)] ? $::env(GROUTE_OVERFLOW_ALLOWED) : 0}]
    if {$count > $allowed && $strict} { error "global route leaves $count gcell edges over capacity, see $report" }
}

# Counts what the detailed router left against the rules, and fails on any
# unless told not to
proc check_route_violations {stage report {strict 1}} {
    if {![file exists $report]} { error "the router wrote no violation report $report" }
    set count [count_markers $report]
    set out [open $::report_dir/${stage}_violations.txt w]
    puts $out "router violations $count"
    close $out
    puts "$stage: $count router violations"
    if {$count && $strict} { error "detailed routing leaves $count violations, see $report" }
}

# No net shares its name with an instance, which a netlist reader refuses
proc check_unique_names {} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] { dict set names [$inst getName] 1 }
    set clashes {}
    foreach net [$block getNets] {
        if {[dict exists $names [$net getName]]} { lappend clashes [$net getName] }
    }
    if {[llength $clashes]} { error "[llength $clashes] nets share a name with an instance, such as [lindex $clashes 0]" }
}

# A setup repair that is taken back can leave a hold buffer that it inserted
# on the way with no load. Such buffers are removed with their open nets.
proc remove_idle_buffers {} {
    set removed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    if {[llength $removed]} { puts "removed [llength $removed] buffers that drive nothing: [join $removed { }]" }
}

# Every buffer and inverter drives a load, but for the spares, whose outputs
# stay open until an ECO uses them
proc check_loaded_buffers {} {
    set idle {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { lappend idle [$inst getName] }
    }
    if {[llength $idle]} { error "[llength $idle] buffers and inverters drive nothing, such as [lindex $idle 0]" }
}

# Every row is covered end to end by cells, taps and fill
proc check_rows_filled {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend spans([$box yMin]) [list [$box xMin] [$box xMax]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend covered([$box yMin]) [list [$box xMin] [$box xMax]]
    }
    set gaps 0
    set first ""
    foreach y [array names spans] {
        set cells [expr {[info exists covered($y)] ? [lsort -integer -index 0 $covered($y)] : {}}]
        foreach span $spans($y) {
            lassign $span x0 x1
            set reach $x0
            foreach cell $cells {
                lassign $cell c0 c1
                if {$c1 <= $reach || $c0 >= $x1} continue
                if {$c0 > $reach} {
                    incr gaps
                    if {$first eq ""} { set first [format "%.3f %.3f um" [expr {double($reach) / $dbu}] [expr {double($y) / $dbu}]] }
                }
                set reach [expr {max($reach, $c1)}]
            }
            if {$reach < $x1} {
                incr gaps
                if {$first eq ""} { set first [format "%.3f %.3f um" [expr {double($reach) / $dbu}] [expr {double($y) / $dbu}]] }
            }
        }
    }
    if {$gaps} { error "$gaps gaps left in the rows, the first at $first" }
    puts "rows: [array size spans] row heights filled end to end"
}

proc has_antenna_rules {} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer hasDefaultAntennaRule]} { return 1 }
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach mterm [$master getMTerms] {
                if {[$mterm hasDefaultAntennaModel]} { return 1 }
            }
        }
    }
    return 0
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

# Setup and hold ends under the ECO's margins at either corner, and pins over
# their slew, capacitance or fanout limits, written to a report and counted
proc count_misses {stage} {
    set file $::report_dir/${stage}_misses.txt
    set setup [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                            -slack_max [expr {$::env(ECO_SETUP_MARGIN) - 1e-3}]]]
    set hold  [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                            -slack_max [expr {$::env(ECO_HOLD_MARGIN) - 1e-3}]]]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    set out [open $file w]
    puts $out [format "setup ends under %s ps  %d" $::env(ECO_SETUP_MARGIN) $setup]
    puts $out [format "hold ends under %s ps   %d" $::env(ECO_HOLD_MARGIN) $hold]
    puts $out [format "slew                   %d" $slew]
    puts $out [format "capacitance            %d" $capacitance]
    puts $out [format "fanout                 %d" $fanout]
    close $out
    report_check_types -violators -max_slew -max_capacitance -max_fanout >> $file
    set total [expr {$setup + $hold + $slew + $capacitance + $fanout}]
    puts "$stage: $setup setup, $hold hold, $slew slew, $capacitance capacitance, $fanout fanout misses"
    return $total
}

# Clock arrival at every rising-edge register and SRAM clock pin, midway
# between its early and late value, at each corner. Insertion is the latest
# arrival and skew the spread, both over registers and SRAMs together.
proc report_clock_tree {stage {strict 0}} {
    set file $::report_dir/${stage}_clock.txt
    set out [open $file w]
    set misses {}
    foreach corner {ss ff} {
        set registers {}
        set macros {}
        foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "no clock arrival at [get_full_name $pin]"
            }
            set time [expr {($early + $late) / 2.0}]
            if {[get_property [$pin instance] ref_name] in $::env(MACROS)} { lappend macros $time } else { lappend registers $time }
        }
        if {![llength $registers]} { error "clk reaches no register" }
        foreach {kind times} [list registers $registers SRAMs $macros all [concat $registers $macros]] {
            if {![llength $times]} continue
            set least [tcl::mathfunc::min {*}$times]
            set most  [tcl::mathfunc::max {*}$times]
            set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $out [format "%-3s %-9s %5d  latest %6.1f ps  mean %6.1f ps  earliest %6.1f ps  spread %5.1f ps" \
                $corner $kind [llength $times] $most $mean $least [expr {$most - $least}]]
        }
        puts "$stage: clock at $corner [format {insertion %.1f ps, skew %.1f ps} $most [expr {$most - $least}]]"
        if {$corner eq "ss" && $most > $::env(CLOCK_MAX_LATENCY)} { lappend misses "insertion [format %.1f $most] ps" }
        if {$most - $least > $::env(CLOCK_MAX_SKEW)} { lappend misses "skew [format %.1f [expr {$most - $least}]] ps at $corner" }
    }
    close $out
    if {[llength $misses]} {
        set message "clock tree over its limits: [join $misses {, }]"
        if {$strict} { error $message }
        puts "warning: $message"
    }
}

# Worst setup and hold slack of each corner, once both are loaded
proc report_corner_slacks {stage} {
    set file $::report_dir/${stage}_corners.txt
    set out [open $file w]
    foreach corner {ss ff} {
        foreach {side name} {max setup min hold} {
            set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] 0]
            set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
            puts $out [format "%-3s %-6s %8s ps" $corner $name $slack]
            puts "$stage: $corner $name $slack ps"
        }
    }
    close $out
    foreach corner {ss ff} {
        report_checks -path_delay min -corner $corner -group_path_count 10 -format end >> $file
        report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1 > $::report_dir/${stage}_hold_$corner.txt
    }
}

# ==============================================================================
# Cells
# ==============================================================================

# Counts cells by Vt flavour, taps and fill aside, and fails where SLVT passes
# its share
proc check_vt_share {report} {
    set counts {R 0 L 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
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
