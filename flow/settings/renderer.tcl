# synthesis
set top renderer
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
set synth_blackboxes {ray_engine}
set blocks {ray_engine}
set abc_period_ps 8547

# wire models, in kohm and pF per um
# The strip's Metal3 and Metal5 buses run side by side over long lengths, so
# they show more capacitance per um than in the partition.
set wire_rc {
  set_layer_rc {-layer Metal2 -resistance 4.783e-04 -capacitance 9.268e-05}
  set_layer_rc {-layer Metal3 -resistance 3.459e-04 -capacitance 1.955e-04}
  set_layer_rc {-layer Metal4 -resistance 3.158e-04 -capacitance 1.560e-04}
  set_layer_rc {-layer Metal5 -resistance 4.384e-04 -capacitance 2.309e-04}
  set_layer_rc {-via Via1 -resistance 1.624e-02}
  set_layer_rc {-via Via2 -resistance 1.624e-02}
  set_layer_rc {-via Via3 -resistance 1.624e-02}
  set_layer_rc {-via Via4 -resistance 1.624e-02}
  set_wire_rc {-signal -resistance 1.710e-03 -capacitance 2.040e-04}
  set_wire_rc {-clock -resistance 1.195e-03 -capacitance 1.726e-04}
}

# floorplan
# The strip carries every bus between the partitions along its length, so
# its rows are sized for the horizontal routing rather than the cells. At
# 52% (run t6) global routing needed 89% of the strip's horizontal tracks
# and overflowed around the centre. At 40% (run t7) the band below the east
# staging buffer still overflowed, and the router sent strip nets across
# the partition beneath it.
set strip_utilization 0.30
# the outline that the strip's sizing gave in run t8, fixed since RTL freeze
# (RTL freeze in the specification)
set die_outline {6028.0 1890.0}
set die_margin 10.0
set macro_halo 10.0
set staging_master RM_IHPSG13_2P_512x32_c2_bm_bist
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# scan
set scan_chains {
  0 clk_core
  1 clk_core
  2 clk_core
  3 clk_core
  4 clk_core
  5 clk_core
  6 clk_core
  7 clk_mem
}

# placement
# Timing-driven placement is left off because its trial buffering of every
# long strip net ran for over 15 minutes without finishing at this size.
set place_density 0.60
set place_timing_driven 0
# the placer spreads cells where its own routing estimate runs over
set place_routability_driven 1
set setup_repair_passes 10

# power grid
# the partitions' straps are counted from their own origin, and engine_0
# stands die_margin east of the die's.
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 37.8
set strap_origin $die_margin

# clock tree
# Below each trunk tap the stage plants a tree of equal depth with the
# clock gates copied to the leaves, as in the partition. The tree builder's
# gated trees under single gates came out up to 1.3 ns late and spread the
# registers over 1.153 ns, even after two rounds of gate balance (run t21).
# The strip is one region for the planned tree, and only the staging
# buffers are kept clear.
# Only the registers' and macros' clock pins are held to a slew limit, and
# the limit is sign-off's own 150 ps on the placement estimate, since in
# run t13 the estimate of long main tree nets was up to 2.5 times their
# routed slew.
set gated_tree_scope all
set clock_tree_regions strip
# each tree buffer's group is kept within the wire at which every clock
# wire of the top is buffered (clock_wire_length, below)
set planned_group_wire 400
set clock_slew_loads sinks
set cts_slew_limit 0.15

# clock trunk
# clk_core runs from the port to a trunk at mid-height of the band below
# the staging buffers, which halves three times to eight taps 753.48 um
# apart. Every trunk wire is cut into equal steps of at most 400 um, so each
# level's branches match and no wire of the trunk is buffered again (Top
# trunk in the implementation document).
set clock_trunk_clocks {clk_core}
set clock_trunk_taps 8
set clock_trunk_y 1480.0
set clock_trunk_spacing 400.0
# In run t19 a 555 um leaf wire of u_setup.issue_clk was detoured by the
# router to 1.28 mm on Metal2 to Metal4 and reached 292.7 ps of slew at its
# registers. Every clock wire of the top is therefore buffered at 400 um.
set clock_wire_length 400
# the port delay that sets the partition pins' advance is measured again
# after it is added
set early_trim_rounds 3

