# ------------------------------------------------------------------------------
# picture.tcl
# Pictures of a stage's layout and of its grid
# ------------------------------------------------------------------------------

set flow_dir [file normalize $::env(FLOW_DIR)]
set stage $::env(PICTURE_STAGE)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $flow_dir/$stage.def

# save_image takes display options one pair at a time. Hidden groups go ahead
# of the supply nets, so that Nets/* can clear every net but the grid.
proc picture {file shown {grid 0} {resolution 0.2} {hidden {}}} {
    set options {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        lappend options -display_option [list Layers/$layer [expr {$layer in $shown}]]
    }
    foreach control $hidden { lappend options -display_option [list $control 0] }
    foreach net {Power Ground} { lappend options -display_option [list Nets/$net $grid] }
    file delete -force $file
    save_image -resolution $resolution {*}$options $file
    if {![file exists $file]} { error "no picture $file was written" }
}

# Placed cells, macros and pins, with the M5 to M7 grid apart; a routed
# layout with its signal wires, its spare clusters, and its grid with the feed
# points
if {$stage eq "6_place"} {
    picture $flow_dir/reports/place.png {M4 M5}
    picture $flow_dir/reports/grid.png {M5 M6 M7} 1
} else {
    # Feed points by net
    set sources $::env(POWER_SOURCES)
    if {![file readable $sources]} { error "no feed points file $sources" }
    set feeds [dict create VDD {} VSS {}]
    set handle [open $sources]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(VDD|VSS) = \[} $line -> net]} { continue }
        if {[regexp {\["M\d", *([-0-9.]+), *([-0-9.]+)\]} $line -> x y]} { dict lappend feeds $net [list $x $y] }
    }
    close $handle
    dict for {net points} $feeds {
        if {![llength $points]} { error "$sources holds no $net feed points" }
    }

    picture $flow_dir/reports/$stage.png {M2 M3 M4 M5 M6 M7}
    picture $flow_dir/reports/${stage}_small.png {M4} 0 0.45

    # Grid, macros and feed points
    # Labels and highlights exist only in the GUI, so this picture is drawn in
    # a hidden window, and last, because the window keeps its display state.
    # A failure removes the main picture, so that make runs the step again.
    set block [ord::get_db_block]
    set legend_y [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] + 4.5}]
    set marks {VDD "\u25cf" white 25 VSS "\u25a0" yellow 70}
    set failed [catch {
        gui::show {
            # Spare clusters over the placed cells
            set spares 0
            foreach inst [$block getInsts] {
                if {[string match spare_* [$inst getName]]} {
                    gui::highlight_inst [$inst getName] 3
                    incr spares
                }
            }
            if {!$spares} { error "no spare cells to draw" }
            add_label -position [list 25 $legend_y] -color magenta -size 14 "\u25a0 spare cells ($spares)"
            picture $flow_dir/reports/${stage}_spares.png {M4} 0 0.4 {Nets/* Instances/Physical/* Misc/Instances/Names}
            gui::clear_highlights -1
            gui::clear_labels

            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock]} { gui::highlight_inst [$inst getName] 0 }
            }
            foreach {net glyph colour legend_x} $marks {
                foreach point [dict get $feeds $net] { add_label -position $point -color $colour -size 18 $glyph }
                add_label -position [list $legend_x $legend_y] -color $colour -size 14 "$glyph $net feed point"
            }
            add_label -position [list 115 $legend_y] -color green -size 14 "SRAM macros"
            picture $flow_dir/reports/${stage}_grid.png {M5 M6 M7} 1 0.2 \
                {Nets/* Instances/StdCells/* Instances/Physical/* Misc/Instances/Names {Shape Types/Pins}}
        } false
    } message]
    if {$failed || ![file exists $flow_dir/reports/${stage}_grid.png] || ![file exists $flow_dir/reports/${stage}_spares.png]} {
        file delete $flow_dir/reports/$stage.png
        error "no grid picture was written: $message"
    }
}
