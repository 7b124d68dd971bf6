# ------------------------------------------------------------------------------
# clock_tree.tcl
# Insertion delay, skew and slew of one mode's clock
# ------------------------------------------------------------------------------

set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
set expected $::env(CHECK_CLOCK)
set report   $::env(CHECK_REPORT)

# ==============================================================================
# Kit, layout and parasitics
# ==============================================================================

# The kit's libraries have timing groups on outputs that the timer warns of
suppress_message STA 1212

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)

if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} { error "libraries are not in ps" }

# ==============================================================================
# Constraints
# ==============================================================================

# Clock-path slew limits are noted on their way to the timer, since no query
# gives them back
set clock_slew_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} { lappend ::clock_slew_limits $word; break }
        }
    }
    uplevel 1 [list ::sdc_set_max_transition {*}$args]
}
read_sdc $::env(CHECK_SDC)
rename ::set_max_transition {}
rename ::sdc_set_max_transition ::set_max_transition

set clocks [lmap clock [all_clocks] { get_name $clock }]
if {$clocks ne [list $expected]} {
    error "mode $mode should create the clock $expected alone, not {$clocks}"
}
set_propagated_clock [all_clocks]

# The timer passes no rising edge through a clock gate whose enable is held at
# 1, as scan_en holds every gate in shift mode. The hold is lifted at the ports
# named here, which reach no other pin of the clock network.
foreach port $::env(CHECK_LIFT_CASE) { unset_case_analysis [get_ports $port] }

# Placement estimates serve for trying the check on a stage before routing
if {$::env(CHECK_SPEF) eq "placement"} {
    source $::env(CHECK_SET_RC)
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    read_spef $::env(CHECK_SPEF)
    set parasitics [file tail $::env(CHECK_SPEF)]
}

# A SPEF of another layout leaves clock drivers without parasitics
set bare_drivers {}
if {$::env(CHECK_SPEF) ne "placement"} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    foreach line [split $annotation "\n"] {
        if {![string match " *" $line]} continue
        set pin [get_pins -quiet [string trim $line]]
        if {[llength $pin] && $expected in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
            lappend bare_drivers [get_full_name $pin]
        }
    }
}

# ==============================================================================
# Insertion delay and skew at the sinks
# ==============================================================================

# The timer's own view, which also brings the arrivals up to date
with_output_to_variable latency [list report_clock_latency -clock $expected]

# Sinks are the clock pins of flip-flops, latches and SRAMs. Each sink's
# arrival of the rising edge is taken midway between early and late, as
# sign-off takes it for the port budgets, so the skew holds no derate.
set sinks             [all_registers -clock_pins]
set unclocked         {}
set arrivals          {}
set register_arrivals {}
set macro_arrivals    {}
foreach pin $sinks {
    if {$expected ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    lappend arrivals [list $arrival [get_full_name $pin]]
    if {[get_property [$pin instance] ref_name] in $::env(CHECK_MACROS)} {
        lappend macro_arrivals $arrival
    } else {
        lappend register_arrivals $arrival
    }
}
if {![llength $arrivals]} { error "no sink carries $expected" }

set arrivals  [lsort -real -index 0 $arrivals]
set earliest  [lindex $arrivals 0]
set latest    [lindex $arrivals end]
set insertion [lindex $latest 0]
set skew      [expr {[lindex $latest 0] - [lindex $earliest 0]}]

# ==============================================================================
# Slew on the clock network
# ==============================================================================

# Every cell pin that carries the clock: mux, buffers, clock gates and sinks
set slews {}
foreach pin [get_pins -hierarchical *] {
    if {$expected ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews     [lsort -real -decreasing -index 0 $slews]
set worst     [lindex $slews 0]

# The SRAM clock pins' own worst, which a gate in front of each pin drives
set sram_worst {}
foreach item $slews {
    set pin [get_pins [lindex $item 1]]
    if {[get_property [$pin instance] ref_name] in $::env(CHECK_MACROS)} { set sram_worst $item; break }
}
set slew_over {}
if {[llength $clock_slew_limits]} {
    set slew_limit [tcl::mathfunc::min {*}$clock_slew_limits]
    foreach item $slews {
        if {[lindex $item 0] <= $slew_limit} break
        lappend slew_over $item
    }
}

# ==============================================================================
# Results
# ==============================================================================

set max_insertion $::env(MAX_INSERTION_PS)
set max_skew      $::env(MAX_SKEW_PS)
set misses {}
if {$insertion > $max_insertion} { lappend misses "insertion delay" }
if {$skew > $max_skew}           { lappend misses "skew" }
if {[llength $unclocked]}        { lappend misses "sinks without a rising $expected" }
if {[llength $slew_over]}        { lappend misses "clock slew" }
if {[llength $bare_drivers]}     { lappend misses "clock nets without parasitics" }

set tag "${mode}_$corner"
set out [open $report w]
puts $out [format "%-18s %s" "mode" $mode]
puts $out [format "%-18s %s" "corner" $corner]
puts $out [format "%-18s %s" "clock" $expected]
puts $out [format "%-18s %s" "layout" [file tail $::env(CHECK_DEF)]]
puts $out [format "%-18s %s" "parasitics" $parasitics]
puts $out [format "%-18s %d, %d without a rising clock" "sinks" [llength $arrivals] [llength $unclocked]]
puts $out [format "%-18s %.1f ps at %s (at most %s)" "insertion delay" $insertion [lindex $latest 1] $max_insertion]
puts $out [format "%-18s %.1f ps at %s" "earliest sink" [lindex $earliest 0] [lindex $earliest 1]]
puts $out [format "%-18s %.1f ps (at most %s)" "skew" $skew $max_skew]
foreach {name group} [list registers $register_arrivals SRAMs $macro_arrivals] {
    if {![llength $group]} continue
    puts $out [format "%-18s %d from %.1f to %.1f ps" $name [llength $group] \
        [tcl::mathfunc::min {*}$group] [tcl::mathfunc::max {*}$group]]
}
puts $out [format "%-18s %.1f ps at %s, %d clock pins" "worst clock slew" [lindex $worst 0] [lindex $worst 1] [llength $slews]]
if {[llength $sram_worst]} {
    puts $out [format "%-18s %.1f ps at %s" "SRAM clock slew" {*}$sram_worst]
}
if {[llength $clock_slew_limits]} {
    puts $out [format "%-18s %.1f ps, %d pins over" "clock slew limit" $slew_limit [llength $slew_over]]
} else {
    puts $out [format "%-18s %s" "clock slew limit" "none in the SDC"]
}
foreach pin [lrange $unclocked 0 9] { puts $out "no rising clock at $pin" }
foreach pin [lrange $bare_drivers 0 9] { puts $out "no parasitics on the net of $pin" }
foreach item [lrange $slew_over 0 19] { puts $out [format "slew %.1f ps at %s" {*}$item] }
puts $out ""
puts $out "Latency as the timer reports it (late maximum against early minimum):"
puts $out $latency
puts $out "FIGURE clock_insertion_${tag}_ps [format %.1f $insertion]"
puts $out "FIGURE clock_skew_${tag}_ps [format %.1f $skew]"
puts $out "FIGURE clock_slew_${tag}_ps [format %.1f [lindex $worst 0]]"
if {[llength $sram_worst]} { puts $out "FIGURE clock_sram_slew_${tag}_ps [format %.1f [lindex $sram_worst 0]]" }
close $out

set summary [format "clock tree %s %s %s: insertion %.1f ps (at most %s), skew %.1f ps (at most %s), worst slew %.1f ps" \
    $mode $corner $expected $insertion $max_insertion $skew $max_skew [lindex $worst 0]]
if {[llength $clock_slew_limits]} { append summary [format " (at most %.1f)" $slew_limit] }
puts "$summary, $parasitics"
if {[llength $misses]} {
    puts "clock tree $mode $corner: FAIL ([join $misses {, }]), see $report"
    exit 1
}
