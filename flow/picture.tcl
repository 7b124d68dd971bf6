# ------------------------------------------------------------------------------
# picture.tcl
# Pictures of the placed design and of its grid
# ------------------------------------------------------------------------------

set flow_dir [file normalize $::env(FLOW_DIR)]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $flow_dir/6_place.def

# save_image takes display options one pair at a time
proc picture {file shown {grid 0}} {
    set options {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        lappend options -display_option [list Layers/$layer [expr {$layer in $shown}]]
    }
    foreach net {Power Ground} { lappend options -display_option [list Nets/$net $grid] }
    save_image -resolution 0.2 {*}$options $file
    if {![file exists $file]} { error "no picture $file was written" }
}

# Cells, macros and pins; then the M5 to M7 grid over them
picture $flow_dir/reports/place.png {M4 M5}
picture $flow_dir/reports/grid.png {M5 M6 M7} 1
