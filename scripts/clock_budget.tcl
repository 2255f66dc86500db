source flow/common.tcl
source flow/settings/backend.tcl
source flow/settings/clock_budget.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {slow fast}} {
  error "clock budget: set CORNER to slow or fast; each corner runs in a session of its own"
}

proc need {path} {
  if {![file isfile $path]} {
    error "clock budget: $path is missing"
  }
  return $path
}

proc number {value what} {
  if {![string is double -strict $value]} {
    error "clock budget: $what is not a number: '$value'"
  }
  return $value
}

# budgets
if {![dict exists $clock_budget $corner]} {
  error "clock budget: flow/settings/clock_budget.tcl gives $level no budget for the $corner corner"
}
set budget [dict get $clock_budget $corner]
foreach key {insertion skew offset} {
  if {![dict exists $budget $key]} {
    error "clock budget: clock_budget of $level has no $key at the $corner corner"
  }
  number [dict get $budget $key] "clock_budget $corner $key"
}

# database, views and parasitics
need $out/final.odb
set spef [need $out/final_$corner.spef]
need [cell_lib $corner]
foreach macro $macros {
  need [macro_lib $macro $corner]
}
foreach block $blocks {
  need [block_lib $block $corner]
}
read_checkpoint final [list $corner]
set ::clock_tree_built 1
# The tree is measured from its clock port, as the abstract measures the
# mean arrival that it writes beside each view: the SDC's port drive model
# (an sg13g2_buf_4 on every input) is left out, since the level above drives
# the port from its own tree (the chip, for the top). On run p20's partition that model added
# 0.233 ns to every register (mean 2.048 against the abstract's 1.815 ns).
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_constraints func
rename set_driving_cell {}
rename set_driving_cell_unused set_driving_cell
set_propagated_clock [all_clocks]
read_spef $spef

# A driver without parasitics is allowed only where it drives nothing, such
# as the tree builder's dummy loads. Any other would be timed as an ideal
# wire.
sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  error "clock budget: cannot read report_parasitic_annotation:\n$report"
}
set missing {}
set listed 0
foreach line [split $report \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ unannotated} $name]} {
    set listed 1
    continue
  }
  if {!$listed || $name eq ""} continue
  if {[string match "Found *" $name]} break
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "clock budget: cannot find the unannotated driver $name"
  }
  if {$net ni {"" NULL} && ([get_pins -quiet -of_objects $net -filter "direction == input"] ne ""
                     || [get_ports -quiet -of_objects $net -filter "direction == output"] ne "")} {
    lappend missing $name
  }
}
if {[llength $missing] || $partial} {
  error "clock budget: $spef leaves [llength $missing] loaded drivers without parasitics ([lrange $missing 0 9]) and $partial partly annotated"
}
puts "clock budget: $level at the $corner corner, $unannotated unannotated drivers, none of them loaded"

# rising clock arrival at a pin, midway between its early and late paths,
# in ns for each clock that reaches it
proc rising_arrival {pin} {
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    if {![dict exists $corners $::corner]} {
      error "clock budget: [get_full_name $pin] has no $clock arrival at the $::corner corner: $corners"
    }
    dict set found $clock [expr {[number [dict get $corners $::corner] "arrival at [get_full_name $pin]"] * 1e9}]
  }
  return $found
}

# a partition's insertion delay, the mean register arrival that its
# abstract writes beside each view, which the top's clock tree stage
# balances to
proc partition_insertion {block corner clock} {
  set path [need build/$block/views/${block}_$corner.arrival]
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  foreach line $lines {
    if {[lindex $line 0] eq $clock} {
      return [number [lindex $line 1] "mean arrival of $clock in $path"]
    }
  }
  error "clock budget: $path gives no mean arrival for $clock"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

sta::worst_slack_cmd max

# early clock pins
set early {}
foreach {master_name pin_name advance} $early_clock_pins {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend pins [get_pins [$inst getName]/$pin_name]
    }
  }
  if {![llength $pins]} {
    error "clock budget: no instance of $master_name for an early clock pin"
  }
  if {$advance eq "views"} {
    set target [partition_insertion $master_name $corner $pin_name]
  } elseif {$corner eq "slow"} {
    set target [number $advance "early clock advance of $master_name"]
  } else {
    set target ""
  }
  lappend early [dict create name $master_name/$pin_name pins $pins target $target]
}

# register clock pins
# Macros and partitions are no registers of the tree, as in the port
# budgets, so the early pins are left out here.
set skipped [::clock_arrival::macros]
set arrivals {}
set unclocked {}
set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  lappend clock_pins $pin
  if {[[[$pin instance] cell] name] in $skipped} continue
  set times [rising_arrival $pin]
  if {![dict size $times]} {
    lappend unclocked [get_full_name $pin]
  }
  dict for {clock time} $times {
    dict lappend arrivals $clock [list [get_full_name $pin] $time]
  }
}
if {[llength $unclocked]} {
  error "clock budget: no clock arrives at [llength $unclocked] register clock pins: [lrange $unclocked 0 9]"
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  error "clock budget: constraints/$level.func.sdc defines no clock"
}
foreach clock $clocks {
  if {![dict exists $arrivals $clock]} {
    error "clock budget: $clock reaches no register of $level"
  }
}

# figures
set rows {}
set failed 0
proc row {figure clock pins measured limit verdict} {
  lappend ::rows [list $figure $clock $pins $measured $limit $verdict]
  if {$verdict eq "FAIL"} {
    incr ::failed
  }
}

proc judge {value limit} {
  return [expr {$value > $limit ? "FAIL" : "PASS"}]
}

set means {}
set extremes {}
foreach clock $clocks {
  set entries [lsort -real -index 1 [dict get $arrivals $clock]]
  set times [lmap entry $entries {lindex $entry 1}]
  lassign [lindex $entries 0] first_pin earliest
  lassign [lindex $entries end] last_pin latest
  dict set means $clock [mean $times]
  row "insertion delay" $clock [llength $times] \
    [format "mean %.3f, %.3f to %.3f" [dict get $means $clock] $earliest $latest] \
    [format "mean %.3f" [dict get $budget insertion]] [judge [dict get $means $clock] [dict get $budget insertion]]
  row "register skew" $clock [llength $times] [format "%.3f" [expr {$latest - $earliest}]] \
    [format "%.3f" [dict get $budget skew]] [judge [expr {$latest - $earliest}] [dict get $budget skew]]
  lappend extremes [format "%-9s earliest %.3f ns at %s" $clock $earliest $first_pin] \
    [format "%-9s latest   %.3f ns at %s" $clock $latest $last_pin]
}

# Each early pin is judged against its target on its own. A fixed advance
# holds at the slow corner only, as in the clock tree stage, so at the fast
# corner it is reported without a target.
set details {}
foreach group $early {
  set advances {}
  set group_clocks {}
  foreach pin [dict get $group pins] {
    set times [rising_arrival $pin]
    if {[dict size $times] != 1} {
      error "clock budget: [get_full_name $pin] is reached by [dict size $times] clocks ([dict keys $times]), not one"
    }
    lassign $times clock time
    if {![dict exists $means $clock]} {
      error "clock budget: [get_full_name $pin] is clocked by $clock, which reaches no register"
    }
    lappend group_clocks $clock
    set advance [expr {[dict get $means $clock] - $time}]
    lappend advances $advance
    lappend details [format "%-44s %-9s arrival %.3f ns, advance %.3f ns" [get_full_name $pin] $clock $time $advance]
  }
  set clock [lsort -unique $group_clocks]
  set target [dict get $group target]
  set measured [format "mean %.3f, %.3f to %.3f" [mean $advances] \
    [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
  if {$target eq ""} {
    row "advance [dict get $group name]" $clock [llength $advances] $measured "no target" info
  } else {
    set deviation [tcl::mathfunc::max {*}[lmap advance $advances {expr {abs($advance - $target)}}]]
    row "advance [dict get $group name]" $clock [llength $advances] "$measured, off [format %.3f $deviation]" \
      [format "%.3f +- %.3f" $target [dict get $budget offset]] [judge $deviation [dict get $budget offset]]
  }
}

# clock slew at every register, macro and partition clock pin
set worst_slew 0.0
set worst_pin none
foreach pin [concat $clock_pins {*}[lmap group $early {dict get $group pins}]] {
  set slew [number [get_property $pin slew_max] "slew at [get_full_name $pin]"]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
row "worst clock slew" all [llength $clock_pins] [format "%.3f at %s" $worst_slew $worst_pin] "-" info

# table
set report $out/reports/clock_budget_$corner.rpt
set channel [open $report w]
puts $channel "clock budget of $level at the $corner corner: $out/final.odb with $spef, times in ns"
puts $channel [format "%-46s %-9s %6s  %-38s %-16s %s" figure clock pins measured budget result]
foreach entry $rows {
  puts $channel [format "%-46s %-9s %6s  %-38s %-16s %s" {*}$entry]
}
puts $channel ""
puts $channel [join $extremes \n]
puts $channel [join $details \n]
close $channel
set channel [open $report]
puts [read $channel]
close $channel

if {$failed} {
  error "clock budget: $failed figures of $level over budget at the $corner corner"
}
puts "clock budget: $level within budget at the $corner corner"
