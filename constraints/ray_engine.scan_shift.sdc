set shift_period 40.0

# clk_core
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# the tester holds both high while the chains shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set port_delay [expr {0.25 * $shift_period}]

# every port
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core_clock -max $port_delay $inputs
set_input_delay {*}$core_clock -min 0.0 $inputs
set_output_delay {*}$core_clock -max $port_delay [all_outputs]
set_output_delay {*}$core_clock -min 0.0 [all_outputs]
