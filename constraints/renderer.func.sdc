set core_period 8.547
set mem_period 10.0

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.257 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_mem
create_clock -name clk_mem -period $mem_period [get_ports clk_mem]
set_clock_uncertainty -setup 0.3 [get_clocks clk_mem]
set_clock_uncertainty -hold 0.05 [get_clocks clk_mem]

# crossings
# the clocks are asynchronous. Every crossing passes Gray pointers or a
# synchronized flag, so each path is held to one period of its launching
# clock and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_max_delay -ignore_clock_latency $mem_period -from [get_clocks clk_mem] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_en and scan_mode are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set mem_clock [at_mean_arrival clk_mem]

# commands
set_input_delay {*}$core_clock -max 3.8 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core_clock -max 3.8 [get_ports cmd_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports cmd_ready]

# fill and miss reports
set fill_inputs [get_ports {fill_valid fill_data[*] fill_miss_ready}]
set fill_outputs [get_ports {fill_ready fill_miss_valid fill_miss_data[*]}]
set_input_delay {*}$mem_clock -max 5.0 $fill_inputs
set_input_delay {*}$mem_clock -min 0.0 $fill_inputs
set_output_delay {*}$mem_clock -max 4.5 $fill_outputs
set_output_delay {*}$mem_clock -min 0.0 $fill_outputs

# pixels
set_input_delay {*}$core_clock -max 3.4 [get_ports pix_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports pix_ready]
set_output_delay {*}$core_clock -max 3.4 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {pix_valid pix_data[*]}]

# resets
# both resets are asserted asynchronously and released through a
# synchronizer, so the pin is held to one period of its clock and has no
# hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $mem_period -from [get_ports rst_mem_n]
set_false_path -hold -from [get_ports {rst_core_n rst_mem_n}]

# scan
# chain 7 shifts on clk_mem, every other chain on clk_core.
set scan_delay [expr {0.25 * $core_period}]
set mem_scan_delay [expr {0.25 * $mem_period}]
set core_scan_inputs [lmap port [get_ports {scan_en scan_mode scan_in[*]}] {expr {[get_full_name $port] eq "scan_in\[7\]" ? [continue] : $port}}]
set core_scan_outputs [lmap port [get_ports {scan_out[*]}] {expr {[get_full_name $port] eq "scan_out\[7\]" ? [continue] : $port}}]
set_input_delay {*}$core_clock -max $scan_delay $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_delay $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$mem_clock -max $mem_scan_delay [get_ports {scan_in[7]}]
set_input_delay {*}$mem_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$mem_clock -max $mem_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$mem_clock -min 0.0 [get_ports {scan_out[7]}]
