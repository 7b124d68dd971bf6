# ------------------------------------------------------------------------------
# func.sdc
# Functional mode of the 1 GHz speed grade
# ------------------------------------------------------------------------------

# Times in ps, capacitance in fF, as the ASAP7 libraries give them
set_units -time ps -capacitance fF

# ==============================================================================
# Clock clk
# ==============================================================================

set clk_period 1000.0

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 37.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# ==============================================================================
# Mode
# ==============================================================================

# Functional mode: the clock mux passes clk, and every scan flop loads D
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: the scan enable is held off, which also frees the SRAM enables
set_case_analysis 0 [get_ports scan_en]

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
set outside [at_mean_arrival clk]

# Update stream, west edge, behind the abutting feed decoder
set update_ports [get_ports {upd_valid upd_data[*]}]
set_input_delay {*}$outside -max 450.0 $update_ports
set_input_delay {*}$outside -min 0.0   $update_ports

# Top-of-book record, east edge, to the decision-tree engine
set record_ports [get_ports {tob_valid tob_data[*]}]
set_output_delay {*}$outside -max 500.0 $record_ports
set_output_delay {*}$outside -min 0.0   $record_ports

# Reset and test pins, south edge. scan_clk is no clock in this mode and reaches
# only the clock mux, which case analysis shuts, so it takes the common budget.
set south_inputs [get_ports {rst_n scan_clk scan_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.45 * $clk_period}] $south_inputs
set_input_delay {*}$outside -min 0.0                         $south_inputs

set south_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] $south_outputs
set_output_delay {*}$outside -min 0.0                         $south_outputs
