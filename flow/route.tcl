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

# partition antennas
# A partition's abstract has no antenna values, so the router cannot see the
# gates that its nets reach inside. A diode is put beside each partition
# input and beside each gate that a partition output drives.
set antenna_master [$db findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
  set diode [odb::dbInst_create $::block $::antenna_master [format "partition_antenna_%d" [incr ::diodes]]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMax]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
if {$diodes} {
  puts "partition antennas: $diodes diodes"
  global_connect
  detailed_placement -max_displacement {2000 400}
  check_placement -verbose
}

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

# antennas on the detailed routes
# Each round puts a diode beside each faulty gate pin, legalizes only the
# diodes, takes out the wires of their nets and routes those nets again.
# The incremental global route keeps the overflow that the first global
# route left (-allow_congestion). repair_antennas does its own incremental
# global route, which marked the top's guides as congested, and the detailed
# router then refused them (DRT-0352, run t11).
proc antenna_pins {file} {
  utl::teeStringBegin
  check_antennas -report_file $file
  set messages [utl::teeStringEnd]
  if {![regexp {Found ([0-9]+) pin violations} $messages -> count]} {
    error "check_antennas printed no count of pin violations"
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set pins {}
  set pin ""
  foreach line $lines {
    if {[regexp {^Net: } $line]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) \(} $line -> inst term]} {
      set pin [list $inst $term]
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      lappend pins $pin
      set pin ""
    }
  }
  if {[llength $pins] != $count} {
    error "antenna report $file: [llength $pins] faulty pins read, $count counted"
  }
  return $pins
}

set round 0
set routed_diodes 0
set pins [antenna_pins $out/reports/route_antennas_0.rpt]
while {$round < $antenna_routed_rounds && [llength $pins]} {
  incr round
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set nets {}
  foreach pin $pins {
    lassign $pin inst_name term
    # the report gives the database's names, escapes included
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $term]] eq "NULL"} {
      error "antenna round $round: no pin $inst_name/$term"
    }
    set net [$iterm getNet]
    set diode [odb::dbInst_create $block $antenna_master [format "routed_antenna_%d" [incr routed_diodes]]]
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend nets $net
  }
  global_connect
  detailed_placement -max_displacement {2000 400}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations \
    -congestion_report_file $out/reports/route_congestion_antenna_$round.rpt
  detailed_route -output_drc $out/reports/route_drc.rpt \
    -droute_end_iter $route_end_iteration -verbose 1
  set pins [antenna_pins $out/reports/route_antennas_$round.rpt]
  puts "antenna round $round: $routed_diodes diodes in all, [llength $pins] faulty pins left"
}
puts "antenna rounds on the detailed routes: $round"
check_antennas -report_file $out/reports/route_antennas.rpt

set channel [open $out/reports/route_summary.rpt w]
puts $channel "partition antenna diodes $diodes"
puts $channel "antenna rounds on the detailed routes $round, diodes $routed_diodes"
puts $channel "instances [llength [$block getInsts]]"
set markers 0
if {[file exists $out/reports/route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $out/reports/route_drc.rpt]]]
}
puts $channel "router violations $markers"
close $channel
puts [read [open $out/reports/route_summary.rpt]]

write_checkpoint route
