source flow/common.tcl
source flow/settings/backend.tcl
read_checkpoint cts
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
read_corner_rc
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# boundary antennas
# Each boundary pin gets its diode before the first global route (Antennas
# in the implementation document). The antenna rounds after the detailed
# route give one to each boundary pin that the repairs add.
source flow/antenna.tcl
set diodes 0
place_diodes boundary [boundary_pins] diodes
if {$diodes} {
  global_connect
  detailed_placement -max_displacement {2000 400}
  check_placement -verbose
}
set far [llength [boundary_pins far]]
puts "boundary antennas: $diodes diodes, $far of them beyond the reach of their pins"

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach {layer adjustment} $route_layer_adjustments {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level >= $lowest && $level <= $highest} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
# Overflow left after the passes is reported and left to the detailed router,
# which works on the real tracks.
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $out/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
write_slack_summary $out/reports/global_route_summary.rpt "global route, before repair"
set report $out/reports/global_route_timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $report
report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 >> $report
foreach check {-setup -hold} {
  if {[catch {report_clock_skew $check >> $report} message]} {
    puts "report_clock_skew $check: $message"
  }
}

# timing repair
# the cells that repair adds are legalized and their nets routed again
set design_margins [list -slew_margin $route_slew_margin -cap_margin $route_cap_margin]
repair_design {*}$design_margins
# rebuffer chains are not removed here, since remove_buffers on a globally
# routed design crashed in the router's net removal (run p9)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $cts_setup_repair_passes
repair_timing -hold -hold_margin $hold_margin
global_connect
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
# as in the first global route, overflow left here goes to the detailed
# router. Without -allow_congestion the incremental route stops the stage
# (GRT-0232 in run t8), and without -congestion_iterations it and the
# antenna repair after it take the router's default of 50 passes, about an
# hour each at the top.
global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $out/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing

# second repair
# Nets that setup repair adds are timed on straight-line estimates until
# they are routed, and the router takes those that reach bank 1 from channel
# B around banks 1 and 2. In run p9 such a net loaded A_ADDR[3] with 0.54 pF
# against 0.12 pF estimated, and its slew there was 1.49 ns against the
# bank's 0.595 ns. The design is therefore repaired again on its routes.
# The design is then routed again from scratch. The incremental route cannot
# move other nets aside, so in run p16 two nets that repair had split by
# wire buffers in the bank data columns were routed straight over banks 1
# and 2, where there are no vertical tracks. That overflow stopped the
# antenna repair (GRT-0232). A whole route took 2 min and left none.
repair_design {*}$design_margins
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement -max_displacement {2000 400}
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $out/reports/route_congestion_second_repair.rpt
estimate_parasitics -global_routing

# setup on the new routes
# The whole route takes the nets that cross the bank columns around the
# banks, and in run p16 the worst setup went from -0.77 ns on the
# incremental routes to -2.00 ns, on the interpolator's column select.
# Sizing alone moves no net, so the incremental route after it has only pin
# shifts to follow (-0.54 ns and no overflow in a trial on that database).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $cts_setup_repair_passes \
  -skip_buffering -skip_gate_cloning
global_connect
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $out/reports/route_congestion_sizing.rpt
estimate_parasitics -global_routing
write_slack_summary $out/reports/global_route_repair_summary.rpt "global route, after repair"
# the repaired, globally routed database is kept for diagnosis and for
# judging changes before detailed routing
write_checkpoint global_route

# antennas
if {$antenna_iterations > 0} {
  repair_antennas $antenna_cell -iterations $antenna_iterations
  global_connect
}
check_placement -verbose

# detailed route
detailed_route -output_drc $out/reports/route_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1
# kept before the antenna rounds, which reroute the design
write_checkpoint detailed_route

# antennas on the detailed routes (flow/antenna.tcl)
lassign [antenna_rounds routed $antenna_routed_rounds $congestion_iterations] round routed_diodes faulty boundary routed_far
puts "antenna rounds on the detailed routes: $round"

set channel [open $out/reports/route_summary.rpt w]
puts $channel "boundary antenna diodes $diodes, beyond the reach of their pins $far"
puts $channel "antenna rounds on the detailed routes $round, diodes $routed_diodes, faulty pins left $faulty, boundary pins without a diode $boundary, with their diode beyond the reach $routed_far"
puts $channel "instances [llength [$block getInsts]]"
# the antenna rounds' routes write their own report
set drc_report [expr {$round ? "$out/reports/routed_drc.rpt" : "$out/reports/route_drc.rpt"}]
puts $channel "router violations [router_markers $drc_report]"
close $channel
puts [read [open $out/reports/route_summary.rpt]]

write_checkpoint route
