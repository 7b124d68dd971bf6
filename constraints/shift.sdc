# ------------------------------------------------------------------------------
# shift.sdc
# Scan shift mode, test clock at 100 MHz
# ------------------------------------------------------------------------------

# Times in ps, capacitance in fF, as the ASAP7 libraries give them
set_units -time ps -capacitance fF

# ==============================================================================
# Clock scan_clk
# ==============================================================================

set scan_period 10000.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 37.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0  [get_clocks scan_clk]

# ==============================================================================
# Mode
# ==============================================================================

# Shift mode: the clock mux passes scan_clk to every register
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop loads SI, the clock gates are open and the SRAMs disabled
set_case_analysis 1 [get_ports scan_en]

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so at every corner their delays take
# 10% each way and their setup and hold times 10% more
set srams [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams
set_timing_derate -early 1.10 -cell_check $srams
set_timing_derate -late  1.10 -cell_check $srams

# ==============================================================================
# Ports
# ==============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Every port is timed to scan_clk in this mode. clk is no clock here and reaches
# only the clock mux, which case analysis shuts, so it takes the common budget.
set inputs [get_ports {clk rst_n upd_valid upd_data[*] scan_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.45 * $scan_period}] $inputs
set_input_delay {*}$outside -min 0.0                          $inputs

set outputs [get_ports {tob_valid tob_data[*] scan_out[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $scan_period}] $outputs
set_output_delay {*}$outside -min 0.0                          $outputs
