source flow/common.tcl
source flow/settings/backend.tcl
source flow/repair.tcl
read_checkpoint place
read_constraints flow
read_corner_rc
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the mean of the early and late arrival of the rising clock edge at a pin
proc pin_clock_arrival {iterm corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set vertex [lindex [$pin vertices] 0]
  # a path iterator finds nothing after an edit until the timing is brought
  # up to date, which asking for the worst slack does
  sta::worst_slack_cmd max
  set times {}
  set tags {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      lappend tags [$path tag]
      if {[lindex [$path tag] 1] eq $corner && [string match "*clock prop*" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no clock arrives at [get_full_name $pin] at the $corner corner: [join $tags {, }]"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}]
}

# how much earlier than the registers of its clock a group's pins are reached
proc group_advance {group corner} {
  set registers [register_arrival [dict get $group clock] $corner]
  set pins [dict get $group pins]
  set total 0.0
  foreach iterm $pins {
    set total [expr {$total + [pin_clock_arrival $iterm $corner]}]
  }
  return [expr {$registers - $total / [llength $pins]}]
}

# a partition's insertion delay, from the rising clock tree path of its view
proc insertion_delay {lib pin_name} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  set start [expr {$start < 0 ? -1 : [string first max_clock_tree_path $text $start]}]
  if {$start < 0 || ![regexp -start $start {cell_rise\(scalar\) *\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    error "$lib gives no insertion delay for $pin_name"
  }
  return $delay
}

proc microns {point} {
  return [lmap value $point {expr {$value / double($::dbu)}}]
}

proc update_timing {} {
  estimate_parasitics -placement
}

# a chain of delay cells between a net and some of its loads, each placed at
# the location given in um. Returns the input of the chain's first cell.
# Cells made by odb alone were not seen by the clock's propagation, so the
# resizer inserts them.
proc insert_clock_delay {net loads count location name} {
  for {set index 0} {$index < $count} {incr index} {
    set cell [format "%s_delay_%d" $name [incr ::delay_cells]]
    insert_buffer -buffer_cell $::clock_delay_cell \
      -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
      -location $location -buffer_name $cell -net_name ${cell}_out
    set driver [[[lindex $loads 0] getNet] getFirstOutput]
    set loads [list [[$driver getInst] findITerm A]]
  }
  return $loads
}
set delay_cells 0

# early groups
# the pins of each entry are taken off their clock net here, so that the
# tree is built for the registers alone, and get a branch of their own from
# the clock port after it.
set groups {}
foreach {master_name pin_name advance} $early_clock_pins {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend pins [$inst findITerm $pin_name]
    }
  }
  if {![llength $pins]} {
    error "no instance of $master_name for an early clock"
  }
  set clock [clock_port [lindex $pins 0]]
  foreach iterm $pins {
    if {[clock_port $iterm] ne $clock} {
      error "the $pin_name pins of $master_name are on more than one clock"
    }
  }
  if {$advance eq "views"} {
    set advance {}
    foreach corner {slow fast} {
      dict set advance $corner [insertion_delay [block_lib $master_name $corner] $pin_name]
    }
  } else {
    set advance [dict create slow $advance]
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  lappend groups [dict create name [string map {/ _} ${master_name}_$pin_name] clock $clock pins $pins advance $advance]
}

# tree blockages
# The tree builder keeps its buffers off the macros but not off their halos,
# and the 1.8 um seam between banks 1 and 2 lies outside both. The centre of
# every tree that spans the partition falls in that seam, and legalizing
# moved those buffers up to 215 um into the channels (run p9). Each macro
# with its halo is therefore blocked while the trees are built, with boxes
# that touch merged into one.
proc macro_keepouts {halo} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $boxes] && !$merged} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $boxes] && !$merged} {incr j} {
        lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
        lassign [lindex $boxes $j] bx0 by0 bx1 by1
        if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
          set boxes [lreplace $boxes $j $j]
          set boxes [lreplace $boxes $i $i [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
            [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]]
          set merged 1
        }
      }
    }
  }
  return $boxes
}
set tree_blockages {}
foreach box [macro_keepouts [expr {round($macro_halo * $dbu)}]] {
  lappend tree_blockages [odb::dbBlockage_create $block {*}$box]
}

# clock trees
# The tree is built without non-default rules. With the wider spacing the
# global router detoured a gated net through the crowded bank channels
# (GRT-0273 on u_brick_cache.hold_clk), which clocked its registers 3 ns late.
repair_clock_inverters
set cts_args [list -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -apply_ndr none]
clock_tree_synthesis {*}$cts_args
foreach blockage $tree_blockages {
  odb::dbBlockage_destroy $blockage
}

# clock fanout
# Where the lower levels of a small tree are too short to be buffered, one
# tree buffer drives every leaf buffer below it (16 on queue_clk in run p9).
# Such a buffer gets copies beside it on the same input, each taking an
# equal share of the loads in order along the longer side of their spread.
proc split_clock_drivers {limit} {
  set copies 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set loads [lmap iterm [$net getITerms] {expr {$iterm eq $driver ? [continue] : $iterm}}]
    if {[llength $loads] <= $limit} continue
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -command [list apply {{axis a b} {expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}}} $axis] $loads]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set group 1} {$group < $groups} {incr group} {
      set name [format "%s_split_%d" [$inst getName] $group]
      set copy [odb::dbInst_create $::block [$inst getMaster] $name]
      $copy setLocation {*}[$inst getLocation]
      $copy setOrient [$inst getOrient]
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect [$input getNet]
      set output [odb::dbNet_create $::block $name]
      $output setSigType CLOCK
      [$copy findITerm X] connect $output
      foreach iterm [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
        $iterm disconnect
        $iterm connect $output
      }
      incr copies
    }
  }
  puts "clock fanout: $copies buffer copies"
}
split_clock_drivers $clock_fanout_limit

set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
update_timing

# early branches
# Each branch has a root buffer beside the clock port and a leaf buffer
# beside each pin. The tree builder can't be run a second time in a session
# (CTS-0065), so the branch's long wires are buffered by repair_clock_nets.
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_clock_buffer {name master input location} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return $net
}

foreach group $groups {
  set name [dict get $group name]
  set port [$block findBTerm [dict get $group clock]]
  set box [[lindex [$port getBPins] 0] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set branch [add_clock_buffer ${name}_root $cts_root_buffer [$port getNet] $location]
  set index 0
  foreach iterm [dict get $group pins] {
    $iterm connect [add_clock_buffer ${name}_leaf_[incr index] $early_leaf_buffer $branch [pin_location $iterm]]
  }
}
update_timing
repair_clock_nets -max_wire_length $early_wire_length
update_timing

# branch delays
# A pin that comes out later than its advance allows delays the rest of the
# tree at the port instead. Every pin is then trimmed to its advance at the
# slow corner by delay cells ahead of its leaf buffer. The first cell
# measures the step, and the rest are added at once.
proc trim_delay {net loads excess location name measure} {
  set before [{*}$measure]
  set loads [insert_clock_delay $net $loads 1 $location $name]
  update_timing
  set step [expr {[{*}$measure] - $before}]
  set count [expr {$step > 0 ? int(round(($excess - $step) / $step)) : 0}]
  if {$count > 0} {
    insert_clock_delay $net $loads $count $location $name
    update_timing
  }
}

# the registers' mean arrival is kept between changes to the main tree,
# since each measurement walks every register
proc register_arrival {clock corner} {
  if {![info exists ::register_arrival($clock,$corner)]} {
    set ::register_arrival($clock,$corner) [mean_clock_arrival $clock $corner]
  }
  return $::register_arrival($clock,$corner)
}

proc pin_advance {group iterm corner} {
  return [expr {[register_arrival [dict get $group clock] $corner] - [pin_clock_arrival $iterm $corner]}]
}

set shortfall 0.0
foreach group $groups {
  foreach iterm [dict get $group pins] {
    set advance [pin_advance $group $iterm slow]
    set wanted [dict get $group advance slow]
    puts [format "%s/%s: %.3f ns early at the slow corner, %.3f ns wanted" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $advance $wanted]
    set shortfall [expr {max($shortfall, $wanted - $advance)}]
  }
}
if {$shortfall > $early_clock_tolerance} {
  foreach clock [lsort -unique [lmap group $groups {dict get $group clock}]] {
    set port_net [[$block findBTerm $clock] getNet]
    set roots [lmap group $groups {$block findInst [dict get $group name]_root}]
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm getInst] in $roots ? [continue] : $iterm}}]
    trim_delay $port_net $loads $shortfall [microns [[[lindex $loads 0] getInst] getLocation]] ${clock}_tree \
      [list mean_clock_arrival $clock slow]
  }
  array unset register_arrival
}
foreach group $groups {
  set index 0
  foreach iterm [dict get $group pins] {
    set leaf [$block findInst [dict get $group name]_leaf_[incr index]]
    set excess [expr {[pin_advance $group $iterm slow] - [dict get $group advance slow]}]
    if {$excess > $early_clock_tolerance} {
      set input [$leaf findITerm A]
      trim_delay [$input getNet] [list $input] $excess [microns [$leaf getLocation]] [$leaf getName] \
        [list apply {{group iterm} {expr {-[pin_advance $group $iterm slow]}}} $group $iterm]
    }
  }
}

# legalization
detailed_placement -max_displacement {2000 400}
update_timing
array unset register_arrival
write_slack_summary $out/reports/cts_tree_summary.rpt "clock tree, before repair"

# timing repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $cts_setup_repair_passes
remove_rebuffer_chains
update_timing
repair_design
repair_timing -hold -hold_margin $hold_margin
global_connect

detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
update_timing
array unset register_arrival

# reports
set report $out/reports/cts_timing.rpt
file delete $report
# report_clock_skew once stopped here with an ambiguous command name
# (report_clock_), so its failure is logged without ending the stage
foreach check {-setup -hold} {
  if {[catch {report_clock_skew $check >> $report} message]} {
    puts "report_clock_skew $check: $message"
  }
}
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $report
report_checks -corner slow -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set channel [open $out/reports/cts_early_clock.rpt w]
foreach group $groups {
  set data_pins {}
  foreach iterm [dict get $group pins] {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && $input ne $iterm && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
        lappend data_pins [get_pins [$inst getName]/[[$input getMTerm] getName]]
      }
    }
  }
  foreach corner {slow fast} {
    set wanted [expr {[dict exists $group advance $corner] ? [format "%.3f ns" [dict get $group advance $corner]] : "-"}]
    set slacks {}
    foreach delay {min max} {
      set path [lindex [find_timing_paths -to $data_pins -corner $corner -path_delay $delay -group_path_count 1] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format "%.3f ns" [get_property $path slack]]}]
    }
    puts $channel [format "%-36s %-4s advance %.3f ns (wanted %s) input hold slack %s setup slack %s" \
      [dict get $group name] $corner [group_advance $group $corner] $wanted {*}$slacks]
    foreach iterm [dict get $group pins] {
      puts $channel [format "  %-34s %-4s advance %.3f ns" [[$iterm getInst] getName] $corner [pin_advance $group $iterm $corner]]
    }
  }
}
puts $channel "clock delay cells $delay_cells"
close $channel
puts [read [open $out/reports/cts_early_clock.rpt]]

write_slack_summary $out/reports/cts_summary.rpt "clock tree, estimated parasitics"
set channel [open $out/reports/cts_summary.rpt a]
puts $channel "instances [llength [$block getInsts]]"
lassign [starting_utilization] cell_area row_area utilization
puts $channel [format "utilization %.1f%%" [expr {100 * $utilization}]]
close $channel
report_design_area

write_checkpoint cts
