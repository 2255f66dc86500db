# synthesis
set top ray_engine
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist}
set synth_blackboxes {}
set blocks {}
set abc_period_ps 8547

# wire models, in kohm and pF per um
set wire_rc {
  set_layer_rc {-layer Metal2 -resistance 6.162e-04 -capacitance 1.102e-04}
  set_layer_rc {-layer Metal3 -resistance 2.661e-04 -capacitance 1.508e-04}
  set_layer_rc {-layer Metal4 -resistance 3.107e-04 -capacitance 2.003e-04}
  set_layer_rc {-layer Metal5 -resistance 2.829e-04 -capacitance 2.062e-04}
  set_layer_rc {-via Via1 -resistance 1.572e-02}
  set_layer_rc {-via Via2 -resistance 1.572e-02}
  set_layer_rc {-via Via3 -resistance 1.572e-02}
  set_layer_rc {-via Via4 -resistance 1.572e-02}
  set_wire_rc {-signal -resistance 2.176e-03 -capacitance 1.906e-04}
  set_wire_rc {-clock -resistance 1.671e-03 -capacitance 1.834e-04}
}

# floorplan
# The outline was sized for 52% starting utilization at an aspect of
# 1300:1080 and is fixed since RTL freeze (RTL freeze in the specification).
# The floorplan prints the utilization that the fixed outline gives.
set target_utilization 0.52
set die_aspect [expr {1300.0 / 1080.0}]
set die_outline {1472.0 1281.42}
set core_margin 5.0
set macro_halo 10.0
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
# The banks' wells reach their edges, so banks 1 and 2 stand at least the
# PWell width between NWells of different nets apart (NW.b1). Snapped to
# rows alone they had stood 1.44 um apart.
set bank_gap 1.8
set min_routing_layer Metal2
set max_routing_layer Metal5
set pin_layer Metal4
set pin_groups {
  fill  {fill_valid fill_header fill_data[*] fill_abort fill_accept fill_credit fill_miss_*}
  rays  {ray_*}
  clock {clk_core rst_core_n}
  hits  {hit_*}
  scan  {scan_*}
}

# power grid
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 37.8
set strap_origin 0.0

# scan
set scan_chains {
  0 clk_core
  1 clk_core
  2 clk_core
  3 clk_core
}

# placement
set place_density 0.60
set place_timing_driven 1
set place_routability_driven 0
set setup_repair_passes 10
set place_repair_legalized 1
