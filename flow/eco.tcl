# ------------------------------------------------------------------------------
# eco.tcl
# Routed-layout ECO for the last timing and limit misses
# ------------------------------------------------------------------------------

source flow/common.tcl

read_kit_corners
load_stage 11_fill
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
source $::env(SET_RC)
set_route_layers
foreach corner {ss ff} { read_spef -corner $corner $flow_dir/11_fill.spef }

# ==============================================================================
# Misses on the extracted layout
# ==============================================================================

report_corner_slacks eco_before
set misses [count_misses eco_before]

# scan_en is a constant to the timer in both modes, so the slew in its tree,
# which sign-off judges, is counted with its case analysis lifted. Where the
# settings name a larger buffer, a miss there is also repaired below.
proc scan_en_slew_misses {stage} {
    unset_case_analysis [get_ports scan_en]
    set count [sta::max_slew_violation_count]
    set_case_analysis 0 [get_ports scan_en]
    puts "$stage: $count slew misses with scan_en free"
    return $count
}

if {$::env(ECO_SCAN_EN_BUFFER) ne ""} {
    incr misses [scan_en_slew_misses eco_before]
}

# ==============================================================================
# Repair and incremental route
# ==============================================================================

if {$misses} {
    remove_fillers
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental

    # Repair leaves the scan_en tree alone. Its buffers that drive other
    # buffers of the tree carry its longest nets, and get the larger buffer.
    if {$::env(ECO_SCAN_EN_BUFFER) ne ""} {
        set larger [[ord::get_db] findMaster $::env(ECO_SCAN_EN_BUFFER)]
        set resized 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match scan_en_buffer_* [$inst getName]]} continue
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal] && [string match scan_en_buffer_* [[$iterm getInst] getName]]} {
                    $inst setDoNotTouch 0
                    $inst swapMaster $larger
                    $inst setDoNotTouch 1
                    incr resized
                    break
                }
            }
        }
        puts "eco: $resized buffers of the scan_en tree sized to $::env(ECO_SCAN_EN_BUFFER)"
    }

    repair_design
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold  -hold_margin  $::env(ECO_HOLD_MARGIN)

    # Cells that the repair left as they were are held in place, so that only
    # new and resized cells move and the rest keep their wires
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement
    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt -allow_congestion
    check_overflow eco $report_dir/eco_congestion.rpt

    detailed_route \
        -output_drc           $report_dir/eco_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
        -verbose              1
    check_route_violations eco $report_dir/eco_drc.rpt

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    check_rows_filled
}

if {$::env(ECO_SCAN_EN_BUFFER) ne ""} {
    estimate_parasitics -global_routing
    scan_en_slew_misses eco_after
}
check_supplies
check_scan_chains $report_dir/scan_chains.tsv

save_stage 12_eco
