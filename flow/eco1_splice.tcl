# ------------------------------------------------------------------------------
# eco1_splice.tcl
# Touched nets spliced into the released database
# ------------------------------------------------------------------------------

source flow/common.tcl

read_db $::env(ECO1_BASE_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Names in DEF escape the brackets of bus bits; the database may hold either
proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {\\[ [ \\] ]} $name]] }
    if {$inst eq "NULL"} { error "splice: no instance $name" }
    return $inst
}

# One wiring statement of DEF: a layer, then points, vias and patches
proc encode_statement {encoder words} {
    set words [lassign $words layer_name]
    set layer [$::tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "splice: no layer $layer_name" }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    while {[llength $words]} {
        set words [lassign $words word]
        if {$word eq "("} {
            set close [lsearch -exact $words ")"]
            lassign [lrange $words 0 [expr {$close - 1}]] next_x next_y extension
            set words [lrange $words [expr {$close + 1}] end]
            if {$next_x ne "*"} { set x $next_x }
            if {$next_y ne "*"} { set y $next_y }
            if {$extension eq ""} { $encoder addPoint $x $y } else { $encoder addPoint $x $y $extension }
        } elseif {$word eq "RECT"} {
            set words [lassign $words open x0 y0 x1 y1 close]
            $encoder addRect $x0 $y0 $x1 $y1
        } else {
            set via [$::tech findVia $word]
            if {$via ne "NULL"} {
                $encoder addTechVia $via
            } else {
                set via [$::block findVia $word]
                if {$via eq "NULL"} { error "splice: no via $word" }
                $encoder addVia $via
            }
        }
    }
}

# ==============================================================================
# Pins and wiring of each touched net
# ==============================================================================

# The stitch stage held every spare gate; only those that the ECO uses are
# freed
set in [open $report_dir/spares_used.txt]
foreach name [split [read $in] "\n"] {
    if {$name eq "" || [string match #* $name]} continue
    set inst [find_instance $name]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        puts "eco1 splice: dont_touch cleared on $name"
    }
}
close $in

set in [open $flow_dir/eco1_touched.def]
set text [regsub -all -line {^#.*$} [read $in] ""]
close $in

set count 0
foreach entry [split $text ";"] {
    set words [regexp -all -inline {\S+} $entry]
    if {![llength $words]} continue
    set words [lassign $words dash name]
    if {$dash ne "-"} { error "splice: unread entry [string range $entry 0 80]" }

    # Pins, up to the first attribute
    set pins {}
    while {[lindex $words 0] eq "("} {
        set words [lassign $words open inst_name pin_name close]
        lappend pins [[find_instance $inst_name] findITerm $pin_name]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    foreach iterm [$net getITerms] {
        if {$iterm ni $pins} { $iterm disconnect }
    }
    foreach iterm $pins {
        if {[$iterm getNet] ne $net} {
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $net
        }
    }

    # Wiring, statement by statement
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set routed [lsearch -exact $words ROUTED]
    if {$routed >= 0} {
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        set statement {}
        foreach word [lrange $words [expr {$routed + 1}] end] {
            if {$word eq "NEW"} {
                encode_statement $encoder $statement
                set statement {}
            } else {
                lappend statement $word
            }
        }
        encode_statement $encoder $statement
        $encoder end
    }
    incr count
}
puts "eco1 splice: $count nets spliced into the released database"

# Saved under the name of the release 1.1 stage that the final stage reads
save_stage 12_eco
