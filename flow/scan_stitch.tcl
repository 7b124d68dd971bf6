# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains, lockup latches, scan_en tree, port buffers
# ------------------------------------------------------------------------------

source flow/common.tcl

read_kit_lefs
read_kit_libraries
read_def $flow_dir/6_spares.def
connect_supplies
read_constraints $::env(FUNC_SDC)
source $::env(SET_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "no cell $name in the kit" }
    return $master
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A buffer and its net are held, so that repair neither removes the buffer nor
# hangs other logic on the net beside it
proc hold_buffer {buffer net} {
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
}

proc place_at {inst point} {
    lassign $point x y
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# Output net of a pin, made if the pin drives nothing yet
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# ==============================================================================
# Spare cells
# ==============================================================================

# Spare gates and their tie cells are held from here on, now that their inputs
# are tied. The spare flops stay free, since the tree builder stops at a held
# sink, and join the chains below like any other flop.
set held_spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[string match $::env(SPARE_FLOP)_* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr held_spares
}

# ==============================================================================
# Scan flops by clock domain
# ==============================================================================

# A flop's domain is the clock gate that drives its clock net, or the clock
# mux for the ungated flops.
proc clock_domain {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        return [clock_domain [[$inst findITerm A] getNet]]
    }
    return [$inst getName]
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    dict lappend domains [clock_domain $clock] [list $inst {*}[centre $inst]]
}
if {![dict size $domains]} { error "no scan flops to stitch" }

# ==============================================================================
# Order within and between domains
# ==============================================================================

# Serpentine over bands across the longer side of the domain's extent. Each
# domain keeps four candidate orders: bands from either end, first band
# walked either way.
proc serpentine {flops} {
    set xs [lmap flop $flops { lindex $flop 1 }]
    set ys [lmap flop $flops { lindex $flop 2 }]
    set upright [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >= \
                       [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set across [expr {$upright ? 1 : 2}]
    set along  [expr {$upright ? 2 : 1}]
    set low [tcl::mathfunc::min {*}[expr {$upright ? $xs : $ys}]]
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int(([lindex $flop $across] - $low) / $::env(SCAN_BAND))}] $flop
    }
    set orders {}
    foreach first {increasing decreasing} {
        set order {}
        set way $first
        foreach band [lsort -integer [dict keys $bands]] {
            lappend order {*}[lsort -real -$way -index $along [dict get $bands $band]]
            set way [expr {$way eq "increasing" ? "decreasing" : "increasing"}]
        }
        lappend orders $order [lreverse $order]
    }
    return $orders
}

dict for {domain flops} $domains { dict set candidates $domain [serpentine $flops] }

# Domains one after another, each entered at the end nearest to where the
# last one left off, starting from the scan ports on the south edge
set die [$block getDieArea]
set here [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {[$die yMin] / double($dbu)}]]
set sequence {}
while {[dict size $candidates]} {
    set best ""
    dict for {domain orders} $candidates {
        foreach order $orders {
            set gap [distance $here [lrange [lindex $order 0] 1 2]]
            if {$best eq "" || $gap < $best} { lassign [list $gap $domain $order] best chosen_domain chosen }
        }
    }
    foreach flop $chosen { lappend sequence [list [lindex $flop 0] $chosen_domain] }
    set here [lrange [lindex $chosen end] 1 2]
    dict unset candidates $chosen_domain
}

# ==============================================================================
# Chains
# ==============================================================================

set chain_count $::env(SCAN_CHAINS)
set total [llength $sequence]
set lockup_master [master_of $::env(SCAN_LOCKUP_CELL)]
set port_buffer [master_of $::env(SCAN_PORT_BUFFER)]

set rows {}
set start 0
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set members [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length

    # Chain input: the port, through a buffer at its pin
    set net [port_net "scan_in\[$chain\]"]
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    set inner [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    place_at $buffer [centre [lindex [$net getBTerms] 0]]
    hold_buffer $buffer $net
    set previous $inner
    set previous_flop ""
    set previous_domain ""
    set order 0

    foreach member $members {
        lassign $member flop domain

        # A lockup latch, open while the launching clock is low, holds the bit
        # for half a cycle wherever the chain passes to another clock
        if {$previous_flop ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
            set latched [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            [$latch findITerm Q] connect $latched
            place_at $latch [centre $previous_flop]
            lappend rows [list $chain $order lockup [$latch getName] 0 $previous_domain]
            incr order
            incr lockups
            set previous $latched
        }

        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        lappend rows [list $chain $order flop [$flop getName] 1 $domain]
        incr order
        set previous [output_net $flop QN]
        set previous_flop $flop
        set previous_domain $domain
    }

    # Chain output: the port's buffer now reads the last flop
    set net [port_net "scan_out\[$chain\]"]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        if {$driver ne "NULL"} { $driver disconnect }
        set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
        [$buffer findITerm Y] connect $net
        place_at $buffer [centre [lindex [$net getBTerms] 0]]
    } else {
        set buffer [$driver getInst]
        [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $previous
    hold_buffer $buffer $net
}

# Tie cells that held scan_out low until now
foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm L] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
}

# ==============================================================================
# scan_en buffer tree
# ==============================================================================

# Loads are split at the median of their longer extent until each group fits
# one buffer; the buffers are then the loads of the next level up.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]
}

set enable_buffer [master_of $::env(SCAN_EN_BUFFER)]
set enable [port_net scan_en]

# Buffers that repair left on scan_en go first, so that the tree is built
# from every load at once
set removed 0
set pending [list $enable]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            if {$net ne $enable} {
                $iterm disconnect
                $iterm connect $enable
            }
            continue
        }
        lappend pending [[$inst findITerm Y] getNet]
    }
    if {$net ne $enable} {
        set driver [driver_of $net]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr removed
    }
}

set level 0
set tree {}
set tree_counts {}
while 1 {
    set loads {}
    foreach iterm [$enable getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[centre [$iterm getInst]]] }
    }
    if {[llength $loads] <= $::env(SCAN_EN_FANOUT)} break
    set groups [split_loads $loads $::env(SCAN_EN_FANOUT)]
    set index 0
    foreach group $groups {
        set buffer [odb::dbInst_create $block $enable_buffer "scan_en_buffer_${level}_$index"]
        set net [odb::dbNet_create $block "scan_en_${level}_$index"]
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $enable
        [$buffer findITerm Y] connect $net
        set x [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]]
        set y [tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]]
        place_at $buffer [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        lappend tree $buffer $net
        incr index
    }
    lappend tree_counts $level $index
    incr level
}

# The root buffer stands at the pin
set root [odb::dbInst_create $block $enable_buffer scan_en_buffer_root]
set net [odb::dbNet_create $block scan_en_root]
foreach iterm [$enable getITerms] {
    $iterm disconnect
    $iterm connect $net
}
[$root findITerm A] connect $enable
[$root findITerm Y] connect $net
place_at $root [centre [lindex [$enable getBTerms] 0]]
hold_buffer $root $enable
lappend tree_counts root 1

# scan_en is a constant to the timer in both modes, so repair would take the
# tree's buffers away and leave long nets with slow edges
foreach {buffer net} $tree { hold_buffer $buffer $net }

# ==============================================================================
# Port buffers
# ==============================================================================

# Every other port gets a held buffer at its pin, also where repair has put
# one of its own, which later repair could take away again. The clock ports
# feed the clock mux alone.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || $name in $::env(PORT_BUFFER_EXCEPT) || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$net isDoNotTouch]} continue
    set label [string map {[ _ ] ""} $name]
    set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$label"]
    set inner [odb::dbNet_create $block "port_$label"]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        set driver [driver_of $net]
        $driver disconnect
        $driver connect $inner
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    place_at $buffer [centre $bterm]
    hold_buffer $buffer $net
    incr port_buffers
}

# ==============================================================================
# Legal places and repair
# ==============================================================================

global_connect
detailed_placement
check_placement

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# ==============================================================================
# Chain list and results
# ==============================================================================

# One row for each chain element from scan_in to scan_out. A flop inverts,
# since its scan input feeds the next element through QN.
set out [open $report_dir/scan_chains.tsv w]
puts $out "# Generated by flow/scan_stitch.tcl: scan chains in shift order"
puts $out [join {chain order kind instance inverts clock} "\t"]
foreach row $rows {
    lset row 3 [string map {\\ ""} [lindex $row 3]]
    lset row 5 [string map {\\ ""} [lindex $row 5]]
    puts $out [join $row "\t"]
}
close $out

set out [open $report_dir/scan_stitch.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [llength [lsearch -all -index 0 -exact [lsearch -all -inline -index 2 $rows flop] $chain]]
    set latches [llength [lsearch -all -index 0 -exact [lsearch -all -inline -index 2 $rows lockup] $chain]]
    puts $out [format "chain %d        %4d flops %3d lockups" $chain $flops $latches]
}
puts $out [format "domains        %d" [dict size $domains]]
puts $out [format "lockups        %d" $lockups]
puts $out [format "held spares    %d" $held_spares]
puts $out [format "scan_en        %d repair buffers replaced" $removed]
puts $out [format "port buffers   %d" $port_buffers]
foreach {name count} $tree_counts { puts $out [format "scan_en level  %-4s %d buffers" $name $count] }
close $out

check_scan_chains $report_dir/scan_chains.tsv
check_supplies
check_constrained $report_dir/stitch_constraints.txt
check_vt_share $report_dir/stitch_cells.txt
report_timing_summary stitch

save_stage 7_stitch
write_verilog $flow_dir/7_stitch.v
