# timing of one level at one corner in the functional mode, on the globally
# routed database with the flow's estimate (VIEW estimate) or on the routed
# database with an extracted SPEF (VIEW extracted). ENDPOINTS lists max or
# min, an endpoint and its startpoint at sign-off, one to a line.
source flow/common.tcl

set corner $::env(CORNER)
set view $::env(VIEW)
set prefix $::env(OUT)
if {[info exists ::env(RC)]} {
  set rc_script $::env(RC)
}
foreach name {DB ENDPOINTS} {
  if {![file exists $::env($name)]} {
    error "$name: no file $::env($name)"
  }
}

read_views [list $corner]
read_db $::env(DB)
set block [ord::get_db_block]

# parasitics
# The SPEF is read before the constraints and again after them, as sign-off
# does, because the port delays are taken from the clock arrivals at the
# registers.
proc read_extracted {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
}

set ::clock_tree_built 1
if {$view eq "extracted"} {
  read_extracted
  read_constraints func
  set_propagated_clock [all_clocks]
  read_extracted
} elseif {$view eq "estimate"} {
  read_constraints func
  set_propagated_clock [all_clocks]
  puts "wire models from $rc_script"
  read_corner_rc
  estimate_parasitics -placement -spef_file $prefix.placement.spef
  estimate_parasitics -global_routing -spef_file $prefix.spef
  report_wire_length -net * -global_route -verbose -file $prefix.lengths.csv

  set channel [open $prefix.clock_nets w]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $channel [$net getName]
    }
  }
  close $channel
} else {
  error "VIEW is estimate or extracted, not $view"
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# summary
report_worst_slack -max -digits 4 > $prefix.summary
report_worst_slack -min -digits 4 >> $prefix.summary
report_tns -digits 4 >> $prefix.summary

# paths
proc endpoint_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return $pins
  }
  return [get_ports -quiet $name]
}

# a register's output pin is no startpoint, so the register is given
proc startpoint_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return [get_cells -of_objects $pins]
  }
  return [get_ports -quiet $name]
}

set report $prefix.paths.rpt
file delete $report
set found 0
set missing {}
set channel [open $::env(ENDPOINTS)]
foreach line [split [read $channel] \n] {
  if {[llength $line] < 2} continue
  lassign $line delay endpoint startpoint
  set target [endpoint_object $endpoint]
  if {![llength $target]} {
    lappend missing $endpoint
    continue
  }
  incr found
  report_checks -path_delay $delay -to $target -format full_clock_expanded -fields {input_pins} \
    -digits 4 >> $report
  if {$startpoint ne ""} {
    set source [startpoint_object $startpoint]
    if {![llength $source]} {
      lappend missing $startpoint
      continue
    }
    report_checks -path_delay $delay -from $source -to $target -format full_clock_expanded \
      -fields {input_pins} -digits 4 >> $report
  }
}
close $channel

set channel [open $prefix.missing w]
puts $channel [join $missing \n]
close $channel
puts "$view $corner: $found endpoints found, [llength $missing] names missing"
