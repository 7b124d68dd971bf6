# ------------------------------------------------------------------------------
# enable_paths.tcl
# Setup at SS of each SRAM clock gate's enable and of the grade's budgeted
# groups, on a placed or later database, and hold at FF on the final one
# ------------------------------------------------------------------------------
# Run by make enable-paths (ENABLE_PATHS_STAGE, 6_place by default): slack,
# arrival and the required time that is the path's budget. A gate checks its
# enable at its own clock pin, which the tree balances with the registers,
# while its macro is clocked behind it. On the placed database the clock is
# ideal, so the estimate gives each macro's clock pin the gate's delay at SS:
# the gate's own arc with the clock slew of CLOCK_EST_SLEW into its placed
# load, late with the SDC's 5% derate and early with its -5%. From the clock
# tree on, clocks are propagated. On 13_final the extracted parasitics of each
# corner are read, and the report adds hold at FF at each gate's enable and at
# each macro's inputs. Uncertainty and OCV come from the SDC.

source flow/common.tcl

set stage  $::env(ENABLE_PATHS_STAGE)
set report $report_dir/enable_paths_$stage.txt

set final [string equal $stage 13_final]
if {$final} {
    read_kit_corners
    load_stage $stage
    set ::clock_tree_built 1
    read_constraints $::env(FUNC_SDC)
    foreach corner {ss ff} { read_spef -corner $corner $flow_dir/13_final.spef }
    set setup_corner {-corner ss}
} else {
    read_kit_libraries
    load_stage $stage
    read_constraints $::env(FUNC_SDC)
    source $::env(SET_RC)
    set setup_corner {}
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [macro_clock_gate $inst]
    if {$gate eq ""} { error "macro [$inst getName] has no clock gate of its own" }
    lappend gates [list [$gate getName] [$inst getName]]
}
if {![llength $gates]} { error "no macro clock gate in $stage" }
set gates [lsort -index 1 $gates]

set placed [string equal $stage 6_place]
if {$placed} {
    estimate_parasitics -placement
    set_clock_transition $::env(CLOCK_EST_SLEW) [get_clocks clk]
    set clocks "ideal; each macro's clock pin $::env(CLOCK_EST_SLEW) ps of clock slew into its gate, and the gate's delay"
} elseif {$final} {
    set_propagated_clock [all_clocks]
    set clocks "propagated, extracted parasitics"
} else {
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
    set clocks "propagated"
}

set out [open $report w]
puts $out "# Setup at SS of the SRAM clock gates' enables and of the budgeted groups"
puts $out "# stage $stage, clocks $clocks, uncertainty and OCV of $::env(FUNC_SDC)"
puts $out "# written by make enable-paths (flow/enable_paths.tcl)"

# The gate's delay estimate at each macro's clock pin
if {$placed} {
    puts $out ""
    puts $out [format "%-44s %-28s %9s %9s" "gate" "macro" "late_ps" "early_ps"]
    foreach pair $gates {
        lassign $pair gate macro
        set_assigned_transition $::env(CLOCK_EST_SLEW) [get_pins $gate/CLK]
        set delay 0.0
        foreach edge [get_timing_edges -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK]] {
            set delay [expr {max($delay, [get_property $edge delay_max_rise])}]
        }
        if {$delay <= 0.0} { error "no delay from $gate/CLK to $gate/GCLK" }
        set late  [expr {$delay * 1.05}]
        set early [expr {$delay * 0.95}]
        set_clock_latency -max $late [get_pins $macro/clk]
        set_clock_latency -min $early [get_pins $macro/clk]
        puts $out [format "%-44s %-28s %9.1f %9.1f" $gate $macro $late $early]
    }
}

proc worst_path {to {delay max}} {
    set corner [expr {$delay eq "max" ? $::setup_corner : ($::final ? {-corner ff} : {})}]
    set paths [find_timing_paths -to $to -path_delay $delay -group_path_count 1 {*}$corner]
    if {![llength $paths]} { error "no path to [get_full_name [lindex $to 0]]" }
    return [lindex $paths 0]
}

# Each gate's enable
puts $out ""
puts $out [format "%-44s %9s %9s %9s  %s" "gate enable (ENA)" "slack_ps" "arrive_ps" "budget_ps" "startpoint"]
set worst ""
foreach pair $gates {
    lassign $pair gate macro
    set path [worst_path [get_pins $gate/ENA]]
    set slack [get_property $path slack]
    puts $out [format "%-44s %9.1f %9.1f %9.1f  %s" $gate $slack [get_property $path arrival] [get_property $path required] \
                   [get_full_name [get_property $path startpoint]]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
puts $out [format "worst gate enable %.1f ps" $worst]

# The grade's budgeted groups, by their capturing registers' D pins
set groups {
    "decode into a_keyed"              {u_ingress.a_keyed*}
    "record select into hold_record"   {u_formatter.hold_record*}
    "lowest-free search into lowest_q" {u_allocator.g_pool*lowest_q*}
    "MB read into prefix_q"            {u_descender.prefix_q*}
}
puts $out ""
puts $out [format "%-44s %9s %9s %9s  %s" "group" "slack_ps" "arrive_ps" "budget_ps" "startpoint, endpoint"]
foreach {name pattern} $groups {
    set pins [get_pins -of_objects [get_cells $pattern] -filter "direction == input && name == D"]
    set path [worst_path $pins]
    puts $out [format "%-44s %9.1f %9.1f %9.1f  %s, %s" $name [get_property $path slack] [get_property $path arrival] [get_property $path required] \
                   [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The worst setup of the whole block, for the same clocks
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 {*}$setup_corner] 0]
puts $out ""
puts $out [format "worst setup %.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]

# Hold at FF on the final layout: each gate's enable, and each macro's inputs
# other than its clock
if {$final} {
    puts $out ""
    puts $out [format "%-44s %9s  %s" "hold at FF" "slack_ps" "pin"]
    set worst_gate ""
    foreach pair $gates {
        lassign $pair gate macro
        set path [worst_path [get_pins $gate/ENA] min]
        set slack [get_property $path slack]
        puts $out [format "%-44s %9.1f  %s" "$gate enable" $slack ENA]
        if {$worst_gate eq "" || $slack < $worst_gate} { set worst_gate $slack }
    }
    set worst_macro ""
    foreach pair $gates {
        lassign $pair gate macro
        set pins [get_pins -of_objects [get_cells $macro] -filter "direction == input && name != clk"]
        set path [worst_path $pins min]
        set slack [get_property $path slack]
        regsub {^.*/} [get_full_name [get_property $path endpoint]] {} pin
        puts $out [format "%-44s %9.1f  %s" "$macro inputs" $slack $pin]
        if {$worst_macro eq "" || $slack < $worst_macro} { set worst_macro $slack }
    }
    puts $out [format "worst hold at FF: gate enables %.1f ps, macro inputs %.1f ps" $worst_gate $worst_macro]
}
close $out
puts "enable paths: $report"
