# antennas on the detailed routes
# Each round puts a diode beside each faulty gate pin and beside each
# boundary pin that has none, legalizes only the diodes, takes out the wires
# of their nets and routes those nets again.
# The incremental global route keeps the overflow that the first global
# route left (-allow_congestion). repair_antennas does its own incremental
# global route, which marked the top's guides as congested, and the detailed
# router then refused them (DRT-0352, run t11).

# boundary pins
# check_antennas sees only the level's own wires, while a boundary net also
# holds metal that it does not see: the wires inside a macro and, once the
# level is placed in the level above, that level's wires. A gate on such a
# net is therefore protected where it stands, by a diode that the metal
# next to it joins. The boundary pins are each input pin of a macro (a
# partition or an SRAM) and each gate input that a level input port or a
# macro output drives. A pin is protected when a diode or a driver (whose
# diffusion serves as one) stands within boundary_diode_reach of it, and a
# macro pin within that reach beyond the macro's halo, since the halo keeps
# the cells away from the macro's edge.
#
# Joined by 30 um of 0.2 um wire on each of two layers, a gate of 0.109 um2
# (the input of sg13g2_dlygate4sd3_1) reaches a ratio of about 110 against
# 200. In a trial on the partition's placed database, before its clock
# tree, legalization left 32 of 2,085 pins with no diode that near; the
# antenna rounds after the detailed route give each such pin another.
set boundary_diode_reach 30.0

proc box_distance {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [expr {$dx + $dy}]
}

# the boxes of the diodes and drivers on a net, which protect its gates,
# and the pins that its diodes were put for
proc net_protectors {net} {
  set boxes {}
  set targets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getName] eq $::antenna_cell} {
      lappend boxes [$inst getBBox]
      set target [odb::dbStringProperty_find $inst antenna_pin]
      if {$target ne "NULL"} {
        lappend targets [$target getValue]
      }
    } elseif {[$iterm isOutputSignal]} {
      lappend boxes [$inst getBBox]
    }
  }
  return [list $boxes $targets]
}

proc pin_protected {iterm boxes reach} {
  set box [$iterm getBBox]
  foreach protector $boxes {
    if {[box_distance $box $protector] <= $reach} {
      return 1
    }
  }
  return 0
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

# Returns the boundary pins with no diode or driver within reach, each as
# instance and pin name: with "open", those that no diode was put for yet;
# with "far", those whose diode legalization put beyond the reach. A pin
# gets one diode, so that a crowded row does not draw a new one in each
# round (run p28a: 192 pins in each of the route stage's rounds).
proc boundary_pins {{which open}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::boundary_diode_reach * $dbu)}]
  set macro_reach [expr {round(($::boundary_diode_reach + $::macro_halo) * $dbu)}]
  set pins {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [signal_net [$bterm getNet]]} {
      lappend nets [$bterm getNet]
    }
  }
  set candidates {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![signal_net [$iterm getNet]]} continue
      if {[$iterm isInputSignal]} {
        lappend candidates [list $iterm [net_protectors [$iterm getNet]] $macro_reach]
      } elseif {[$iterm isOutputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set protectors [net_protectors $net]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master getName] eq $::antenna_cell} continue
      lappend candidates [list $iterm $protectors $reach]
    }
  }
  foreach candidate $candidates {
    lassign $candidate iterm protectors pin_reach
    lassign $protectors boxes targets
    if {[pin_protected $iterm $boxes $pin_reach]} continue
    set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    set given [expr {[join $pin /] in $targets}]
    if {($which eq "far") == $given} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Puts a diode at each pin, named with the prefix and the first free number
# after *count_var, and returns the pins' nets. The diodes are left to be
# legalized.
proc place_diodes {prefix pins count_var} {
  upvar 1 $count_var count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
  set nets {}
  foreach pin $pins {
    lassign $pin inst_name term
    # the report gives the database's names, escapes included
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $term]] eq "NULL"} {
      error "antenna diodes: no pin $inst_name/$term"
    }
    set net [$iterm getNet]
    set name [format "%s_antenna_%d" $prefix [incr count]]
    while {[$block findInst $name] ne "NULL"} {
      set name [format "%s_antenna_%d" $prefix [incr count]]
    }
    set diode [odb::dbInst_create $block $master $name]
    if {$diode eq "NULL"} {
      error "antenna diodes: no diode $name"
    }
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    odb::dbStringProperty_create $diode antenna_pin "$inst_name/$term"
    lappend nets $net
  }
  return [lsort -unique $nets]
}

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

proc router_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}

# Returns the rounds run, the diodes placed, the faulty pins left, the
# boundary pins left with no diode and those whose diode stands beyond the
# reach (boundary_pins). Diodes are named with the prefix, so that
# the stages that run rounds after one another never make the same name
# twice.
proc antenna_rounds {prefix rounds congestion_iterations} {
  set block [ord::get_db_block]
  set reports $::out/reports/$prefix
  set round 0
  set diodes 0
  set faulty [antenna_pins ${reports}_antennas_0.rpt]
  set boundary [boundary_pins]
  puts "$prefix antenna round 0: [llength $faulty] faulty pins, [llength $boundary] boundary pins without a diode"
  while {$round < $rounds && [llength $faulty] + [llength $boundary]} {
    incr round
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set nets [place_diodes $prefix [lsort -unique [concat $faulty $boundary]] diodes]
    global_connect
    detailed_placement -max_displacement {2000 400}
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    # No congestion report is asked of the incremental route: its file name
    # reached the router garbled, and each top ECO pass of release 1.2
    # wrote its report to a file named by a control character or '!' in
    # the working folder. In a trial of a21c5c5's ECO stage the name was
    # '/', and the pass stopped on it (ODB-0269).
    global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations
    detailed_route -output_drc ${reports}_drc.rpt -droute_end_iter $::route_end_iteration -verbose 1
    set faulty [antenna_pins ${reports}_antennas_$round.rpt]
    set boundary [boundary_pins]
    puts "$prefix antenna round $round: $diodes diodes in all, [llength $faulty] faulty pins left, [llength $boundary] boundary pins without a diode"
  }
  check_antennas -report_file ${reports}_antennas.rpt
  set far [llength [boundary_pins far]]
  puts "$prefix antenna rounds: $far boundary pins with their diode beyond the reach"
  return [list $round $diodes [llength $faulty] [llength $boundary] $far]
}
