# ------------------------------------------------------------------------------
# picture.tcl
# Pictures of a stage's layout and of its grid
# ------------------------------------------------------------------------------

set flow_dir [file normalize $::env(FLOW_DIR)]
set stage $::env(PICTURE_STAGE)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $flow_dir/$stage.def

# save_image takes display options one pair at a time
proc picture {file shown {grid 0} {resolution 0.2}} {
    set options {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        lappend options -display_option [list Layers/$layer [expr {$layer in $shown}]]
    }
    foreach net {Power Ground} { lappend options -display_option [list Nets/$net $grid] }
    save_image -resolution $resolution {*}$options $file
    if {![file exists $file]} { error "no picture $file was written" }
}

# Placed cells, macros and pins, with the M5 to M7 grid apart; a routed
# layout with its signal wires
if {$stage eq "6_place"} {
    picture $flow_dir/reports/place.png {M4 M5}
    picture $flow_dir/reports/grid.png {M5 M6 M7} 1
} else {
    picture $flow_dir/reports/$stage.png {M2 M3 M4 M5 M6 M7}
    picture $flow_dir/reports/${stage}_small.png {M4} 0 0.45
}
