# ------------------------------------------------------------------------------
# drop.tcl
# Static IR drop estimate of the placed design at TT
# ------------------------------------------------------------------------------

source flow/common.tcl

read_kit_libraries TT
load_stage 6_place
read_constraints $::env(FUNC_SDC)
source $::env(SET_RC)
estimate_parasitics -placement

# SRAM power at full rate, which their views do not give
set macro_power {}
foreach pair $::env(PG_MACRO_POWER) {
    lassign [split $pair :] master watts
    dict set macro_power $master $watts
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {![dict exists $macro_power $master]} { error "no power given for macro $master" }
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
}

# Until the tree is built, one cell drives every clock pin of its branch, and its
# switching power would sit in one spot at the clock pin. Those drivers are left
# out here; the tree spreads that power over its buffers.
set clock_drivers {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {CLK clk} || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            if {[dict exists $clock_drivers [$source getName]]} continue
            # A power of 0 counts as unset, so the smallest positive value stands for none
            set_pdnsim_inst_power -inst [$source getName] -power 1e-12
            dict set clock_drivers [$source getName] 1
        }
    }
}
puts "drop: [dict size $clock_drivers] clock drivers left out"

# One update in four cycles: every net is taken to toggle a quarter of the cycles, which
# is pessimistic for the logic
set_power_activity -global -activity 0.25
report_power > $report_dir/drop_power.txt

set limit [expr {$::env(PG_DROP_LIMIT) * $::env(PG_SUPPLY_VOLTS)}]
set out [open $report_dir/drop.txt w]
set worst 0.0
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::env(PG_SUPPLY_VOLTS) : 0.0}]
    with_output_to_variable text {
        analyze_power_grid -net $net -vsrc $flow_dir/power_sources_$net.csv \
            -voltage_file $report_dir/drop_$net.csv
    }
    puts $out $text
    if {![regexp {Worstcase IR drop:\s*([-0-9.eE]+)} $text -> drop]} { error "no drop reported for $net" }
    puts $out [format "%s worst drop %.1f mV of %.1f mV allowed" $net [expr {1000 * $drop}] [expr {1000 * $limit}]]
    set worst [expr {max($worst, $drop)}]
}
close $out
puts [format "drop: worst %.1f mV, limit %.1f mV" [expr {1000 * $worst}] [expr {1000 * $limit}]]
if {$worst > $limit} { error "static drop over the limit, see $report_dir/drop.txt" }
