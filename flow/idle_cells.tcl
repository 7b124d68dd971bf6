# ------------------------------------------------------------------------------
# idle_cells.tcl
# Buffers and inverters that stitching left without a load
# ------------------------------------------------------------------------------

source flow/common.tcl

read_kit_lefs
read_kit_libraries
load_stage 7_stitch

# Scan swap gives SI the net of D. Where placement repair has since moved D to
# a buffer of its own, stitching takes the last load off the old net, and the
# inverter or buffer that drove it is left idle. Each is removed, and then its
# own driver if that one drives nothing else.
set block [ord::get_db_block]
set removed {}
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} continue
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && ![llength [$output getITerms]]} { odb::dbNet_destroy $output }
        set found 1
    }
}

set out [open $report_dir/idle_cells.txt w]
puts $out "removed        [llength $removed]"
foreach name $removed { puts $out "  $name" }
close $out
puts "idle cells: [llength $removed] removed"

check_loaded_buffers
check_scan_chains $report_dir/scan_chains.tsv
save_stage 7_stitch
write_verilog $flow_dir/7_stitch.v
