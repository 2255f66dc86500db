# clock tree
# the cell library allows a fanout of 8 on every net, clocks included
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
# at 100 um the partition's register arrivals spread over 1.88 ns, at
# 150 um over 1.67 ns, and at 200 um the tree's lower levels drove up to 32
# loads
set cts_buffer_distance 150
set clock_fanout_limit 8
set cts_setup_repair_passes 10
set setup_margin 0.05
set hold_margin 0.05
set chain_buffer_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# early clock pins
# Each entry gives a master, its clock pin and how much earlier than the
# level's registers the pin is clocked, in ns. The banks need about 1 ns of
# input hold at the slow corner (Bank hold in the implementation document),
# and a partition's clock pin is advanced by the insertion delay that its own
# views give (Clocks in the same document).
set early_clock_pins [dict get {
  ray_engine {RM_IHPSG13_1P_512x64_c2_bm_bist A_CLK 1.0}
  renderer {ray_engine clk_core views}
} $level]
set early_clock_tolerance 0.1
set early_leaf_buffer sg13g2_buf_8
set early_wire_length 600
set clock_delay_cell sg13g2_buf_2

# routing
# Metal2 and Metal3 carry most of the pin access, so they get the most room.
# The top's strip is at 40% and its buses run the die's length, and with the
# partition's figures its global routing still overflowed after 17 passes
# around the east staging buffer (run t7).
set route_layer_adjustments [dict get {
  ray_engine {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
  renderer {Metal2 0.5 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
} $level]
set congestion_iterations [dict get {ray_engine 30 renderer 15} $level]
# Repair at global route keeps a margin under every slew and load limit for
# the routed wires. In run p9 the A_DOUT nets had passed that repair, and
# once routed they loaded the bank outputs with up to 92 fF against 64 fF.
set route_slew_margin 30
set route_cap_margin 30
set antenna_cell sg13g2_antennanp
# Each round of antenna repair routes the design again incrementally. In the
# top's congested strip one round had not ended after 28 minutes (run t9b),
# so the top has no rounds before detailed routing.
set antenna_iterations [dict get {ray_engine 3 renderer 0} $level]
# Faults left after detailed routing get diodes beside their gate pins on
# the routed design, and only the changed nets are routed again (Antennas in
# the implementation document). On the routed top of run t12 one such round
# took 138 faulty nets to 7 with no router violation, in 14 minutes on 4
# threads.
set antenna_routed_rounds 3
set route_end_iteration 64

# finishing
# decap cells are left out, since they break Metal1 spacing to routed wires
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform/IHP_rcx_patterns.rules
set klayout_tech $platform/sg13g2.lyt
set klayout_map $platform/sg13g2.map
# the SRAMs' GDS holds a few empty placeholder cells
set gds_allowed_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
