source flow/common.tcl
source flow/settings/backend.tcl
source flow/repair.tcl
read_checkpoint place {slow typ fast}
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

# a partition's insertion delay, the mean arrival at its registers that its
# abstract writes beside each view. The view's max_clock_tree_path is its
# latest register, and balanced to that the partitions ran 0.733 ns ahead of
# the top's registers (run f1).
proc insertion_delay {block corner clock} {
  set path build/$block/views/${block}_$corner.arrival
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  foreach line $lines {
    if {[lindex $line 0] eq $clock} {
      return [lindex $line 1]
    }
  }
  error "$path gives no mean arrival for $clock"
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
      dict set advance $corner [insertion_delay $master_name $corner $pin_name]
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

# clock trunk
# A level with clock_trunk_taps takes every load off the clock port net and
# hangs it on one of that many taps of a trunk along the die's long axis
# (Top trunk in the implementation document). From a root beside the port
# the trunk drops to the middle of the strip and halves until each tap
# covers an equal share of the die's width. Every branch of a level has the
# same length and the same repeaters, so the taps are reached at the same
# time. Below each tap a tree is planted (gated_tree_scope all) or built by
# the tree builder (none).
proc trunk_buffer {name input location} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $::cts_root_buffer] $name]
  $buffer setLocation {*}[lmap value $location {expr {round($value * $::dbu)}}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  incr ::trunk_buffers
  return $net
}

# a buffered wire, vertical leg first, in equal steps of at most
# clock_trunk_spacing with a buffer at the end of each
proc trunk_wire {name input from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set steps [expr {max(1, int(ceil($length / $::clock_trunk_spacing - 1e-6)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    if {$along <= $rise} {
      set point [list $x0 [expr {$y1 > $y0 ? $y0 + $along : $y0 - $along}]]
    } else {
      set run [expr {$along - $rise}]
      set point [list [expr {$x1 > $x0 ? $x0 + $run : $x0 - $run}] $y1]
    }
    set net [trunk_buffer ${name}_$step $net $point]
  }
  return $net
}

proc trunk_node {name input from low high loads} {
  set middle [expr {($low + $high) / 2.0}]
  set centre [list $middle $::clock_trunk_y]
  set net [trunk_wire $name $input $from $centre]
  if {$high - $low <= $::trunk_pitch * 1.001} {
    foreach {iterm x} $loads {
      $iterm disconnect
      $iterm connect $net
    }
    puts [format "clock trunk tap %s: x %.1f to %.1f um, %d loads" [$net getName] $low $high [expr {[llength $loads] / 2}]]
    if {[llength $loads]} {
      lappend ::trunk_taps [$net getName]
    }
    return
  }
  set west {}
  set east {}
  foreach {iterm x} $loads {
    if {$x < $middle} {
      lappend west $iterm $x
    } else {
      lappend east $iterm $x
    }
  }
  trunk_node ${name}_w $net $centre $low $middle $west
  trunk_node ${name}_e $net $centre $middle $high $east
}

proc build_clock_trunk {clock} {
  set port [$::block findBTerm $clock]
  set port_net [$port getNet]
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$::block getCoreArea]
  set low [expr {[$core xMin] / double($::dbu)}]
  set high [expr {[$core xMax] / double($::dbu)}]
  set ::trunk_pitch [expr {($high - $low) / $::clock_trunk_taps}]
  set loads {}
  foreach iterm [$port_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set x [lindex [[$iterm getInst] getLocation] 0]
    }
    lappend loads $iterm [expr {$x / double($::dbu)}]
  }
  set root [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {min([$box yMin] / double($::dbu), [$core yMax] / double($::dbu) - 2 * $::row_height)}]]
  set ::trunk_buffers 0
  set net [trunk_buffer ${clock}_trunk_root $port_net $root]
  trunk_node ${clock}_trunk $net $root $low $high $loads
  puts "clock trunk $clock: root at ([format %.1f [lindex $root 0]], [format %.1f [lindex $root 1]]) um, [llength $::trunk_taps] taps, $::trunk_buffers buffers"
}

# The tree builder walks from the port through the trunk's buffers as it
# does through clock gates. Given the taps as its roots instead, it built
# no tree below the gates (run t20a). The planted trees start from the
# taps' nets.
set trunk_taps {}
if {[info exists clock_trunk_taps]} {
  foreach clock $clock_trunk_clocks {
    build_clock_trunk $clock
  }
}

# clock trees
# The tree is built without non-default rules. With the wider spacing the
# global router detoured a gated net through the crowded bank channels
# (GRT-0273 on u_brick_cache.hold_clk), which clocked its registers 3 ns late.
# Whether the tree builder's own trees below the clock gates are kept is a
# level setting (gated_tree_scope): every gated tree is built by the stage
# together with the rest of the tree (all, the default), or the tree
# builder builds the whole tree (none).
if {![info exists gated_tree_scope]} {
  set gated_tree_scope all
}
if {$gated_tree_scope ni {all none}} {
  error "gated_tree_scope is $gated_tree_scope, not all or none"
}
repair_clock_inverters
if {$gated_tree_scope eq "none"} {
  set cts_args [list -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets -apply_ndr none]
  clock_tree_synthesis {*}$cts_args
}
foreach blockage $tree_blockages {
  odb::dbBlockage_destroy $blockage
}

# macro outlines
# Over the banks only Metal5 is free, and it runs east-west, so a clock
# wire between points on either side of a bank is routed around its end.
# In run p14 such wires were several times their placement estimate (a
# gated leaf net in channel B driven from channel A extracted at 441 fF
# against 88 fF), which put 99 register clock pins over the slew limit.
set macro_boxes [macro_keepouts 0]

proc inside_span {value low high} {
  return [expr {$value > $low && $value < $high}]
}

# A macro's own pins lie just inside its outline, so a wire must pass more
# than a halo into a macro to count as crossing it.
proc vertical_blocked {x y0 y1} {
  set low [expr {min($y0, $y1) + $::macro_halo * $::dbu}]
  set high [expr {max($y0, $y1) - $::macro_halo * $::dbu}]
  foreach box $::macro_boxes {
    lassign $box x0 b0 x1 b1
    if {[inside_span $x $x0 $x1] && $b0 < $high && $b1 > $low} {
      return 1
    }
  }
  return 0
}

# both L-shaped routes between the points run across a macro
proc crosses_macro {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {[vertical_blocked $x0 $y0 $y1] && [vertical_blocked $x1 $y0 $y1]}]
}

# How the planned tree treats the macros is a level setting
# (clock_tree_regions). In the partition the banks split the core into
# regions that a clock wire must not join (banks, the default). The top's
# cells all lie in the strip above the partitions, which is one region, and
# only the staging buffers stand in it (strip).
if {![info exists clock_tree_regions]} {
  set clock_tree_regions banks
}
if {$clock_tree_regions ni {banks strip}} {
  error "clock_tree_regions is $clock_tree_regions, not banks or strip"
}

# Points between the same macros share a region, as do all points clear of
# the macros' x spans.
proc region_of {point} {
  if {$::clock_tree_regions eq "strip"} {
    return strip
  }
  lassign $point x y
  set below 0
  set spanned 0
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {[inside_span $x $x0 $x1]} {
      set spanned 1
      if {$y1 <= $y} {
        incr below
      }
    }
  }
  return [expr {$spanned ? "between_$below" : "open"}]
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc net_loads {net} {
  set driver [$net getFirstOutput]
  return [lmap iterm [$net getITerms] {expr {$iterm eq $driver ? [continue] : $iterm}}]
}

proc driver_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [iterm_point $driver]
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

# every net from the clock ports down through buffers, inverters and gates
proc clock_tree_nets {} {
  set nets {}
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$::block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets $net]} continue
    dict set nets $net 1
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict keys $nets]
}

# the slew at the limit's corner, or the worst over the corners where
# that is within the limit
proc load_slew {pin {exact 0}} {
  if {!$exact && [get_property $pin slew_max] <= $::cts_slew_limit} {
    return [get_property $pin slew_max]
  }
  utl::redirectStringBegin
  report_slews -scenes $::cts_slew_corner -digits 4 $pin
  set text [utl::redirectStringEnd]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "no slew at the $::cts_slew_corner corner for [get_full_name $pin]: $text"
  }
  return [expr {max($rise, $fall)}]
}

proc new_clock_buffer {name master input location} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return $buffer
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc centre {points} {
  set count [llength $points]
  return [list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double($count))}]]
}

# Sign-off holds clock pins to 150 ps of slew at the typical corner. In run
# p14 the routed slew of 95 in 100 clock nets that crossed no bank was
# within 1.16 times its placement estimate, so the stage holds the estimate
# to 120 ps. A level can set a limit of its own.
if {![info exists cts_slew_limit]} {
  set cts_slew_limit 0.12
}
set cts_slew_corner typ

# planned tree
# A level that keeps no gated tree of the tree builder (gated_tree_scope
# all) has its whole tree built here instead (Partition tree in the
# implementation document). Each register hangs on a leaf driver, an
# sg13g2_buf_8 or a copy of its clock gate, and every leaf driver is
# reached through the same number of tree buffers.
proc tree_below {net} {
  set sinks {}
  set buffers {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend sinks $iterm
      continue
    }
    set output [[$inst findITerm X] getNet]
    lappend buffers $inst
    if {$output ne "NULL"} {
      lassign [tree_below $output] more_sinks more_buffers
      lappend sinks {*}$more_sinks
      lappend buffers {*}$more_buffers
    }
  }
  return [list $sinks $buffers]
}

proc halve {points limit fits} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] == 1 || ([llength $points] <= $limit && [{*}$fits $points])} {
    return [list $points]
  }
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [halve [lrange $points 0 [expr {$half - 1}]] $limit $fits] \
    [halve [lrange $points $half end] $limit $fits]]
}

proc group_points {points fits} {
  set regions {}
  foreach point $points {
    dict lappend regions [region_of [lrange $point 1 2]] $point
  }
  set groups {}
  foreach region [lsort [dict keys $regions]] {
    lappend groups {*}[halve [dict get $regions $region] $::clock_fanout_limit $fits]
  }
  return [list [dict size $regions] $groups]
}

set leaf_buffer sg13g2_buf_8
set leaf_diameter [expr {$cts_cluster_diameter * $dbu}]
# register clock pins are taken at 3 fF (2.94 fF for sg13g2_sdfrbpq_1 at
# the typical corner), and leaf wires at the kit's clock wire figure
set leaf_pin_load 3.0
set clock_wire_load 0.145
# sg13g2_slgcp_1 gives about 100 ps of slew at 22 fF at the typical corner.
# The partition's copies get 20 fF, because at 22 fF two of them, each with
# two registers about 120 um apart, reached 0.122 and 0.123 ns once the
# stage's repairs and legalization had moved their registers.
set gate_leaf_load [dict get {ray_engine 20.0 renderer 22.0} $level]

proc within_diameter {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) <= $::leaf_diameter}]
}

# wire of a star from the points' centre, in database units
proc star_length {points} {
  lassign [centre $points] x y
  set length 0
  foreach point $points {
    set length [expr {$length + abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
  }
  return $length
}

proc leaf_load {points} {
  return [expr {[llength $points] * $::leaf_pin_load + [star_length $points] / double($::dbu) * $::clock_wire_load}]
}

proc within_gate_load {points} {
  return [expr {[leaf_load $points] <= $::gate_leaf_load}]
}

proc anywhere {points} {
  return 1
}

# A level can hold the wire of each tree buffer's group, as a star from the
# group's centre, to planned_group_wire um. Otherwise repair_clock_nets
# buffers the longer nets of a level and not the others (run t22a). A pair
# always fits, because points left farther apart than the limit would
# otherwise never be joined.
proc within_group_wire {points} {
  return [expr {[llength $points] <= 2 || [star_length $points] / double($::dbu) <= $::planned_group_wire}]
}
set level_fit [expr {[info exists planned_group_wire] ? "within_group_wire" : "anywhere"}]

# A point over a macro or its halo is moved past the macro's east end,
# where the banks' channels open onto the logic column. In the strip it is
# moved to the nearest side of the macro that lies inside the core, which
# for a staging buffer is mostly the band of rows below it.
proc clear_point {point} {
  lassign $point x y
  set halo [expr {round(($::macro_halo + 1.0) * $::dbu)}]
  set core [$::block getCoreArea]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
      if {$::clock_tree_regions eq "banks"} {
        set x [expr {$x1 + $halo}]
        continue
      }
      set sides {}
      foreach side [list [list [expr {$x0 - $halo}] $y] [list [expr {$x1 + $halo}] $y] \
                      [list $x [expr {$y0 - $halo}]] [list $x [expr {$y1 + $halo}]]] {
        lassign $side sx sy
        if {$sx > [$core xMin] && $sx < [$core xMax] && $sy > [$core yMin] && $sy < [$core yMax]} {
          lappend sides [list [expr {abs($sx - $x) + abs($sy - $y)}] $sx $sy]
        }
      }
      if {![llength $sides]} {
        error "no side of a macro inside the core for ([join [microns $point] {, }]) um"
      }
      lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
    }
  }
  return [list $x $y]
}

proc channel_mouth {} {
  return [expr {[tcl::mathfunc::max {*}[lmap box $::macro_boxes {lindex $box 2}]] + round(($::macro_halo + 1.0) * $::dbu)}]
}

proc copy_gate {gate name location} {
  set copy [odb::dbInst_create $::block [$gate getMaster] $name]
  $copy setLocation {*}$location
  $copy setPlacementStatus PLACED
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  return $copy
}

# leaf drivers for loads of a clock, each on the net given until its level
# is built. Returns the leaves' inputs with their locations, and the count
# of leaf buffers, from which the tree buffers are numbered on.
proc plant_leaves {name net loads} {
  set ungated {}
  set gates {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::clock_gate_master} {
      lappend gates $inst
    } else {
      lappend ungated [list $iterm {*}[iterm_point $iterm]]
    }
  }

  set leaves {}
  set index 0
  lassign [group_points $ungated within_diameter] regions groups
  foreach group $groups {
    set location [centre $group]
    set buffer [new_clock_buffer ${name}_leaf_[incr index] $::leaf_buffer $net $location]
    move_loads [lmap point $group {lindex $point 0}] [[$buffer findITerm X] getNet]
    lappend leaves [list [$buffer findITerm A] {*}$location]
  }
  set buffer_leaves [llength $leaves]
  foreach gate $gates {
    set sinks {}
    foreach iterm [net_loads [[$gate findITerm GCLK] getNet]] {
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        error "[$gate getName] drives [[$iterm getInst] getName] ahead of its registers"
      }
      lappend sinks [list $iterm {*}[iterm_point $iterm]]
    }
    lassign [group_points $sinks within_gate_load] regions groups
    set copies 0
    foreach group $groups {
      set location [centre $group]
      if {$copies} {
        set driver [copy_gate $gate [$gate getName]_copy_$copies $location]
        move_loads [lmap point $group {lindex $point 0}] [[$driver findITerm GCLK] getNet]
      } else {
        set driver $gate
        $gate setLocation {*}$location
      }
      incr copies
      lappend leaves [list [$driver findITerm CLK] {*}$location]
    }
  }
  puts "planned tree $name: [llength $ungated] ungated registers on $buffer_leaves leaf buffers,\
    [llength $gates] gates copied to [expr {[llength $leaves] - $buffer_leaves}] leaves"
  return [list $leaves $index]
}

# the number of tree levels that the leaves need above them
proc tree_levels {points} {
  set level 0
  while {1} {
    lassign [group_points $points $::level_fit] regions groups
    if {[llength $points] <= $regions} break
    incr level
    set points [lmap group $groups {list {} {*}[clear_point [centre $group]]}]
  }
  return $level
}

# Tree buffers from the leaves up to a root on the net, with at least
# depth levels. A region left with one point still gets a buffer at every
# level, so that each register keeps the same depth.
proc plant_levels {name net leaves index depth} {
  set points $leaves
  set level 0
  while {1} {
    lassign [group_points $points $::level_fit] regions groups
    if {[llength $points] <= $regions && $level >= $depth} break
    incr level
    set master [expr {$level == 1 ? $::leaf_buffer : $::cts_root_buffer}]
    set next {}
    foreach group $groups {
      set location [clear_point [centre $group]]
      set buffer [new_clock_buffer ${name}_tree_${level}_[incr index] $master $net $location]
      move_loads [lmap point $group {lindex $point 0}] [[$buffer findITerm X] getNet]
      lappend next [list [$buffer findITerm A] {*}$location]
    }
    puts "planned tree $name: level $level above the leaves, [llength $next] buffers"
    set points $next
  }

  # The last buffer of each bank channel stands at the channel's east end,
  # so that no wire of the root or of that buffer is long enough for
  # repair_clock_nets, whose straight buffering ran across a bank and was
  # then led around it, 0.5 ns late for channel B (run p19a).
  set mouth [channel_mouth]
  set points [lmap point $points {
    if {[string match between_* [region_of [lrange $point 1 2]]]} {
      set point [list [lindex $point 0] $mouth [lindex $point 2]]
      [[lindex $point 0] getInst] setLocation {*}[lrange $point 1 2]
    }
    set point
  }]

  # the root stands midway between the regions' last points
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set location [clear_point [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]]
  set root [new_clock_buffer ${name}_root $::cts_root_buffer $net $location]
  move_loads [lmap point $points {lindex $point 0}] [[$root findITerm X] getNet]
  puts "planned tree $name: root at ([join [microns $location] {, }]) um driving [llength $points] regions"
}

proc build_planned_tree {clock} {
  set port_net [[$::block findBTerm $clock] getNet]
  lassign [plant_leaves $clock $port_net [net_loads $port_net]] leaves index
  plant_levels $clock $port_net $leaves $index 0
}

# Below a clock trunk every tap gets a planned tree of its own, with the
# tap's net as the root's input. The leaves are planted for all loads of the
# trunk at once and each hangs on the tap nearest along x, since a gate's
# registers can lie far from the gate (u_gather.u_out_gate sat 2 mm east of
# its registers in run t22a). A tap's tree is built as deep as the deepest
# tap needs, so that every register of the clock lies at the same depth,
# and a shallow tap's extra levels are single buffers above its own top
# level.
proc build_tap_trees {clock} {
  set taps [lmap name $::trunk_taps {expr {[string match ${clock}_trunk_* $name] ? [$::block findNet $name] : [continue]}}]
  set loads {}
  foreach net $taps {
    lappend loads {*}[net_loads $net]
  }
  lassign [plant_leaves $clock [lindex $taps 0] $loads] leaves index

  set below {}
  foreach leaf $leaves {
    set best {}
    foreach net $taps {
      set distance [expr {abs([lindex [driver_point $net] 0] - [lindex $leaf 1])}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    dict lappend below [lindex $best 0] $leaf
  }

  # a tap left without leaves is taken off the trunk
  foreach net $taps {
    if {[dict exists $below $net]} continue
    set ::trunk_taps [lsearch -all -inline -not -exact $::trunk_taps [$net getName]]
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
  }

  set depth 0
  dict for {net own} $below {
    set depth [expr {max($depth, [tree_levels $own])}]
  }
  puts "planned tree $clock: [dict size $below] taps, $depth levels above the leaves below each"
  dict for {net own} $below {
    plant_levels [$net getName] $net $own $index $depth
  }
}

if {$gated_tree_scope eq "all"} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      if {[info exists clock_trunk_clocks] && $name in $clock_trunk_clocks} {
        build_tap_trees $name
      } else {
        build_planned_tree $name
      }
    }
  }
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

# the gate copies share their gate's enable and scan enable nets, which are
# buffered before the tree is timed
if {$gated_tree_scope eq "all"} {
  repair_design
  update_timing
}

# early branches
# Each branch has a root buffer beside the clock port and a leaf buffer
# beside each pin. The tree builder can't be run a second time in a session
# (CTS-0065), so the branch's long wires are buffered by repair_clock_nets.
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a macro pin's point one halo outside its macro's edge
proc beside_pin {iterm} {
  lassign [pin_location $iterm] x y
  set box [[$iterm getInst] getBBox]
  set halo [expr {round($::macro_halo * $::dbu)}]
  return [list $x [expr {2 * $y < [$box yMin] + [$box yMax] ? $y - $halo : $y + $halo}]]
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

  # With the planned tree, the pins of each bank channel hang on a buffer
  # at the channel's east end, as its registers do. One net from the port
  # to every bank was buffered by repair_clock_nets across bank 1 and led
  # around it, and reached banks 2 and 3 0.54 ns after banks 0 and 1 (run
  # p19c).
  set parents {}
  if {$gated_tree_scope eq "all"} {
    foreach iterm [dict get $group pins] {
      set point [beside_pin $iterm]
      dict lappend parents [region_of $point] $point
    }
    dict for {region points} $parents {
      set net $branch
      if {[string match between_* $region]} {
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
        set net [add_clock_buffer ${name}_${region} $cts_root_buffer $branch [list [channel_mouth] $y]]
      }
      dict set parents $region $net
    }
  }
  set index 0
  foreach iterm [dict get $group pins] {
    set parent [expr {[dict size $parents] ? [dict get $parents [region_of [beside_pin $iterm]]] : $branch}]
    $iterm connect [add_clock_buffer ${name}_leaf_[incr index] $early_leaf_buffer $parent [pin_location $iterm]]
  }
}

# around the macros
# A load across a macro from its driver gets an entry buffer in the
# nearest clear column at the height of its group, so that both wires run
# where the router can put them. The cells are legalized first, because
# the tree builder moves clock gates to the centre of their sinks, which
# can lie over a bank.
proc clear_column {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set core [$::block getCoreArea]
  set offset [expr {round(($::macro_halo + 1.0) * $::dbu)}]
  set best {}
  foreach box $::macro_boxes {
    foreach x [list [expr {[lindex $box 0] - $offset}] [expr {[lindex $box 2] + $offset}]] {
      if {$x <= [$core xMin] || $x >= [$core xMax] || [vertical_blocked $x $y0 $y1]} continue
      set length [expr {abs($x0 - $x) + abs($x - $x1)}]
      if {$best eq "" || $length < [lindex $best 1]} {
        set best [list $x $length]
      }
    }
  }
  if {$best eq ""} {
    error "no clear column between ($x0, $y0) and ($x1, $y1)"
  }
  return [lindex $best 0]
}

proc route_around_macros {} {
  detailed_placement -max_displacement {2000 400}
  set entries 0
  foreach net [clock_tree_nets] {
    set from [driver_point $net]
    if {$from eq ""} continue
    set groups {}
    foreach iterm [net_loads $net] {
      set to [iterm_point $iterm]
      if {[crosses_macro $from $to]} {
        dict lappend groups [region_of $to] [list $iterm {*}$to]
      }
    }
    dict for {region members} $groups {
      lassign [centre $members] x y
      set buffer [new_clock_buffer clock_entry_[incr ::clock_entries] $::cts_root_buffer $net \
        [list [clear_column $from [list $x $y]] $y]]
      move_loads [lmap member $members {lindex $member 0}] [[$buffer findITerm X] getNet]
      incr entries
    }
  }
  puts "clock entry buffers $entries"
  update_timing
}
set clock_entries 0

# A level can hold every clock wire to a shorter length (clock_wire_length)
# than the early branches' buffering.
if {![info exists clock_wire_length]} {
  set clock_wire_length $early_wire_length
}
route_around_macros
repair_clock_nets -max_wire_length $clock_wire_length
update_timing

# repair_clock_nets buffers along a straight estimate of each wire, which
# can cross a bank, so the loads that it left across a macro get entries
route_around_macros

# Which loads the slew limit holds is a level setting (clock_slew_loads):
# the registers', macros' and clock gates' clock pins (leaves, the default),
# or the registers' and macros' alone (sinks), which are the pins that
# sign-off holds to its limit.
if {![info exists clock_slew_loads]} {
  set clock_slew_loads leaves
}
if {$clock_slew_loads ni {leaves sinks}} {
  error "clock_slew_loads is $clock_slew_loads, not leaves or sinks"
}
proc slew_held {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  if {$::clock_slew_loads eq "leaves" && [regexp {^sg13g2_(slgcp|lgcp)} $master]} {
    return 1
  }
  return [expr {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $master]}]
}

# gate balance
# A gate whose registers are late against the mean of their clock is moved to
# an earlier net of the main tree, and a gate whose registers are early gets
# delay cells ahead of its clock pin. Only a level that keeps the tree
# builder's gated trees sets rounds.
set gate_balance_tolerance 0.1
if {![info exists gate_balance_rounds]} {
  set gate_balance_rounds 0
}
set gate_entry_buffer sg13g2_buf_8
# the entry buffer costs about one tree level and its buffered wire about
# 0.5 ns per mm at the slow corner, and each ns of extra advance on the
# chosen net is weighed like 1 mm of wire
set gate_entry_delay 0.15
set gate_wire_delay 0.0005
set gate_advance_weight 1000.0

proc clock_gates {} {
  return [lmap inst [$::block getInsts] {expr {[[$inst getMaster] getName] eq $::clock_gate_master ? $inst : [continue]}}]
}

# mean arrival of each clock's registers and every register's arrival, in
# ns at the slow corner
proc slow_register_arrivals {} {
  sta::worst_slack_cmd max
  set means {}
  set arrivals {}
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins clock_means
    if {![dict size $pins]} continue
    dict set means $name [expr {[dict get $clock_means slow] * 1e9}]
    dict for {pin corners} $pins {
      dict set arrivals [get_full_name $pin] [expr {[dict get $corners slow] * 1e9}]
    }
  }
  return [list $means $arrivals]
}

# a gate's clock, its registers' mean arrival and how much later that is
# than the clock's mean
proc gate_lateness {gate means arrivals} {
  set clock [clock_port [$gate findITerm CLK]]
  lassign [tree_below [[$gate findITerm GCLK] getNet]] sinks
  set times {}
  foreach iterm $sinks {
    set name [get_full_name [iterm_pin $iterm]]
    if {[dict exists $arrivals $name]} {
      lappend times [dict get $arrivals $name]
    }
  }
  if {![llength $times] || ![dict exists $means $clock]} {
    return [list $clock 0 0.0 0.0]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $clock [llength $times] $mean [expr {$mean - [dict get $means $clock]}]]
}

# gated trees against their clocks
# A gate and its copies are reported as one, with each copy named after
# its gate.
proc report_gated_trees {file} {
  lassign [slow_register_arrivals] means arrivals
  set gates {}
  foreach gate [clock_gates] {
    regsub {_copy_[0-9]+$} [$gate getName] {} name
    dict lappend gates $name $gate
  }
  set rows {}
  dict for {name copies} $gates {
    set clock [clock_port [[lindex $copies 0] findITerm CLK]]
    set times {}
    foreach gate $copies {
      lassign [tree_below [[$gate findITerm GCLK] getNet]] sinks
      foreach iterm $sinks {
        set pin [get_full_name [iterm_pin $iterm]]
        if {[dict exists $arrivals $pin]} {
          lappend times [dict get $arrivals $pin]
        }
      }
    }
    if {![llength $times] || ![dict exists $means $clock]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend rows [list $name $clock [llength $copies] [llength $times] $mean [expr {$mean - [dict get $means $clock]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  set channel [open $file w]
  dict for {clock mean} $means {
    set own [lmap row $rows {expr {[lindex $row 1] eq $clock ? $row : [continue]}}]
    if {![llength $own]} continue
    set lateness [lmap row $own {lindex $row 5}]
    puts $channel [format "%s register mean %.3f ns at the slow corner, %d gates on %d leaves, gated registers' means against it from %.3f to %.3f ns, registers from %.3f to %.3f ns" \
      $clock $mean [llength $own] [tcl::mathop::+ {*}[lmap row $own {lindex $row 2}]] \
      [tcl::mathfunc::min {*}$lateness] [tcl::mathfunc::max {*}$lateness] \
      [tcl::mathfunc::min {*}[lmap row $own {lindex $row 6}]] [tcl::mathfunc::max {*}[lmap row $own {lindex $row 7}]]]
  }
  puts $channel [format "%-56s %-10s %6s %5s %9s %9s %9s %9s" gate clock copies sinks "mean ns" "late ns" "first ns" "last ns"]
  foreach row [lsort -real -decreasing -index 5 $rows] {
    puts $channel [format "%-56s %-10s %6d %5d %9.3f %9.3f %9.3f %9.3f" {*}$row]
  }
  close $channel
}

# nets from a clock port through buffers, short of the gates and of the
# early branches. Nets below an inverter are left out, since a gate moved
# there would be clocked on the other edge.
proc main_tree_nets {clock} {
  set roots [lmap group $::groups {format %s_root [dict get $group name]}]
  set nets {}
  set queue [list [[$::block findBTerm $clock] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets $net]} continue
    dict set nets $net 1
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[$inst getName] in $roots || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [lmap net [dict keys $nets] {expr {[$net getFirstOutput] eq "NULL" ? [continue] : $net}}]
}

# buffers left driving nothing are taken out up to the first shared net
proc remove_unloaded {name} {
  set net [$::block findNet $name]
  while {$net ne "NULL" && ![llength [net_loads $net]] && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc move_late_gates {round} {
  lassign [slow_register_arrivals] means arrivals
  set late {}
  foreach gate [clock_gates] {
    lassign [gate_lateness $gate $means $arrivals] clock count mean lateness
    if {$lateness > $::gate_balance_tolerance} {
      dict lappend late $clock [list $gate $lateness]
    }
  }

  set moved 0
  set kept 0
  set old_nets {}
  dict for {clock gates} $late {
    set candidates {}
    foreach net [main_tree_nets $clock] {
      set driver [$net getFirstOutput]
      lappend candidates [list $net [pin_clock_arrival $driver slow] [iterm_point $driver] [llength [net_loads $net]]]
    }
    foreach entry $gates {
      lassign $entry gate lateness
      set clock_pin [$gate findITerm CLK]
      set to [iterm_point $clock_pin]
      set target [expr {[pin_clock_arrival $clock_pin slow] - $lateness}]
      set best {}
      set index 0
      foreach candidate $candidates {
        lassign $candidate net arrival from loads
        set distance [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($::dbu)}]
        set spare [expr {$target - $arrival - $::gate_entry_delay - $distance * $::gate_wire_delay}]
        if {$spare >= 0 && $loads < $::clock_fanout_limit && ![crosses_macro $from $to]} {
          set score [expr {$distance + $spare * $::gate_advance_weight}]
          if {$best eq "" || $score < [lindex $best 1]} {
            set best [list $index $score]
          }
        }
        incr index
      }
      if {$best eq ""} {
        puts [format "gate balance %s: %s %.3f ns late, no earlier net with a free load" $round [$gate getName] $lateness]
        incr kept
        continue
      }
      set index [lindex $best 0]
      lassign [lindex $candidates $index] net arrival
      lset candidates $index 3 [expr {[lindex $candidates $index 3] + 1}]
      lappend old_nets [[$clock_pin getNet] getName]
      set entry_buffer [new_clock_buffer gate_entry_[incr ::gate_entries] $::gate_entry_buffer $net \
        [[[$net getFirstOutput] getInst] getLocation]]
      move_loads [list $clock_pin] [[$entry_buffer findITerm X] getNet]
      incr moved
    }
  }
  foreach name $old_nets {
    remove_unloaded $name
  }
  puts "gate balance $round: $moved gates moved, $kept late gates kept"
  if {$moved} {
    update_timing
    route_around_macros
    repair_clock_nets -max_wire_length $::early_wire_length
    update_timing
    route_around_macros
  }
  return $moved
}
set gate_entries 0

report_gated_trees $out/reports/cts_gated_trees_built.rpt
for {set round 1} {$round <= $gate_balance_rounds} {incr round} {
  if {![move_late_gates $round]} break
}

# Early gates get one delay cell each to measure the step, then the rest
# at once.
proc delay_early_gates {} {
  lassign [slow_register_arrivals] means arrivals
  set early {}
  foreach gate [clock_gates] {
    lassign [gate_lateness $gate $means $arrivals] clock count mean lateness
    if {$count && $lateness < -$::gate_balance_tolerance} {
      set clock_pin [$gate findITerm CLK]
      set first [insert_clock_delay {} [list $clock_pin] 1 [microns [$gate getLocation]] gate]
      lappend early [list $gate $lateness $first $clock]
    }
  }
  if {![llength $early]} return
  update_timing
  lassign [slow_register_arrivals] unused arrivals
  set cells 0
  foreach entry $early {
    lassign $entry gate before first clock
    lassign [gate_lateness $gate $means $arrivals] clock count mean after
    set step [expr {$after - $before}]
    set count [expr {$step > 0 ? int(round((-$before - $step) / $step)) : 0}]
    if {$count > 0} {
      insert_clock_delay {} $first $count [microns [$gate getLocation]] gate
      incr cells $count
    }
  }
  update_timing
  puts "gate balance: [llength $early] early gates, [expr {$cells + [llength $early]}] delay cells"
}
if {$gate_balance_rounds > 0} {
  delay_early_gates
}

# trunk taps
# The taps' trees differ in their mean, whether planted or built by the
# tree builder, which balances no gated tree below a tap (run t20b). Every tap
# more than tap_tolerance ahead of the latest one
# gets delay cells ahead of its buffer. The first cell drives the tap's
# sg13g2_buf_16 and makes a larger step than the cells put ahead of it, so
# the taps are measured again and delayed again, in up to tap_rounds rounds.
set tap_tolerance 0.05
set tap_rounds 3

proc tap_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} [[$inst getMaster] getName]]} {
        lappend sinks [get_full_name [iterm_pin $iterm]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc tap_means {} {
  lassign [slow_register_arrivals] means arrivals
  set result {}
  foreach name $::trunk_taps {
    set times {}
    foreach pin [dict get $::tap_sinks $name] {
      if {[dict exists $arrivals $pin]} {
        lappend times [dict get $arrivals $pin]
      }
    }
    dict set result $name [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}]
  }
  return $result
}

proc report_taps {label tap_means} {
  dict for {name mean} $tap_means {
    puts [format "clock trunk %s: %-28s %5d sinks, register mean %.3f ns at the slow corner" \
      $label $name [llength [dict get $::tap_sinks $name]] $mean]
  }
}

proc balance_taps {round} {
  set before [tap_means]
  report_taps "round $round" $before
  set latest [tcl::mathfunc::max {*}[dict values $before]]
  set early {}
  foreach name $::trunk_taps {
    set excess [expr {$latest - [dict get $before $name]}]
    if {$excess <= $::tap_tolerance} continue
    set input [[[[$::block findNet $name] getFirstOutput] getInst] findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {[string match *_delay_* [[$driver getInst] getName]]} {
      set input [[$driver getInst] findITerm A]
    }
    set location [microns [[$input getInst] getLocation]]
    set first [insert_clock_delay {} [list $input] 1 $location $name]
    lappend early [list $name $excess $first $location]
  }
  if {![llength $early]} {
    return 0
  }
  update_timing
  set after [tap_means]
  set cells [llength $early]
  foreach entry $early {
    lassign $entry name excess first location
    set step [expr {[dict get $after $name] - [dict get $before $name]}]
    set count [expr {$step > 0 ? int(round(($excess - $step) / $step)) : 0}]
    if {$count > 0} {
      insert_clock_delay {} $first $count $location $name
      incr cells $count
    }
  }
  update_timing
  puts "clock trunk round $round: [llength $early] taps delayed by $cells cells"
  return $cells
}

if {[llength $trunk_taps]} {
  set tap_sinks {}
  foreach name $trunk_taps {
    dict set tap_sinks $name [tap_sinks [$block findNet $name]]
  }
  for {set round 1} {$round <= $tap_rounds} {incr round} {
    if {![balance_taps $round]} break
  }
  report_taps balanced [tap_means]
}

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

# The port's delay is measured again after it is added, and a level can
# allow more than one round (early_trim_rounds).
if {![info exists early_trim_rounds]} {
  set early_trim_rounds 1
}
for {set round 1} {$round <= $early_trim_rounds} {incr round} {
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
  if {$shortfall <= $early_clock_tolerance} break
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

report_gated_trees $out/reports/cts_gated_trees.rpt

write_slack_summary $out/reports/cts_summary.rpt "clock tree, estimated parasitics"
set channel [open $out/reports/cts_summary.rpt a]
puts $channel "instances [llength [$block getInsts]]"
lassign [starting_utilization] cell_area row_area utilization
puts $channel [format "utilization %.1f%%" [expr {100 * $utilization}]]
close $channel
report_design_area

# the number of cells from its clock port to each sink of the tree
proc sink_depths {} {
  set depths {}
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$::block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [list [$bterm getNet] 0]
      }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} [[$inst getMaster] getName]]} {
        dict set depths $iterm $depth
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $depths
}

# clock tree check
# Every clock net must drive at most clock_fanout_limit loads, keep the
# estimated slew at each load within cts_slew_limit at cts_slew_corner, and
# reach no load across a macro. The stage stops if any net misses.
proc check_clock_tree {file} {
  set misses {}
  set worst {0.0 none}
  set nets [clock_tree_nets]
  foreach net $nets {
    set loads [net_loads $net]
    set fanout [expr {[llength $loads] + [llength [$net getBTerms]] - ([$net getFirstOutput] eq "NULL")}]
    set reasons {}
    if {$fanout > $::clock_fanout_limit} {
      lappend reasons "fanout $fanout"
    }
    set from [driver_point $net]
    set slowest 0.0
    foreach iterm $loads {
      if {[slew_held $iterm]} {
        set slowest [expr {max($slowest, [load_slew [iterm_pin $iterm] 1])}]
      }
      if {$from ne "" && [crosses_macro $from [iterm_point $iterm]]} {
        lappend reasons "[[$iterm getInst] getName] across a macro"
      }
    }
    if {$slowest > [lindex $worst 0]} {
      set worst [list $slowest [$net getName]]
    }
    if {$slowest > $::cts_slew_limit} {
      lappend reasons [format "slew %.3f ns" $slowest]
    }
    if {[llength $reasons]} {
      lappend misses [list [$net getName] [join $reasons ", "]]
    }
  }
  set channel [open $file w]
  puts $channel [format "clock nets %d, fanout limit %d, slew limit %.3f ns at the %s corner on %s loads" \
    [llength $nets] $::clock_fanout_limit $::cts_slew_limit $::cts_slew_corner $::clock_slew_loads]
  puts $channel [format "worst slew %.3f ns on %s" {*}$worst]
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} continue
    foreach corner {slow fast} {
      set mean [dict get $means $corner]
      set arrivals [lmap {pin corners} $pins {dict get $corners $corner}]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set latest [tcl::mathfunc::max {*}$arrivals]
      puts $channel [format "%s register arrival at the %s corner: mean %.3f ns, earliest %.3f ns, latest %.3f ns, spread %.3f ns, %d registers" \
        $name $corner [expr {$mean * 1e9}] [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {($latest - $earliest) * 1e9}] [dict size $pins]]
    }
  }
  set depths {}
  dict for {iterm depth} [sink_depths] {
    dict incr depths $depth
  }
  puts $channel "cells from a clock port to a sink, with the number of sinks: [lsort -integer -stride 2 -index 0 $depths]"
  puts $channel "nets over a limit [llength $misses]"
  foreach miss $misses {
    puts $channel [format "  %-64s %s" {*}$miss]
  }
  close $channel
  puts [read [open $file]]
  return [llength $misses]
}

if {[check_clock_tree $out/reports/cts_clock_check.rpt]} {
  error "clock nets over a limit, listed in $out/reports/cts_clock_check.rpt"
}

write_checkpoint cts
