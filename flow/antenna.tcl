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

# markers that the last detailed route left. The report is written even when
# it is empty, so a missing one means the router did not finish.
proc router_markers {file} {
  if {![file exists $file]} {
    error "detailed route wrote no report $file"
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Rounds and diodes are numbered on from the stage's earlier calls, so that
# a stage can run the rounds more than once. Diodes carry the stage's name
# (route_antenna_N, eco_antenna_N), since the ECO works on a database that
# already holds the route stage's diodes and odb::dbInst_create returns NULL
# for a name that exists.
proc antenna_rounds {stage rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
  set out $::out
  set prefix ${stage}_antenna_

  set index 0
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}(\[0-9\]+)\$" [$inst getName] -> number]} {
      set index [expr {max($index, $number)}]
    }
  }
  if {![info exists ::antenna_round_count($stage)]} {
    set ::antenna_round_count($stage) 0
  }
  set first $::antenna_round_count($stage)

  set diodes 0
  set rerouted {}
  set markers ""
  set pins [antenna_pins $out/reports/${stage}_antennas_$first.rpt]
  set report $out/reports/${stage}_antennas_$first.rpt
  set round 0
  while {$round < $rounds && [llength $pins]} {
    incr round
    set number [expr {$first + $round}]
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
        error "antenna round $number: no pin $inst_name/$term"
      }
      set net [$iterm getNet]
      set name $prefix[incr index]
      set diode [odb::dbInst_create $block $master $name]
      if {$diode eq "NULL"} {
        error "antenna round $number: diode $name could not be created"
      }
      incr diodes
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
      lappend rerouted [$net getName]
    }
    global_route -end_incremental -allow_congestion -congestion_iterations $::congestion_iterations \
      -congestion_report_file $out/reports/${stage}_congestion_antenna_$number.rpt
    file delete $out/reports/${stage}_drc.rpt
    detailed_route -output_drc $out/reports/${stage}_drc.rpt \
      -droute_end_iter $::route_end_iteration -verbose 1
    set markers [router_markers $out/reports/${stage}_drc.rpt]

    set report $out/reports/${stage}_antennas_$number.rpt
    set pins [antenna_pins $report]
    puts "$stage antenna round $number: $diodes diodes, [llength $pins] faulty pins left, $markers router markers"
  }
  file copy -force $report $out/reports/${stage}_antennas.rpt
  incr ::antenna_round_count($stage) [expr {$round + 1}]
  return [dict create rounds $round diodes $diodes pins [llength $pins] \
    nets [lsort -unique $rerouted] markers $markers]
}
