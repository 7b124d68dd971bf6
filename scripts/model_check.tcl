# ------------------------------------------------------------------------------
# model_check.tcl
# Timing model of one mode and corner against flat timing
# ------------------------------------------------------------------------------

set view   $::env(MODEL_CHECK_VIEW)
set mode   $::env(MODEL_CHECK_MODE)
set corner $::env(MODEL_CHECK_CORNER)
set design $::env(MODEL_CHECK_DESIGN)
set work   $::env(MODEL_CHECK_WORK)
set block_figures $work/block_${mode}_$corner.txt

set clock           $::env(MODEL_CHECK_CLOCK)
set period          $::env(MODEL_CHECK_PERIOD)
set setup_margin    $::env(MODEL_CHECK_SETUP_UNCERTAINTY)
set hold_margin     $::env(MODEL_CHECK_HOLD_UNCERTAINTY)
set input_budget    $::env(MODEL_CHECK_INPUT_DELAY)
set output_budget   $::env(MODEL_CHECK_OUTPUT_DELAY)
set input_patterns  $::env(MODEL_CHECK_INPUTS)
set output_patterns $::env(MODEL_CHECK_OUTPUTS)

# ==============================================================================
# Libraries
# ==============================================================================

# The kit's libraries have timing groups on outputs that the timer warns of
suppress_msg 1212
foreach lib $::env(MODEL_CHECK_LIBS) { read_liberty $lib }
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} { error "libraries are not in ps" }

# ==============================================================================
# Block: final netlist, parasitics and the mode's own constraints
# ==============================================================================

if {$view eq "block"} {
    read_verilog $::env(MODEL_CHECK_NETLIST)
    link_design $design
    read_spef $::env(MODEL_CHECK_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(MODEL_CHECK_SDC)
    foreach port $::env(MODEL_CHECK_LIFT_CASE) { unset_case_analysis [get_ports $port] }
}

# ==============================================================================
# Model: the block as one Liberty cell in a wrapper
# ==============================================================================

# Ports of the wrapper keep the block's names, so that the same queries serve
# both views
proc write_wrapper {cell file} {
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} continue
        set direction [get_property $port direction]
        if {$direction ni {input output}} { error "port [get_name $port] of the model is $direction" }
        set range ""
        if {[$port is_bus]} {
            set indices {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                regexp {\[(\d+)\]$} [get_name [$members next]] -> index
                lappend indices $index
            }
            $members finish
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        lappend ports [list [get_name $port] $direction $range]
    }
    $iterator finish

    set out [open $file w]
    puts $out "module [get_name $cell]_wrapper ([join [lmap port $ports { lindex $port 0 }] {, }]);"
    foreach port $ports {
        lassign $port name direction range
        puts $out "  $direction $range$name;"
    }
    puts $out "  [get_name $cell] u_block ([join [lmap port $ports { set name [lindex $port 0]; string cat .$name ($name) }] {, }]);"
    puts $out "endmodule"
    close $out
}

if {$view eq "model"} {
    read_liberty $::env(MODEL_CHECK_MODEL)
    set cells [get_lib_cells -quiet */$design]
    if {[llength $cells] != 1} { error "the model holds no single cell $design" }
    write_wrapper [lindex $cells 0] $work/${design}_wrapper_${mode}_$corner.v
    read_verilog $work/${design}_wrapper_${mode}_$corner.v
    link_design ${design}_wrapper

    # The budgets count from the block's mean clock arrival, which is inside
    # the model. Their reference times at each side are taken from the
    # block's session, so that both views see the same external events.
    if {![file exists $block_figures]} { error "no figures of the block in mode $mode at $corner in $block_figures" }
    set in [open $block_figures]
    set block [dict create {*}[read $in]]
    close $in
    set late  [dict get $block reference_late]
    set early [dict get $block reference_early]

    set sdc $work/${design}_wrapper_${mode}_$corner.sdc
    set out [open $sdc w]
    puts $out "set_units -time ps -capacitance fF"
    puts $out "create_clock -name $clock -period $period \[get_ports $clock\]"
    puts $out "set_clock_uncertainty -setup $setup_margin \[get_clocks $clock\]"
    puts $out "set_clock_uncertainty -hold $hold_margin \[get_clocks $clock\]"
    puts $out "set_propagated_clock \[get_clocks $clock\]"
    foreach pair $::env(MODEL_CHECK_CASE) {
        lassign [split $pair =] port value
        puts $out "set_case_analysis $value \[get_ports $port\]"
    }
    puts $out "set_driving_cell -lib_cell $::env(MODEL_CHECK_DRIVER) -pin Y \[all_inputs\]"
    puts $out "set_load $::env(MODEL_CHECK_LOAD) \[all_outputs\]"
    puts $out "set_timing_derate -early [expr {1 - $::env(MODEL_CHECK_OCV)}] -cell_delay -net_delay"
    puts $out "set_timing_derate -late [expr {1 + $::env(MODEL_CHECK_OCV)}] -cell_delay -net_delay"
    puts $out "set_input_delay -clock $clock -max [expr {$input_budget + $late}] \[get_ports {$input_patterns}\]"
    puts $out "set_input_delay -clock $clock -min $early \[get_ports {$input_patterns}\]"
    puts $out "set_output_delay -clock $clock -max [expr {$output_budget - $late}] \[get_ports {$output_patterns}\]"
    puts $out "set_output_delay -clock $clock -min [expr {-$early}] \[get_ports {$output_patterns}\]"
    close $out
    read_sdc $sdc
}

# ==============================================================================
# Figures at the ports
# ==============================================================================

# The timer crashes on an arrival query ahead of its first search
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

proc port_time {port property} {
    set value [get_property [sta::get_port_pin $port] $property]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        error "no $property at [get_full_name $port]"
    }
    return $value
}

proc worst {side port} {
    if {$side eq "max"} {
        return [tcl::mathfunc::max [port_time $port arrival_max_rise] [port_time $port arrival_max_fall]]
    }
    return [tcl::mathfunc::min [port_time $port arrival_min_rise] [port_time $port arrival_min_fall]]
}

set clock_port [get_ports $clock]
set clock_late  [port_time $clock_port arrival_max_rise]
set clock_early [port_time $clock_port arrival_min_rise]

# Setup and hold of an input are the times before and after the clock edge at
# the clock pin that its data must keep, read back from its slacks
set figures {}

# Slacks and arrivals of one port, with its slacks kept among the figures
proc read_port {port} {
    global figures
    set name [get_full_name $port]
    set setup_slack [get_property $port slack_max]
    set hold_slack  [get_property $port slack_min]
    foreach slack [list $setup_slack $hold_slack] {
        if {![string is double -strict $slack] || abs($slack) > 1e9} { error "no timed path through $name" }
    }
    dict set figures $name setup_slack $setup_slack
    dict set figures $name hold_slack  $hold_slack
    return [list $name $setup_slack $hold_slack [worst max $port] [worst min $port]]
}

set inputs [get_ports $input_patterns]
foreach port $inputs {
    lassign [read_port $port] name setup_slack hold_slack arrival_late arrival_early
    dict set figures $name setup [expr {$period - $setup_margin + $clock_early - $arrival_late - $setup_slack}]
    dict set figures $name hold  [expr {$arrival_early - $hold_slack - $clock_late - $hold_margin}]
    lappend input_late  $arrival_late
    lappend input_early $arrival_early
}

# Clock to output is taken from the clock edge at the clock pin to the port
set outputs [get_ports $output_patterns]
foreach port $outputs {
    lassign [read_port $port] name setup_slack hold_slack arrival_late arrival_early
    dict set figures $name latest   [expr {$arrival_late - $clock_late}]
    dict set figures $name earliest [expr {$arrival_early - $clock_early}]
    lappend output_late  [expr {$arrival_late + $setup_slack}]
    lappend output_early [expr {$arrival_early - $hold_slack}]
}

# ==============================================================================
# Clock tree
# ==============================================================================

# The earliest and latest arrival of the clock at its sinks, from the clock
# edge at the source, for rising and for falling edges, as the timer's clock
# latency report gives them. The OCV derate is taken off, because the model's
# clock tree arcs are nominal. In the block the sinks are its registers and
# SRAMs; in the model the one sink is the block's clock pin, to whose latency
# the model's clock tree arcs add, at the slew that the pin sees.
proc clock_latency {clock} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 3
    set lines [split [sta::redirect_string_end] "\n"]
    set found {}
    foreach edge {rise fall} {
        set at [lsearch -exact $lines "$edge -> $edge"]
        if {$at < 0} { error "no $edge edges in the clock latency report of $clock" }
        foreach line [lrange $lines $at+1 end] {
            if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} break
            if {$line eq "" || [string match "* -> *" $line]} { error "no $edge latency of $clock in the clock latency report" }
        }
        dict set found $edge [list $early $late]
    }
    return $found
}

# Table of one clock tree arc of the clock pin in the model, with its index of
# input slew, as {index values}
proc clock_tree_arc {text clock kind edge} {
    set pin [group_after $text "pin(\"$clock\")" "pin(" "the model has no pin $clock"]
    set arc [group_after $pin "timing_type : ${kind}_clock_tree_path;" "timing()" \
             "the model's pin $clock has no $kind clock tree arc"]
    if {![regexp "cell_$edge\\((\\w+)\\) .\\s*values\\(\"(\[^\"\]*)\"\\)" $arc -> template values]} {
        error "the model's $kind clock tree arc of $clock has no cell_$edge table"
    }
    set head [group_after $text "lu_table_template($template)" "lu_table_template(" "the model has no template $template"]
    if {![regexp "variable_1 : input_net_transition;\\s*index_1\\(\"(\[^\"\]*)\"\\)" $head -> index]} {
        error "the model's template $template is not one of input slew alone"
    }
    set index [split $index ,]
    set values [split $values ,]
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
        error "the model's $kind clock tree arc of $clock, cell_$edge, is no table of its index"
    }
    return [list $index $values]
}

# Text from the first place of start up to the next place of stop
proc group_after {text start stop missing} {
    set from [string first $start $text]
    if {$from < 0} { error $missing }
    set to [string first $stop $text [expr {$from + [string length $start]}]]
    return [string range $text $from [expr {$to < 0 ? "end" : $to - 1}]]
}

proc table_at {table slew} {
    lassign $table index values
    if {$slew < [lindex $index 0] || $slew > [lindex $index end]} { error "slew $slew lies outside the table's index" }
    for {set i 1} {$i < [llength $index]} {incr i} {
        if {$slew <= [lindex $index $i]} break
    }
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay
set latency [clock_latency $clock]
set tree "$clock clock tree"
if {$view eq "model"} {
    set in [open $::env(MODEL_CHECK_MODEL)]
    set text [read $in]
    close $in
    set pin [get_pins u_block/$clock]
    foreach edge {rise fall} {
        lassign [dict get $latency $edge] early late
        set slew_early [get_property $pin slew_min_$edge]
        set slew_late  [get_property $pin slew_max_$edge]
        dict set latency $edge [list [expr {$early + [table_at [clock_tree_arc $text $clock min $edge] $slew_early]}] \
                                     [expr {$late + [table_at [clock_tree_arc $text $clock max $edge] $slew_late]}]]
    }
}
foreach edge {rise fall} {
    lassign [dict get $latency $edge] early late
    dict set figures $tree earliest_$edge $early
    dict set figures $tree latest_$edge $late
}

# ==============================================================================
# Block: reference of the budgets
# ==============================================================================

# The inputs must all arrive at one time and the outputs be required at one
# time, both set by the budgets from one reference register. Otherwise the
# mode's constraints are not the budgets given to this check.
proc spread {values} { expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]} }

if {$view eq "block"} {
    foreach {name values} [list "input arrival, late" $input_late "input arrival, early" $input_early \
                                "output required, late" $output_late "output required, early" $output_early] {
        if {[spread $values] > 0.01} { error "$name differs between ports by [format %.2f [spread $values]] ps" }
    }
    set late  [expr {[lindex $input_late 0] - $input_budget}]
    set early [lindex $input_early 0]
    set required_late  [expr {$period - $setup_margin + $late - $output_budget}]
    set required_early [expr {$hold_margin + $early}]
    if {abs([lindex $output_late 0] - $required_late) > 0.01 || abs([lindex $output_early 0] - $required_early) > 0.01} {
        error "output budget in $::env(MODEL_CHECK_SDC) is not $output_budget ps from the input's reference"
    }

    set out [open $block_figures w]
    puts $out [list reference_late $late]
    puts $out [list reference_early $early]
    puts $out [list ports $figures]
    close $out
    puts [format "block in %s at %s: reference clock arrival %.2f ps late, %.2f ps early" $mode $corner $late $early]
    exit 0
}

# ==============================================================================
# Model against block
# ==============================================================================

# A figure passes within 5 ps or 1% of the block's value, whichever is more
set block_ports [dict get $block ports]
set names [dict keys $figures]
if {[lsort [dict keys $block_ports]] ne [lsort $names]} { error "the block and the model have different ports" }

proc extreme {figures names item side} {
    tcl::mathfunc::$side {*}[lmap name $names { dict get $figures $name $item }]
}

# Rows of each group of ports
set rows {}
foreach pattern $input_patterns {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    lappend rows "$pattern setup slack" $names setup_slack min "$pattern hold slack" $names hold_slack min \
                 "$pattern setup" $names setup max "$pattern hold" $names hold max
}
foreach pattern $output_patterns {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    lappend rows "$pattern setup slack" $names setup_slack min "$pattern hold slack" $names hold_slack min \
                 "$pattern clock to output" $names latest max "$pattern clock to output" $names earliest min
}

lappend rows "$clock tree arrival, rise" [list $tree] earliest_rise min "$clock tree arrival, rise" [list $tree] latest_rise max \
             "$clock tree arrival, fall" [list $tree] earliest_fall min "$clock tree arrival, fall" [list $tree] latest_fall max

set lines {}
set misses 0
set most 0.0
lappend lines [format "%-34s %9s %9s %11s %8s" figure block model difference allowed]
foreach {label names item side} $rows {
    set suffix [expr {$side eq "min" ? "least" : "most"}]
    set block_value [extreme $block_ports $names $item $side]
    set model_value [extreme $figures $names $item $side]
    set difference [expr {$model_value - $block_value}]
    set allowed [expr {max(5.0, 0.01 * abs($block_value))}]
    set mark [expr {abs($difference) > $allowed ? "  MISS" : ""}]
    if {$mark ne ""} { incr misses }
    set most [expr {max($most, abs($difference))}]
    lappend lines [format "%-34s %9.1f %9.1f %11.1f %8.1f%s" "$label, $suffix" $block_value $model_value \
        [expr {round(10 * $difference) / 10.0}] $allowed $mark]

    # The same figure port by port, largest difference, where a row has more
    # than one port
    if {[llength $names] < 2} continue
    set largest 0.0
    set at ""
    foreach name $names {
        set step [expr {[dict get $figures $name $item] - [dict get $block_ports $name $item]}]
        if {abs($step) > abs($largest) || $at eq ""} { set largest $step; set at $name }
    }
    set allowed [expr {max(5.0, 0.01 * abs([dict get $block_ports $at $item]))}]
    set mark [expr {abs($largest) > $allowed ? "  MISS" : ""}]
    if {$mark ne ""} { incr misses }
    set most [expr {max($most, abs($largest))}]
    lappend lines [format "%-34s %9.1f %9.1f %11.1f %8.1f%s" "  port by port, at $at" \
        [dict get $block_ports $at $item] [dict get $figures $at $item] [expr {round(10 * $largest) / 10.0}] $allowed $mark]
}

set report $::env(MODEL_CHECK_REPORT)
set out [open $report w]
puts $out "timing model [file tail $::env(MODEL_CHECK_MODEL)] against [file tail $::env(MODEL_CHECK_NETLIST)] with [file tail $::env(MODEL_CHECK_SPEF)] in mode $mode at $corner"
puts $out [format "budget reference: clock arrival %.1f ps late, %.1f ps early" $late $early]
puts $out "times in ps, setup and hold of inputs and clock to output from the clock edge at the $clock pin,"
puts $out "clock tree arrivals at the sinks from the clock edge at the source, without derate"
puts $out ""
foreach line $lines { puts $out $line }
puts $out ""
puts $out [format "FIGURE timing_model_difference_%s_%s_ps %.1f" $mode $corner $most]
close $out

foreach line $lines { puts $line }
if {$misses} {
    puts "timing models $mode $corner: FAIL, $misses figures differ by more than allowed, see $report"
    exit 1
}
puts "timing models $mode $corner: PASS"
