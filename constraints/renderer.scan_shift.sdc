set shift_period 40.0

# clk_core
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_mem
create_clock -name clk_mem -period $shift_period [get_ports clk_mem]
set_clock_uncertainty -setup 1.2 [get_clocks clk_mem]
set_clock_uncertainty -hold 0.05 [get_clocks clk_mem]

# crossings
# the tester may drive the two clock pins apart. No chain crosses, so the
# functional crossings are held to one shift period and have no hold check.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_mem] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_core]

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
set mem_clock [at_mean_arrival clk_mem]
set port_delay [expr {0.25 * $shift_period}]

# resets
# scan_mode hands both reset pins straight to the flops, and the tester
# changes them only while the clocks are stopped, so they are bounded like
# the crossings.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {rst_core_n rst_mem_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_mem_n}]

# clk_mem ports
set mem_inputs [get_ports {fill_valid fill_data[*] fill_miss_ready scan_in[7]}]
set mem_outputs [get_ports {fill_ready fill_miss_valid fill_miss_data[*] scan_out[7]}]
set_input_delay {*}$mem_clock -max $port_delay $mem_inputs
set_input_delay {*}$mem_clock -min 0.0 $mem_inputs
set_output_delay {*}$mem_clock -max $port_delay $mem_outputs
set_output_delay {*}$mem_clock -min 0.0 $mem_outputs

# clk_core ports
set core_inputs [get_ports {cmd_valid cmd_data[*] pix_ready scan_en scan_mode}]
set core_inputs [concat $core_inputs [lmap port [get_ports {scan_in[*]}] {expr {[get_full_name $port] eq "scan_in\[7\]" ? [continue] : $port}}]]
set core_outputs [get_ports {cmd_ready pix_valid pix_data[*]}]
set core_outputs [concat $core_outputs [lmap port [get_ports {scan_out[*]}] {expr {[get_full_name $port] eq "scan_out\[7\]" ? [continue] : $port}}]]
set_input_delay {*}$core_clock -max $port_delay $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $port_delay $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
