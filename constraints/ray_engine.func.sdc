set core_period 8.547

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.257 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_en and scan_mode are held low by the top in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# fill
set fill_inputs [get_ports {fill_valid fill_header fill_data[*] fill_abort fill_miss_ready}]
set fill_outputs [get_ports {fill_accept fill_credit fill_miss_valid fill_miss_data[*]}]
set_input_delay {*}$core_clock -max 5.0 $fill_inputs
set_input_delay {*}$core_clock -min 0.0 $fill_inputs
set_output_delay {*}$core_clock -max 5.0 $fill_outputs
set_output_delay {*}$core_clock -min 0.0 $fill_outputs

# rays
set ray_inputs [get_ports {ray_valid ray_data[*]}]
set_input_delay {*}$core_clock -max 5.0 $ray_inputs
set_input_delay {*}$core_clock -min 0.0 $ray_inputs
set_output_delay {*}$core_clock -max 5.0 [get_ports ray_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports ray_ready]

# hits
set hit_outputs [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$core_clock -max 5.0 [get_ports hit_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports hit_ready]
set_output_delay {*}$core_clock -max 5.0 $hit_outputs
set_output_delay {*}$core_clock -min 0.0 $hit_outputs

# reset
# rst_core_n is asserted asynchronously and released through the partition's
# own synchronizer, so as at the top the pin is held to one period and has no
# hold check. The period also covers the scan_mode bypass to every flop.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# scan
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_delay [expr {0.25 * $core_period}]
set_input_delay {*}$core_clock -max $scan_delay $scan_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_inputs
set_output_delay {*}$core_clock -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
