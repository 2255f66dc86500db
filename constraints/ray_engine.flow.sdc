source constraints/ray_engine.func.sdc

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

# bank clock advance
# The clock tree stage clocks the banks early by the advance that the
# backend settings give (early_clock_pins). Until the tree exists, the bank
# clock pins carry that advance as an ideal latency, so that global
# placement and placement repair time the S0 paths against the time they
# will have. A pin latency replaces the propagated arrival once clocks are
# propagated, so it is removed again when the constraints are read on a
# built tree. The stages before global placement load no backend settings
# and time nothing at the banks.
if {[info exists ::early_clock_pins]} {
  foreach {bank_clock_master bank_clock_pin bank_clock_advance} $::early_clock_pins {
    set bank_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $bank_clock_master"] \
      -filter "name == $bank_clock_pin"]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      unset_clock_latency $bank_clock_pins
    } else {
      set_clock_latency [expr {-$bank_clock_advance}] $bank_clock_pins
    }
  }
}
