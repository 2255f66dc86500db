source flow/common.tcl
source flow/settings/backend.tcl

proc input {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "bank stage budget: set $name to an existing file"
  }
  return $::env($name)
}

set database [input ODB]
set clock_report [input EARLY_CLOCK_REPORT]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$out/reports/bank_stage_budget.rpt"}]

# advance at each corner
# The flow constraints give the banks the slow corner's advance until the
# tree is built. The fast corner's advance comes out of the tree delays, so
# it is taken from the early clock report of a clock tree stage.
lassign $early_clock_pins master clock_pin slow_advance
set group_name ${master}_$clock_pin
set fast_advance ""
set channel [open $clock_report]
foreach line [split [read $channel] \n] {
  regexp "^$group_name fast advance (\[0-9.\]+) ns" $line -> fast_advance
}
close $channel
if {$fast_advance eq ""} {
  error "bank stage budget: $clock_report gives no fast advance for $group_name"
}
set advance [dict create slow $slow_advance fast $fast_advance]

read_views {slow fast}
read_db $database
read_constraints flow
read_corner_rc
estimate_parasitics -placement

set block [ord::get_db_block]
if {[$block findInst ${group_name}_root] ne "NULL"} {
  error "bank stage budget: $database has a clock tree, and the budget is made with ideal clocks"
}

set banks [get_cells -hierarchical -filter "ref_name == $master"]
if {![llength $banks]} {
  error "bank stage budget: no instance of $master in $database"
}
set clock_pins [get_pins -of_objects $banks -filter "name == $clock_pin"]
set bank_inputs {}
foreach pin [get_pins -of_objects $banks -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne $clock_pin && [get_nets -quiet -of_objects $pin] ne ""} {
    lappend bank_inputs $pin
  }
}
set bank_outputs [get_pins -of_objects $banks -filter "direction == output"]

# path terms
# Launch is the arrival at the start point's output, so for S1 it holds the
# advance and the SRAM access. Wire is the interconnect and the buffers that
# repair placed, logic every other cell.
proc is_buffer {pin} {
  return [regexp {^sg13g2_(buf|dlygate)} [get_property [get_cells -of_objects $pin] ref_name]]
}

proc path_terms {path_end} {
  set points [get_property $path_end points]
  set launch [get_property [lindex $points 1] arrival]
  set logic 0.0
  set wire 0.0
  set previous [lindex $points 1]
  foreach point [lrange $points 2 end] {
    set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
    set from [get_property $previous pin]
    set to [get_property $point pin]
    set same_cell [expr {![get_property $from is_port] && ![get_property $to is_port]
      && [get_full_name [get_cells -of_objects $from]] eq [get_full_name [get_cells -of_objects $to]]}]
    if {$same_cell && ![is_buffer $to]} {
      set logic [expr {$logic + $delay}]
    } else {
      set wire [expr {$wire + $delay}]
    }
    set previous $point
  }
  # the path end gives seconds, its points ns
  set arrival [expr {[$path_end data_arrival_time] * 1e9}]
  if {abs($launch + $logic + $wire - $arrival) > 1e-3} {
    error "bank stage budget: terms of the path to [get_full_name [$path_end pin]] add up to [expr {$launch + $logic + $wire}] ns, not $arrival ns"
  }
  return [list $launch $logic $wire [expr {[$path_end margin] * 1e9}] [expr {[$path_end slack] * 1e9}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
}

set rows {}
foreach corner {slow fast} {
  set_clock_latency [expr {-[dict get $advance $corner]}] $clock_pins
  foreach stage {S0 S1} {
    set through [expr {$stage eq "S0" ? [list -to $bank_inputs] : [list -through $bank_outputs]}]
    foreach delay {max min} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set path_end [lindex [find_timing_paths {*}$through -corner $corner -path_delay $delay -group_path_count 1] 0]
      if {$path_end eq ""} {
        error "bank stage budget: no $stage $check path at the $corner corner"
      }
      lappend rows [list $stage $corner $check {*}[path_terms $path_end]]
    }
  }
}

# table
set rule "===== ====== ===== ======== ======= ======= ============= ========"
set lines [list "advance [dict get $advance slow] ns (slow), [dict get $advance fast] ns (fast, $clock_report)" \
  "database $database" "" $rule \
  "Stage Corner Check Launch   Logic   Wire    Setup or hold Slack" $rule]
foreach stage {S0 S1} {
  foreach corner {slow fast} {
    foreach check {setup hold} {
      foreach row $rows {
        lassign $row row_stage row_corner row_check launch logic wire margin slack
        if {$row_stage ne $stage || $row_corner ne $corner || $row_check ne $check} continue
        lappend lines [format "%-5s %-6s %-5s %-8.3f %-7.3f %-7.3f %-13.3f %.3f" \
          $stage $corner $check $launch $logic $wire $margin $slack]
      }
    }
  }
}
lappend lines $rule ""
foreach row $rows {
  lassign $row stage corner check launch logic wire margin slack start end
  lappend lines [format "%-5s %-6s %-5s %s -> %s" $stage $corner $check $start $end]
}
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
