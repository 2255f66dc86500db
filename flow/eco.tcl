source flow/common.tcl
source flow/settings/backend.tcl
source flow/settings/eco.tcl

# net names
# The clock tree stage names each early branch net after the buffer that
# drives it. The SPEF reader then takes the net's nodes for that buffer's
# pins and drops them, and a netlist reader can't hold a cell and a wire of
# one name.
proc rename_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "nets renamed apart from their drivers: $renamed"
}

# extraction
# A written database is extracted in a session of its own for each corner,
# scaled to the corner's RC.
if {[info exists ::env(EXTRACT)]} {
  set corner $::env(CORNER)
  read_checkpoint $::env(EXTRACT) [list $corner]
  rename_nets
  extract_corner $corner
  write_spef $out/$::env(EXTRACT)_$corner.spef
  exit
}

proc read_parasitics {stage} {
  foreach corner $::corner_names {
    exec env EXTRACT=$stage CORNER=$corner openroad -no_init -exit -threads $::threads \
      -log $::out/eco_extract_${stage}_$corner.log flow/eco.tcl >/dev/null 2>@ stderr
    read_spef -corner $corner $::out/${stage}_$corner.spef
  }
}

read_checkpoint route $corner_names
rename_nets
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
read_corner_rc
set_dont_use $dont_use_cells

# The nets that repair edits are estimated from placement, and the rest keep
# their extracted values. Reading the SPEF after the estimate replaces it on
# every net but leaves placement as the resizer's source.
estimate_parasitics -placement
read_parasitics route

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# clock pins over the clock slew limit at the limit's corner, worst first,
# each as pin name, slew and net name
proc clock_slew_violators {} {
  set rows {}
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_clock] || [get_property $pin direction] ne "input"
        || [get_property $pin slew_max] <= $::clock_slew_limit} continue
    utl::redirectStringBegin
    report_slews -scenes $::clock_slew_corner -digits 3 $pin
    set text [utl::redirectStringEnd]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} continue
    set slew [expr {max($rise, $fall)}]
    if {$slew > $::clock_slew_limit} {
      lappend rows [list [get_full_name $pin] $slew [get_full_name [get_nets -of_objects $pin]]]
    }
  }
  return [lsort -real -decreasing -index 1 $rows]
}

proc write_checks {file label} {
  set channel [open $file w]
  puts $channel "$label"
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts $channel [utl::redirectStringEnd]
  set rows [clock_slew_violators]
  puts $channel [format "clock slew at the %s corner over %.3f ns: %d pins" $::clock_slew_corner $::clock_slew_limit [llength $rows]]
  foreach row $rows {
    puts $channel [format "  %-60s %.3f ns %s" {*}$row]
  }
  close $channel
  return $rows
}

write_slack_summary $out/reports/eco_before_summary.rpt "routed, before ECO" $corner_names
set clock_rows [write_checks $out/reports/eco_before_checks.rpt "routed, before ECO"]

# state before the edits
# A net is routed again when any of its pins changed, or when an instance
# on it moved or changed master.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set signature([$net getName]) [net_signature $net]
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
remove_fillers
global_route -start_incremental

# clock slew
# Pins over the limit sit at the far end of long leaf wires, and their
# drivers are already the largest clock buffers. Each group of such pins on
# a net gets a buffer of its own at the group's centre.
set clock_buffers 0
set groups {}
foreach row $clock_rows {
  lassign $row pin_name slew net_name
  set location [pin_location [get_pins $pin_name]]
  set placed 0
  set index 0
  foreach group $groups {
    lassign $group net seed members
    if {$net eq $net_name && abs([lindex $seed 0] - [lindex $location 0]) + abs([lindex $seed 1] - [lindex $location 1]) <= $clock_slew_cluster} {
      lset groups $index 2 [concat $members [list [list $pin_name $location]]]
      set placed 1
      break
    }
    incr index
  }
  if {!$placed} {
    lappend groups [list $net_name $location [list [list $pin_name $location]]]
  }
}
foreach group $groups {
  set members [lindex $group 2]
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1 0}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1 1}]] / [llength $members]}]
  insert_buffer -buffer_cell $clock_slew_buffer -load_pins [get_pins [lmap member $members {lindex $member 0}]] \
    -location [list $x $y] -buffer_name eco_clock -net_name eco_clock_net
  incr clock_buffers
}
puts "clock slew buffers $clock_buffers"

# buffer chains
# Setup repair can leave long strings of buffers in series, which it then
# fails to mend. Such chains are taken out and the paths repaired afresh.
proc chain_buffer {inst} {
  return [expr {[regexp $::chain_buffer_names [$inst getName]] && [[$inst getMaster] getName] in $::chain_buffer_masters}]
}

proc next_in_chain {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    return ""
  }
  set next [[lindex $loads 0] getInst]
  return [expr {[chain_buffer $next] ? $next : ""}]
}

set followers {}
foreach inst [$block getInsts] {
  if {[chain_buffer $inst]} {
    set next [next_in_chain $inst]
    if {$next ne ""} {
      dict set followers $next 1
    }
  }
}
set chains {}
foreach inst [$block getInsts] {
  if {![chain_buffer $inst] || [dict exists $followers $inst]} continue
  set chain [list $inst]
  while {[set next [next_in_chain [lindex $chain end]]] ne ""} {
    lappend chain $next
  }
  if {[llength $chain] >= $chain_length} {
    lappend chains $chain
  }
}

# The chains are taken out in odb. In an incremental global route
# remove_buffers stops with GRT-0703, because the routes loaded from the
# guides don't reach the pins, and before it the router never routes the
# joined nets again. Nothing estimates the joined nets again here, so they
# can be timed on the extracted values of their first part until repair
# edits them.
set chain_buffers 0
foreach chain $chains {
  set input [[[lindex $chain 0] findITerm A] getNet]
  set output [[[lindex $chain end] findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach buffer $chain {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr chain_buffers
  }
}
puts "buffer chains [llength $chains], buffers $chain_buffers"

# timing repair
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
# buffer removal is left out for the same GRT-0703
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $cts_setup_repair_passes -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# Hold repair can leave a few endpoints unmended in every round (RSZ-0064).
# Each gets a delay cell ahead of it when its setup slack can take one.
set hold_paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
set hold_pins [lmap path $hold_paths {get_full_name [get_property $path endpoint]}]
set hold_cells 0
foreach pin_name $hold_pins {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  if {$path ne "" && [get_property $path slack] < $hold_setup_reserve} {
    puts "no delay cell before $pin_name, setup slack [get_property $path slack] ns"
    continue
  }
  insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin -location [pin_location $pin] \
    -buffer_name eco_hold -net_name eco_hold_net
  incr hold_cells
}
puts "hold delay cells $hold_cells"

# legalization
# The instances that kept their master are locked, so that only new and
# resized ones move and the rest keep their routes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {2000 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)]} {
    incr added
  } elseif {$master_before($name) ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[array size master_before] - ([llength [$block getInsts]] - $added)}]

# changed nets
set destroyed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {[info exists signature($name)] && $signature($name) eq [net_signature $net]} continue
  odb::dbWire_destroy [$net getWire]
  lappend destroyed_nets $name
}
puts "nets to route again [llength $destroyed_nets]"
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt

# detailed route
# The router can stop with DRT-1231 on a pin of a net that was not edited,
# next to a cell that moved. That net's wires are taken out as well and the
# route is run again.
set route_runs 0
while {1} {
  incr route_runs
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set pins [lsort -unique [regexp -all -inline {DRT-1231\] Pin \S+ does not have} $log]]
  if {![llength $pins] || $route_runs >= $route_attempts} {
    error "detailed route failed after $route_runs runs: $message"
  }
  foreach line $pins {
    regexp {Pin (\S+) does not have} $line -> pin_name
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      puts "no access to $pin_name, routing [$net getName] again"
      odb::dbWire_destroy [$net getWire]
      lappend destroyed_nets [$net getName]
    }
  }
}
utl::teeStringBegin
check_antennas -report_file $out/reports/eco_antennas.rpt
set antenna_nets 0
regexp {Found ([0-9]+) net violations} [utl::teeStringEnd] -> antenna_nets

set markers 0
if {[file exists $out/reports/eco_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $out/reports/eco_drc.rpt]]]
}

write_checkpoint eco

# timing after the edits, on the new routes
read_parasitics eco
write_slack_summary $out/reports/eco_after_summary.rpt "after ECO, extracted" $corner_names
set clock_rows_after [write_checks $out/reports/eco_after_checks.rpt "after ECO, extracted"]
set channel [open $out/reports/eco_summary.rpt w]
puts $channel "buffer chains removed [llength $chains], buffers $chain_buffers"
puts $channel "clock slew buffers $clock_buffers"
puts $channel "hold delay cells $hold_cells"
puts $channel "instances added $added, resized $resized, removed $removed"
puts $channel "nets routed again [llength [lsort -unique $destroyed_nets]]"
puts $channel "detailed route runs $route_runs"
puts $channel "router violations $markers"
puts $channel "nets over the antenna ratio $antenna_nets"
puts $channel "clock slew violators before [llength $clock_rows], after [llength $clock_rows_after]"
puts $channel "instances [llength [$block getInsts]]"
close $channel
puts [read [open $out/reports/eco_summary.rpt]]

utl::redirectFileBegin $out/reports/eco_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3
utl::redirectFileEnd
