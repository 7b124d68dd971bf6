# ------------------------------------------------------------------------------
# scan_swap.tcl
# Plain flip-flops replaced by their scan twins
# ------------------------------------------------------------------------------

source flow/common.tcl

load_stage 4_grid

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net to join the scan flops to" }

# Plain flop prefix to scan flop prefix, for each Vt flavour
set twins {}
foreach pair $::env(SCAN_TWINS) {
    lassign [split $pair :] plain scan
    dict set twins $plain $scan
}

# Until the chains are stitched, each SI shares its flop's D net, so a shift
# reloads the captured value; stitching later rewires SI alone.
set swapped 0
set plain_left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> kind flavour]} continue
    if {![dict exists $twins $kind]} {
        if {[string match DFF* $kind]} { lappend plain_left [$inst getName] }
        continue
    }
    set twin [$db findMaster [dict get $twins $kind]$flavour]
    if {$twin eq "NULL"} { error "no scan twin [dict get $twins $kind]$flavour" }
    # The twin has two pins more, so the flop is made anew under its own name
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets D]
    incr swapped
}
if {[llength $plain_left]} {
    error "[llength $plain_left] flip-flops have no scan twin, such as [lindex $plain_left 0]"
}
puts "scan_swap: $swapped flip-flops take their scan twins"

set out [open $report_dir/scan_swap.txt w]
puts $out "scan flops $swapped"
close $out

global_connect
check_supplies
save_stage 5_scan
