# ------------------------------------------------------------------------------
# cts.tcl
# Clock tree, SRAM clock buffers, repair at SS and FF
# ------------------------------------------------------------------------------

source flow/common.tcl

read_kit_corners
load_stage 7_stitch
read_constraints $::env(FUNC_SDC)
source $::env(SET_RC)
set_route_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# SRAM clock buffers
# ==============================================================================

# Left on the clock net, the SRAMs get a tree of their own from the tree
# builder and are clocked far ahead of the registers. Each SRAM clock pin is
# moved behind a buffer of its own at the pin, which the builder balances as
# a sink of the register tree, so that skew holds over SRAMs and registers
# alike. A macro whose clock pin has a gate of its own (release 1.5) keeps
# it: the gate stands at the pin and takes the buffer's place.
set macro_buffer [$db findMaster $::env(CTS_MACRO_BUFFER)]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[macro_clock_gate $inst] ne ""} continue
    set clock_pin [$inst findITerm clk]
    set clock [$clock_pin getNet]
    set name [string map {. _ \\[ "" \\] ""} [$inst getName]]
    set buffer [odb::dbInst_create $block $macro_buffer "clock_buffer_$name"]
    set net [odb::dbNet_create $block "clock_$name"]
    $clock_pin disconnect
    [$buffer findITerm A] connect $clock
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    lassign [pin_centre $clock_pin] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# ==============================================================================
# Tree
# ==============================================================================

# No non-default rule on the tree's nets: the rule would name M1 to M7 only,
# and a reader of the stock nine-layer technology refuses the DEF for it.
clock_tree_synthesis \
    -buf_list  $::env(CTS_BUFFERS) \
    -root_buf  $::env(CTS_ROOT_BUFFER) \
    -max_skew  $::env(CTS_MAX_SKEW) \
    -max_slew  $::env(CTS_MAX_SLEW) \
    -apply_ndr none

# The test clock takes a root buffer at its pin like the one that the tree
# builder puts on clk, so that shift mode sees the same insertion delay
set test_pin [$block findBTerm $::env(CTS_TEST_CLOCK)]
if {$test_pin eq "NULL"} { error "no test clock port $::env(CTS_TEST_CLOCK)" }
set test_clock [$test_pin getNet]
set buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_ROOT_BUFFER)] "clock_buffer_$::env(CTS_TEST_CLOCK)"]
set net [odb::dbNet_create $block "clock_$::env(CTS_TEST_CLOCK)"]
$net setSigType CLOCK
foreach iterm [$test_clock getITerms] {
    $iterm disconnect
    $iterm connect $net
}
[$buffer findITerm A] connect $test_clock
[$buffer findITerm Y] connect $net
set box [$test_pin getBBox]
$buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
$buffer setPlacementStatus PLACED
$buffer setDoNotTouch 1
$test_clock setDoNotTouch 1

global_connect
detailed_placement
check_placement

# ==============================================================================
# Constraints on the built tree
# ==============================================================================

# Port delays now count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_tree cts_tree

# ==============================================================================
# Repair at SS and FF
# ==============================================================================

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)
remove_idle_buffers
detailed_placement
check_placement

# ==============================================================================
# Checks and results
# ==============================================================================

estimate_parasitics -placement
check_macros
check_supplies
check_constrained $report_dir/cts_constraints.txt
check_vt_share $report_dir/cts_cells.txt
check_scan_chains $report_dir/scan_chains.tsv
check_loaded_buffers
report_clock_tree cts
report_timing_summary cts
report_corner_slacks cts

save_stage 8_cts
