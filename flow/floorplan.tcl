source flow/common.tcl

read_physical
read_views {slow fast}
read_verilog $out/synth.v
link_design $top
read_constraints flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match [string map {\[ \\[ \] \\]} $pattern] [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  if {![llength $found]} {
    error "no port matches $patterns"
  }
  return [lsort -dictionary $found]
}

# spreads each group's ports evenly over its share of the edge between from
# and to, in the order the groups are given and bit order within a group.
proc place_pin_groups {groups edge from to layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr {[$layer getWidth] / double($::dbu)}]
  set track [expr {[$layer getDirection] eq "VERTICAL" ? 0.48 : 0.42}]
  set gap [expr {4 * $track}]
  set total 0
  foreach {group patterns} $groups {
    set ports($group) [ports_matching $patterns]
    incr total [llength $ports($group)]
  }
  set step [expr {($to - $from - $gap * ([dict size $groups] - 1)) / $total}]
  if {$step < $track} {
    error "$total pins do not fit on the $edge edge between $from and $to"
  }
  set die [$::block getDieArea]
  set position [expr {$from + $step / 2}]
  foreach {group patterns} $groups {
    foreach port $ports($group) {
      set along [expr {round($position / $track) * $track}]
      switch $edge {
        north { set location [list $along [expr {[$die yMax] / double($::dbu)}]] }
        south { set location [list $along 0] }
        west  { set location [list 0 $along] }
        east  { set location [list [expr {[$die xMax] / double($::dbu)}] $along] }
      }
      set size [expr {$edge in {north south} ? [list $width 1.0] : [list 1.0 $width]}]
      place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
      set position [expr {$position + $step}]
    }
    set position [expr {$position + $gap}]
  }
}

# the ABC buffers are dropped here, before sizing, because repair_design
# rebuilds the buffering from placed wires anyway.
remove_buffers

# cell area with every flop in its scan version and a tie cell for every
# tied pin, as they will stand after global placement
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  set copies 1
  if {[info exists scan_master($name)]} {
    set master [[ord::get_db] findMaster $scan_master($name)]
  } elseif {[string match sg13g2_tie* $name]} {
    set net [[lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm getIoType}] OUTPUT]] getNet]
    set copies [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  set cell_area [expr {$cell_area + $copies * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "cell area with scan flops: %.0f um2" $cell_area]

# the kit's own tracks miss the cell pins, so Metal1 to Metal5 follow the
# cell grid instead.
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc cut_macro_rows {} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus FIRM
    }
  }
  cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo
}

source flow/floorplan_$level.tcl

# routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set tech [ord::get_db_tech]
$block setMinRoutingLayer [[$tech findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $max_routing_layer] getRoutingLevel]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "port [$bterm getName] has no place on the die"
  }
}

report_design_area
write_checkpoint floorplan
