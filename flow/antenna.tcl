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

proc router_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}

# Returns the rounds run, the diodes placed and the faulty pins left. Diodes
# are named with the prefix, so that the stages that run rounds after one
# another never make the same name twice.
proc antenna_rounds {prefix rounds congestion_iterations} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
  set reports $::out/reports/$prefix
  set round 0
  set diodes 0
  set pins [antenna_pins ${reports}_antennas_0.rpt]
  while {$round < $rounds && [llength $pins]} {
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
      set name [format "%s_antenna_%d" $prefix [incr diodes]]
      while {[$block findInst $name] ne "NULL"} {
        set name [format "%s_antenna_%d" $prefix [incr diodes]]
      }
      set diode [odb::dbInst_create $block $master $name]
      if {$diode eq "NULL"} {
        error "antenna round $round: no diode $name"
      }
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
    # No congestion report is asked of the incremental route: its file name
    # reached the router garbled, and each top ECO pass of release 1.2
    # wrote its report to a file named by a control character or '!' in
    # the working folder. In a trial of a21c5c5's ECO stage the name was
    # '/', and the pass stopped on it (ODB-0269).
    global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations
    detailed_route -output_drc ${reports}_drc.rpt -droute_end_iter $::route_end_iteration -verbose 1
    set pins [antenna_pins ${reports}_antennas_$round.rpt]
    puts "$prefix antenna round $round: $diodes diodes in all, [llength $pins] faulty pins left"
  }
  check_antennas -report_file ${reports}_antennas.rpt
  return [list $round $diodes [llength $pins]]
}
