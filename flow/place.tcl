# ------------------------------------------------------------------------------
# place.tcl
# Timing-driven global placement and repair at SS
# ------------------------------------------------------------------------------

source flow/common.tcl

read_kit_libraries
load_stage 5_scan

read_constraints $::env(FUNC_SDC)
check_constrained $report_dir/place_constraints.txt

source $::env(SET_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)

# ==============================================================================
# Global placement
# ==============================================================================

# Guided cells stay inside their region: the logic that serves one column's
# macros alone is placed in the channel that their pins face
if {$::env(PLACE_GUIDES) ne ""} {
    set block [ord::get_db_block]
    set guides [open $report_dir/place_guides.txt]
    foreach line [split [string trim [read $guides]] "\n"] {
        lassign $line kind name a b c d
        if {$kind eq "#"} {
            continue
        } elseif {$kind eq "region"} {
            set region [odb::dbRegion_create $block $name]
            odb::dbBox_create $region [ord::microns_to_dbu $a] [ord::microns_to_dbu $b] \
                                      [ord::microns_to_dbu $c] [ord::microns_to_dbu $d]
            $region setRegionType INCLUSIVE
            set group($name) [odb::dbGroup_create $region $name]
        } else {
            $group($name) addInst [$block findInst $a]
        }
    }
    close $guides
}

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# ==============================================================================
# Repair
# ==============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# Legalizing the repaired clusters moves some cells by up to 20 um, so the
# paths they lie on are repaired once more on the legal places
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# ==============================================================================
# Checks and results
# ==============================================================================

estimate_parasitics -placement
check_macros
check_supplies
check_constrained $report_dir/place_constraints.txt
check_vt_share $report_dir/place_cells.txt
report_timing_summary place

save_stage 6_place
write_verilog $flow_dir/6_place.v
