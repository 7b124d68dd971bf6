# ------------------------------------------------------------------------------
# synth.tcl
# gatesyn script: RTL to a scan-ready netlist at SS
# ------------------------------------------------------------------------------
#
# gatesyn tools/synth.tcl NETLIST WORK_DIR SDC TOP RTL_FILES..
# The libraries come from SYNTH_LIBS (standard cells first, macros last) and
# SYNTH_LEFS; both are set by tools/tools.mk from the flow's settings.

lassign $argv netlist out_dir sdc_file top
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir $out_dir/reports

set_thread_count $::env(SYNTH_THREADS)

# ==============================================================================
# Libraries
# ==============================================================================

# The first library sets the units: the SS standard cells (ps, fF), then the
# SRAM macros, which are in ns and have a typical view only.
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }

# Vt policy: logic is built from LVT and RVT only. SLVT is left to the clock
# tree, which keeps it far below the specification's 25% of cells.
# DONT_USE (flow settings) also bars the platform's smallest drives, flip-flops
# with no scan twin, latches, and the scan flops and clock gates themselves,
# which come in only as the scan swap and the RTL place them.
set_dont_use $::env(DONT_USE)
foreach flavour {SL} {
    if {[lsearch -glob $::env(DONT_USE) *_ASAP7_75t_$flavour] < 0} { error "the Vt policy needs $flavour barred" }
}

# ==============================================================================
# Design
# ==============================================================================

read_rtl -top $top {*}$rtl_files

# Registers stay as written, so that equivalence pairs them and the reset
# check of sign-off can follow every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates are instantiated in the RTL; keep every one, also those whose
# enable synthesis could prove constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {![llength $gates]} { error "the RTL instantiates no clock gate" }
set_dont_touch $gates

# ==============================================================================
# Build
# ==============================================================================

synthesize -effort high -stages $out_dir/stages

report_results              > $out_dir/reports/synth_results.txt
report_cell_usage -flat     > $out_dir/reports/synth_cells.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
report_checks -path_count 20 > $out_dir/reports/synth_paths.txt
report_self_check           > $out_dir/reports/synth_self_check.txt

write_netlist -flat $netlist
write_register_record -flat $out_dir/reports/synth_registers.tsv
