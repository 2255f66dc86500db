set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir build/kit/sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_gds $platform/gds/sg13g2_stdcell.gds
set kit_rc_script $platform/setRC.tcl

# wire models
# The kit's figures are read first, and each level's wire_rc then replaces
# them for Metal2 to Metal5, their vias and the placement wires. The level's
# figures are nominal and were fitted to the extraction of its routed
# release 1.0 database (run e1). A layer's figures are per um of global-route
# length, so they take in detours and pin access, and the via resistance
# comes from the same fit. The kit gives a via 2 ohm where the extraction
# takes 20, and makes up for it with up to 2.5 ohm per um of Metal2 where the
# extraction shows 0.45. The wire figures are per um of the placement
# estimate's Steiner length.
set rc_script flow/settings/wire_rc.tcl

# the SRAMs were characterized at -55 C where the cells use -40 C
set corner_names {slow typ fast}
# capacitance of each corner against the kit's nominal extraction rules
set rc_capacitance_factor {slow 1.12 typ 1.0 fast 0.88}
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set macro_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc cell_lib {corner} {
  return $::platform/lib/sg13g2_stdcell_$::cell_corner($corner).lib
}

proc macro_lib {macro corner} {
  return $::kit_dir/lib/${macro}_$::macro_corner($corner).lib
}

proc macro_lef {macro} {
  return $::kit_dir/lef/$macro.lef
}

set slow_cell_lib [cell_lib slow]

# synthesis
set project_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set abc_driver_cell sg13g2_buf_4
set abc_load_ff 6.0

# floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
set tie_separation 10.0

# scan
array set scan_master {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set clock_gate_master sg13g2_slgcp_1

# power grid
# both levels share the strap pitch so that the partitions' straps line up
# with the top's
set rail_width 0.44
set supply_strap_layer TopMetal1
set supply_strap_width 2.2
set supply_strap_pitch 75.6
set supply_strap_offset 13.6
set partition_channel 40.0
set sync_first_stage *.stage1_reg
