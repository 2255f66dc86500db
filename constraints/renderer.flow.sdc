source constraints/renderer.func.sdc

# scan_en and scan_mode are left free during implementation so that the
# shift paths are repaired together with the functional ones
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# both pins are static in each mode, where sign-off holds them by case
# analysis, and the tester changes them only at the shift rate, so paths
# from them are held to the 40 ns shift period and have no hold check
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {scan_en scan_mode}]
set_false_path -hold -from [get_ports {scan_en scan_mode}]

# the library allows 2.5 ns of slew, which lets long strip wires hang on
# small drivers and costs more delay than buffering them, so repair works
# to a tighter limit than sign-off
set_max_transition 1.0 [current_design]

# hold margin of the flow
# clk_core hold is repaired against sign-off's uncertainty. Run t13 missed
# hold by up to 0.134 ns at the slow corner on pixel packer scan paths,
# where the routed skew between gated subtrees came out worse than its
# estimate. Held with 0.15 ns more on every clk_core register, the margin
# took hold repair from 2,184 delay cells (t13) to 10,078 (t16), which
# overflowed the global route, and on the pixel packer's registers alone
# it still cost 2,097 cells there (run t18f). The routed misses are left to
# repair after routing.

# staging buffer hold
# The write ports are held by delay cells from the hold repair (Staging
# buffer hold in the implementation document). In run t13 the routed write
# inputs missed hold by up to 0.108 ns against the 0.05 ns that the repair
# had kept, so their clock pins carry 0.25 ns more uncertainty than
# sign-off.
set_clock_uncertainty -hold 0.3 [get_pins u_staging.g_ram*.u_ram.u_macro/A_CLK]

# scan chain heads
# Flat timing takes the clock's mean arrival over the partitions' registers
# as well, which at the slow corner was 0.97 ns ahead of the top's own mean
# in run t13. The heads of the top's clk_core chains are therefore repaired
# for hold against a scan input 1.2 ns earlier than the sign-off budget, so
# that they hold under either reference.
set_input_delay {*}$core_clock -min -1.2 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
