set engines [instances_of ray_engine]
set staging [instances_of $staging_master]
if {[llength $engines] != 4 || [llength $staging] != 2} {
  error "expected 4 ray_engine and 2 $staging_master, found [llength $engines] and [llength $staging]"
}
set engine [[lindex $engines 0] getMaster]
set engine_width [expr {[$engine getWidth] / double($dbu)}]
set engine_height [expr {[$engine getHeight] / double($dbu)}]
set buffer [[lindex $staging 0] getMaster]
set buffer_width [expr {[$buffer getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer getHeight] / double($dbu)}]

# outline
# the partitions set the length, and the north strip is added above them.
# the partition width is whole strap pitches less one channel, so the
# partitions fall on the top's strap grid.
set engine_pitch [expr {$engine_width + $partition_channel}]
set die_width [expr {2 * $die_margin + 4 * $engine_width + 3 * $partition_channel}]

# the strip's rows hold the top's cells at the strip's starting
# utilization, beside the two staging buffers and their halos
set buffer_area [expr {2 * ($buffer_width + 2 * $macro_halo) * ($buffer_height + $macro_halo)}]
set strip_height [expr {$macro_halo + ($cell_area / $strip_utilization + $buffer_area) / $die_width}]
set strip_height [expr {max($strip_height, $buffer_height + 2 * $macro_halo)}]
set die_height [snap_up [expr {$engine_height + $strip_height}] $row_height]
puts [format "sized at %.0f%%: die %.2f x %.2f um" [expr {100 * $strip_utilization}] $die_width $die_height]
# the fixed outline replaces the sized one. Its width must still be that of
# the partitions and channels.
if {abs([lindex $die_outline 0] - $die_width) > 0.001} {
  error "the fixed die width [lindex $die_outline 0] um differs from the partitions' $die_width um"
}
lassign $die_outline die_width die_height
puts [format "die %.2f x %.2f um" $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 [snap_down $die_width $site_width] $die_height]
make_cell_tracks

# partitions, west to east along the south edge
foreach inst $engines index {0 1 2 3} {
  set x [expr {$die_margin + $index * $engine_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0 -exact
}

# staging buffers, top-aligned above the bank columns of engine_1 and engine_2
set buffer_y [expr {$die_height - $buffer_height}]
foreach inst $staging engine [lrange $engines 1 2] {
  set x [snap_up [expr {[[$engine getBBox] xMin] / double($dbu)}] $site_width]
  place_macro -macro_name [$inst getName] -location [list $x [snap_down $buffer_y 0.005]] -orientation R0 -exact
}

cut_macro_rows

# The channels between partitions keep no rows. What is left of them beside
# the halos is narrower than the strap pitch, so their rails would meet only
# one of the two supplies.
set strip_y [expr {round(($engine_height + $macro_halo) * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $strip_y} {
    odb::dbRow_destroy $row
  }
}

# pins
set west_buffer [[lindex $staging 0] getBBox]
set east_buffer [[lindex $staging 1] getBBox]
place_pin_groups {fill {fill_*} clock {clk_* rst_*}} north \
  [expr {[$west_buffer xMax] / double($dbu) + $macro_halo}] [expr {[$east_buffer xMin] / double($dbu) - $macro_halo}] Metal4
place_pin_groups {pixels {pix_*}} south \
  [expr {[[[lindex $engines 1] getBBox] xMax] / double($dbu) + 2}] [expr {[[[lindex $engines 2] getBBox] xMin] / double($dbu) - 2}] Metal4
place_pin_groups {commands {cmd_*} scan {scan_*}} west \
  [expr {$engine_height + $macro_halo}] [expr {$die_height - $macro_halo}] Metal3

# boundary registers
# The last register before every partition input and the first after every
# partition output stand in the rows just above its pin, and the read data
# registers of each staging buffer in the rows below its B_DOUT pins. Each
# is fixed at the free place nearest its pin, nearest row first.
set boundary_band 60.0

proc is_flop {inst} {
  return [info exists ::scan_master([[$inst getMaster] getName])]
}

# The scan stage recreates every flop that it swaps for its scan twin, and
# the new flop has no location. The flops placed here are swapped first,
# with the scan enable connected as there, so that the scan stage passes
# over them.
proc scan_twin {inst} {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $::block [[ord::get_db] findMaster $::scan_master($master_name)] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect [[$::block findBTerm scan_en] getNet]
  return $flop
}

# registers wired straight to a pin: the driver of an input, the loads of an
# output
proc pin_registers {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst eq [$iterm getInst] || ![is_flop $inst]} continue
    set pin [[$other getMTerm] getName]
    if {([$iterm isInputSignal] && $pin eq "Q") || ([$iterm isOutputSignal] && $pin eq "D")} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Placement repair resizes fixed cells in place, so each flop keeps room for
# the widest drive strength of its master.
proc widest_variant {master} {
  set family [regsub {_[0-9]+$} [$master getName] ""]
  set width [$master getWidth]
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if {[regsub {_[0-9]+$} [$other getName] ""] eq $family} {
        set width [expr {max($width, [$other getWidth])}]
      }
    }
  }
  return $width
}

# requests are {flop x} pairs in dbu. Rows are taken within boundary_band of
# the edge at edge_y, on its north side (side 1) or south side (side -1).
proc place_beside_edge {requests edge_y side} {
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set distance [expr {$side > 0 ? [$box yMin] - $edge_y : $edge_y - [$box yMax]}]
    if {$distance >= 0 && $distance <= $::boundary_band * $::dbu} {
      lappend rows [list $distance $row]
      set used([$row getName]) {}
    }
  }
  set worst_x 0
  set worst_y 0
  foreach request [lsort -integer -index 1 $requests] {
    lassign $request flop x
    set width [widest_variant [$flop getMaster]]
    set best {}
    foreach entry $rows {
      lassign $entry distance row
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set want [expr {$origin + round(($x - $width / 2.0 - $origin) / double($site)) * $site}]
      set start [$box xMin]
      foreach span [concat $used([$row getName]) [list [list [$box xMax] [$box xMax]]]] {
        lassign $span taken_start taken_end
        set low [expr {$origin + int(ceil(($start - $origin) / double($site))) * $site}]
        set high [expr {$origin + int(floor(($taken_start - $width - $origin) / double($site))) * $site}]
        if {$high >= $low} {
          set position [expr {min(max($want, $low), $high)}]
          set cost [expr {abs($position + $width / 2 - $x) + $distance}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $row $position]
          }
        }
        set start [expr {max($start, $taken_end)}]
      }
    }
    if {![llength $best]} {
      error "no free place for [$flop getName] within $::boundary_band um of its pin"
    }
    lassign $best cost row position
    set used([$row getName]) [lsort -integer -index 0 [concat $used([$row getName]) [list [list $position [expr {$position + $width}]]]]]
    $flop setOrient [$row getOrient]
    $flop setLocation $position [lindex [$row getOrigin] 1]
    $flop setPlacementStatus FIRM
    set worst_x [expr {max($worst_x, abs($position + $width / 2 - $x))}]
    set worst_y [expr {max($worst_y, abs([lindex [$row getOrigin] 1] - $edge_y))}]
  }
  return [list [expr {$worst_x / double($::dbu)}] [expr {$worst_y / double($::dbu)}]]
}

# partitions
# The handshake state registers reach their pins through one gate (Partition
# ports in the specification), so they are found by name. The valid and
# ready outputs enter the same registers. Any other pin without a register
# on its net stops the stage.
set handshake_registers {
  hit_ready       u_gather.stage_valid
  fill_miss_ready u_miss.stage_valid
  rst_core_n      engine_reset_q
}
set handshake_outputs {ray_ready hit_valid fill_miss_valid}
foreach inst $engines index {0 1 2 3} {
  set requests {}
  set unregistered {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match scan_* $pin] || $pin eq "clk_core"} continue
    set flops [pin_registers $iterm]
    if {[dict exists $handshake_registers $pin]} {
      set name "[dict get $handshake_registers $pin]\\\[$index\\\]_reg"
      set flop [$block findInst $name]
      if {$flop eq "NULL"} {
        error "no register $name for [$inst getName]/$pin"
      }
      set flops [list $flop]
    }
    if {![llength $flops]} {
      if {$pin ni $handshake_outputs} {
        lappend unregistered $pin
      }
      continue
    }
    foreach flop $flops {
      if {[$flop getPlacementStatus] ne "FIRM" && [$flop getName] ni [lmap request $requests {[lindex $request 0] getName}]} {
        lappend requests [list [scan_twin $flop] [pin_x $iterm]]
      }
    }
  }
  if {[llength $unregistered]} {
    error "[$inst getName]: [llength $unregistered] pins reached through logic: [lrange [lsort -dictionary $unregistered] 0 9]"
  }
  set worst [place_beside_edge $requests [[$inst getBBox] yMax] 1]
  puts [format "%s: %d boundary registers placed, at most %.1f um along and %.1f um above their pins" \
    [$inst getName] [llength $requests] {*}$worst]
}

# staging buffers
# The read data leave each buffer on one flop each, which stands below its
# pin so that the pin drives a short wire.
foreach inst $staging {
  set requests {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach flop [pin_registers $iterm] {
      lappend requests [list [scan_twin $flop] [pin_x $iterm]]
    }
  }
  set worst [place_beside_edge $requests [expr {[[$inst getBBox] yMin] - round($macro_halo * $dbu)}] -1]
  puts [format "%s: %d read data registers placed, at most %.1f um along and %.1f um below its halo" \
    [$inst getName] [llength $requests] {*}$worst]
}

# brick fetch send registers
# Each engine's send valid register feeds only that engine's fill stage, so
# global placement drew it to the engine and left the long wire behind the
# fetch logic (-1.111 ns at placement in run t14p). The four are fixed below
# the gap between the staging buffers, so that the wire falls on the hop from
# the send register to the stage.
set west_box [[lindex $staging 0] getBBox]
set east_box [[lindex $staging 1] getBBox]
set centre [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
set requests {}
foreach inst $engines {
  set stage [[[$inst findITerm fill_valid] getNet] getFirstOutput]
  set driver [[[[$stage getInst] findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![is_flop [$driver getInst]]} {
    error "the fill stage of [$inst getName] is not fed by a register"
  }
  lappend requests [list [scan_twin [$driver getInst]] $centre]
}
set worst [place_beside_edge $requests [expr {[$west_box yMin] - round($macro_halo * $dbu)}] -1]
puts [format "fill send registers: %d placed, at most %.1f um from the centre and %.1f um below the buffers' halo" \
  [llength $requests] {*}$worst]
