source flow/common.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$out/global_place.odb"}]
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set violations {}

proc violation {text} {
  lappend ::violations $text
  puts "VIOLATION $text"
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc instances_of_master {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc ports_matching {pattern} {
  set pattern [string map {\[ \\[ \] \\]} $pattern]
  return [lmap bterm [$::block getBTerms] {expr {[string match $pattern [$bterm getName]] ? $bterm : [continue]}}]
}

# the edge a port's pin stands on, and its position along that edge.
proc pin_side {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die $::die
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} { return [list north $x] }
  if {[$box yMin] == [$die yMin]} { return [list south $x] }
  if {[$box xMin] == [$die xMin]} { return [list west $y] }
  if {[$box xMax] == [$die xMax]} { return [list east $y] }
  return [list none 0]
}

proc check_pins {pattern side {from ""} {to ""}} {
  set ports [ports_matching $pattern]
  if {![llength $ports]} {
    violation "no port matches $pattern"
  }
  foreach bterm $ports {
    lassign [pin_side $bterm] edge position
    if {$edge ne $side} {
      violation "port [$bterm getName] is on the $edge edge, not $side"
    } elseif {$from ne "" && ($position < $from || $position > $to)} {
      violation [format "port %s at %.1f um is outside %.1f to %.1f um on the %s edge" \
        [$bterm getName] [um $position] [um $from] [um $to] $side]
    }
  }
}

proc check_orientation {inst expected} {
  if {[$inst getOrient] ne $expected} {
    violation "[$inst getName] is [$inst getOrient], expected $expected"
  }
}

proc check_layers {signal_top} {
  set level [[$::tech findLayer $signal_top] getRoutingLevel]
  if {[$::block getMaxRoutingLayer] != $level} {
    violation "max routing layer is level [$::block getMaxRoutingLayer], expected $signal_top"
  }
}

# keep-outs
# no row, and so no standard cell, may reach into a macro's halo.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu) - 1}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] + $halo && [$area xMax] > [$box xMin] - $halo &&
        [$area yMin] < [$box yMax] + $halo && [$area yMax] > [$box yMin] - $halo} {
      violation "row [$row getName] reaches into the halo of [$inst getName]"
      break
    }
  }
}

# scan chains
# each chain is traced from its scan_in port through the SCD pins to its
# scan_out port, through any buffers on the way.
proc follow {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      lappend found {*}[follow [[$inst findITerm X] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set chained {}
set lengths {}
foreach {chain expected_clock} $scan_chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    violation "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set members {}
  set end ""
  while {$net ne "NULL" && [llength $members] < 1000000} {
    set next [follow $net]
    set flops [lmap item $next {expr {[lindex $item 0] eq "flop" ? [lindex $item 1] : [continue]}}]
    set ports [lmap item $next {expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [continue]}}]
    if {[llength $ports]} {
      set end [[lindex $ports 0] getName]
      break
    }
    if {[llength $flops] != 1} {
      violation "chain $chain forks or stops after [llength $members] flops"
      break
    }
    set flop [lindex $flops 0]
    if {[dict exists $chained [$flop getName]]} {
      violation "flop [$flop getName] is in chain $chain and chain [dict get $chained [$flop getName]]"
      break
    }
    dict set chained [$flop getName] $chain
    lappend members $flop
    set net [[$flop findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    violation "chain $chain ends at '$end', not scan_out\[$chain\]"
  }
  if {![llength $members]} {
    violation "chain $chain is empty"
    continue
  }
  foreach flop $members {
    set clock [clock_port [$flop findITerm CLK]]
    if {$clock ne $expected_clock} {
      violation "chain $chain ($expected_clock) holds [$flop getName] on '$clock'"
      break
    }
  }
  if {[string match $sync_first_stage [[lindex $members end] getName]]} {
    violation "chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
  }
  dict lappend lengths $expected_clock [llength $members]
  puts "chain $chain on $expected_clock: [llength $members] flops"
}
dict for {clock counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    violation "chains on $clock are not balanced: $counts"
  }
}
set unchained 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
}
if {$unchained} {
  violation "$unchained scan flops are in no chain"
}

switch $level {
  ray_engine {
    # starting utilization
    # the outline is rounded to whole strap pitches and rows, and the tie and
    # scan cells are estimated before placement, so two points are allowed.
    lassign [starting_utilization] cell_area row_area utilization
    puts [format "starting utilization %.1f%% (%.0f um2 of cells over %.0f um2 of rows)" \
      [expr {100 * $utilization}] $cell_area $row_area]
    if {abs($utilization - $target_utilization) > 0.02} {
      violation [format "starting utilization %.1f%% is not within 2 points of %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
    }

    # banks
    set banks [instances_of_master $bank_master]
    if {[llength $banks] != 4} {
      violation "expected 4 banks, found [llength $banks]"
    } else {
      foreach inst $banks orient {R0 MX R0 MX} {
        check_orientation $inst $orient
        if {[[$inst getBBox] xMin] - [$core xMin] > round($row_height * $dbu)} {
          violation "[$inst getName] is not at the west edge of the core"
        }
      }
      lassign [lmap inst $banks {$inst getBBox}] bank_0 bank_1 bank_2 bank_3
      set channel_a [um [expr {[$bank_0 yMin] - [$bank_1 yMax]}]]
      set channel_b [um [expr {[$bank_2 yMin] - [$bank_3 yMax]}]]
      set seam [um [expr {[$bank_1 yMin] - [$bank_2 yMax]}]]
      puts [format "channel A %.1f um, channel B %.1f um, banks 1 and 2 %.2f um apart" $channel_a $channel_b $seam]
      if {$channel_a <= 2 * $macro_halo || $channel_b <= 2 * $macro_halo} {
        violation "the banks are not in north-to-south order with open channels"
      }
      if {$seam < $bank_gap || $seam > $bank_gap + $row_height} {
        violation [format "banks 1 and 2 are %.2f um apart, not back to back with %.1f um between them" $seam $bank_gap]
      }
    }

    # pins
    set logic_x0 [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] xMax}]]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      check_pins [$bterm getName] north $logic_x0 [$die xMax]
    }

    check_layers Metal5
  }

  renderer {
    # outline
    set aspect [expr {[$die dx] / double([$die dy])}]
    puts [format "die %.1f x %.1f um, aspect %.2f" [um [$die dx]] [um [$die dy]] $aspect]
    if {$aspect < 3.6 || $aspect > 4.4} {
      violation [format "aspect %.2f is not about 4:1" $aspect]
    }

    # partitions
    set engines [instances_of_master ray_engine]
    if {[llength $engines] != 4} {
      violation "expected 4 partitions, found [llength $engines]"
    }
    foreach inst $engines {
      check_orientation $inst R0
      if {[[$inst getBBox] yMin] != [$die yMin]} {
        violation "[$inst getName] does not abut the south edge"
      }
    }
    foreach west [lrange $engines 0 end-1] east [lrange $engines 1 end] {
      set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      puts [format "channel %s to %s: %.2f um" [$west getName] [$east getName] $channel]
      if {$channel <= 0 || $channel > $partition_channel + 0.001} {
        violation [format "channel between %s and %s is %.2f um" [$west getName] [$east getName] $channel]
      }
    }

    # staging buffers
    set staging [instances_of_master $staging_master]
    if {[llength $staging] != 2 || [llength $engines] != 4} {
      violation "expected 2 staging buffers, found [llength $staging]"
    } else {
      foreach inst $staging engine [lrange $engines 1 2] {
        check_orientation $inst R0
        set box [$inst getBBox]
        if {[$core yMax] - [$box yMax] > round($row_height * $dbu)} {
          violation "[$inst getName] is not top-aligned"
        }
        set column [[$engine getBBox] xMin]
        if {[$box xMin] < $column || [$box xMin] > $column + round($macro_halo * $dbu)} {
          violation "[$inst getName] does not stand above the bank column of [$engine getName]"
        }
      }

      # pins
      lassign $staging west_buffer east_buffer
      check_pins fill_* north [[$west_buffer getBBox] xMax] [[$east_buffer getBBox] xMin]
      check_pins pix_* south [[[lindex $engines 1] getBBox] xMax] [[[lindex $engines 2] getBBox] xMin]
    }
    check_pins cmd_* west
    check_pins scan_* west
    check_pins clk_* north
    check_pins rst_* north

    check_layers TopMetal1
  }
}

if {[llength $violations]} {
  puts "check_floorplan: [llength $violations] violations in $database"
  exit 1
}
puts "check_floorplan: $database is clean"
