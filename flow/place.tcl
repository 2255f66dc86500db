source flow/common.tcl
source flow/settings/backend.tcl
source flow/repair.tcl
read_checkpoint global_place
read_constraints flow
read_corner_rc
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# the lower left corner of a row just outside the halo at a macro pin, in um
proc beside_pin {iterm} {
  set dbu [$::block getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    return [list $x [expr {[$box yMin] / double($dbu) - $::macro_halo - $::row_height}]]
  }
  return [list $x [expr {[$box yMax] / double($dbu) + $::macro_halo}]]
}

# bank pins
# In run p14 the routed slew at bank inputs came out up to 1.62 times its
# placement estimate (A_MEN of bank 0) and the routed load of the read data
# pins up to 1.25 times (A_DOUT[53]), and sign-off found both over the
# macro's limits of 0.595 ns and 64 fF. The constraints can't set a limit on
# a macro pin, so a bank pin whose estimate is over its limit divided by
# those ratios gets a buffer just outside the halo, which leaves the pin a
# short wire.
set bank_slew_limit 0.36
set bank_load_limit 0.045
set bank_pin_buffer sg13g2_buf_4

proc buffer_bank_pins {round} {
  if {![info exists ::bank_master]} {
    return 0
  }
  set early_pins [lmap {master pin advance} $::early_clock_pins {set pin}]
  set count 0
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::bank_master"]] {
    if {[get_property $pin lib_pin_name] in $early_pins} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      if {[get_property $pin slew_max] <= $::bank_slew_limit} continue
      set args [list -load_pins $pin]
    } elseif {$direction eq "output"} {
      if {[$net capacitance slow max] * 1e12 <= $::bank_load_limit} continue
      set args [list -net $net]
    } else {
      continue
    }

    lassign [beside_pin [sta::sta_to_db_pin $pin]] x y
    set name bank_pin_${round}_[incr count]
    insert_buffer -buffer_cell $::bank_pin_buffer {*}$args -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
  }
  puts "bank pin buffers ($round): $count"

  # the new cells' supplies are connected ahead of the estimate, because
  # a later global_connect that binds them leaves the estimate stale, which
  # repair_timing refuses (EST-0104)
  global_connect
  estimate_parasitics -placement
  return $count
}

# bank input selects
# The brick cache's last select of each bank address and enable is meant to
# stand beside the pins (Sample pipeline in the specification), but
# synthesis shares a select among the banks whose address bits are equal,
# and global placement drew such selects toward the fill logic. In run
# p15b the select of A_ADDR[5] for banks 0 and 1 stood at the partition's
# south end, and its net to channel A took 1.66 ns in seven wire buffers.
# A cell that drives bank pins alone is therefore moved before repair to
# the middle of its pins' rows, or, where that falls on a bank, to the
# logic column's edge at the same height. The write data pins are left
# alone, because a shorter wire from their registers takes from their hold.
set bank_select_pins {A_ADDR* A_MEN A_WEN A_REN}

proc inside_macro_halo {x y} {
  set dbu [$::block getDbUnitsPerMicron]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] / double($dbu) - $::macro_halo && $x < [$box xMax] / double($dbu) + $::macro_halo
        && $y > [$box yMin] / double($dbu) - $::macro_halo && $y < [$box yMax] / double($dbu) + $::macro_halo} {
      return 1
    }
  }
  return 0
}

proc move_bank_selects {} {
  if {![info exists ::bank_master]} {
    return
  }
  set dbu [$::block getDbUnitsPerMicron]
  set column_x 0.0
  set nets {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::bank_master} continue
    set column_x [expr {max($column_x, [[$inst getBBox] xMax] / double($dbu) + $::macro_halo + $::row_height)}]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[llength [lmap pattern $::bank_select_pins {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
        dict set nets [$iterm getNet] 1
      }
    }
  }

  set moved 0
  set farthest 0.0
  foreach net [dict keys $nets] {
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set points {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      if {[[[$iterm getInst] getMaster] getName] ne $::bank_master} {
        set points {}
        break
      }
      lappend points [beside_pin $iterm]
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {![llength $points] || [$master isBlock] || [$master isSequential] || [$cell isFixed]} continue

    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    if {[inside_macro_halo $x $y]} {
      set x $column_x
    }
    lassign [$cell getLocation] old_x old_y
    set new_x [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
    set new_y [expr {round($y * $dbu)}]
    set farthest [expr {max($farthest, (abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu))}]
    $cell setLocation $new_x $new_y
    incr moved
  }
  puts [format "bank input selects: %d moved, the farthest by %.1f um" $moved $farthest]
}

# electrical repair
move_bank_selects
estimate_parasitics -placement
buffer_ports
repair_design
buffer_bank_pins design
global_connect

# setup repair
# repair_design buffers wide nets such as the reset for slew alone, so setup
# and recovery are repaired here. The passes are capped to bound the run time
# while large violations remain.
repair_timing -setup -repair_tns 100 -max_passes $setup_repair_passes
# With the slow corner at maximum RC, the repair strung a chain of over 60
# rebuffer cells on the threshold detector's state register, and after
# legalization the partition read -6.695 ns. Without the chains, and after a
# second repair, it read -0.969 ns (Timing corners in the implementation
# document).
if {[remove_rebuffer_chains]} {
  repair_timing -setup -repair_tns 100 -max_passes $setup_repair_passes
  remove_rebuffer_chains
}
buffer_bank_pins setup
global_connect

# legalization
# the search reaches well beyond the default 500 sites and 100 rows, because
# with the default 40 cells of the top found no site near the staging
# buffers, where the rows are fuller than the strip's average.
detailed_placement -max_displacement {2000 400}

# repair on the legal placement
# Repair puts its buffers along straight routes, some of them over the
# banks, and legalization moves those up to 200 um into the channels. In
# run p15a the worst path went from -0.022 ns before legalization to
# -0.477 ns after it, on a bank 0 address net whose wire buffers had moved
# off bank 2. The repairs are therefore run once more on the legal
# placement, and what they add is legalized again.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -max_passes $setup_repair_passes
remove_rebuffer_chains
buffer_bank_pins legal
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
set report $out/reports/place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set summary [open $out/reports/place_summary.rpt w]
# recovery checks fall in the asynchronous group, not in their clock's
foreach group [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] asynchronous] {
  set worst 0.0
  set total 0.0
  foreach path [find_timing_paths -path_group $group -corner slow -sort_by_slack \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  puts $summary [format "%-12s wns %.3f ns tns %.3f ns (slow, estimated parasitics)" $group $worst $total]
}
if {[info exists bank_master]} {
  set worst_slew 0.0
  set worst_load 0.0
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $bank_master"]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_property $pin lib_pin_name] in [lmap {master name advance} $early_clock_pins {set name}]} continue
    if {[get_property $pin direction] eq "input"} {
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    } else {
      set worst_load [expr {max($worst_load, [$net capacitance slow max] * 1e12)}]
    }
  }
  puts $summary [format "bank pins: worst input slew %.3f ns (limit %.3f), worst output load %.1f fF (limit %.1f)" \
    $worst_slew $bank_slew_limit [expr {1e3 * $worst_load}] [expr {1e3 * $bank_load_limit}]]
}
puts $summary "instances [llength [$block getInsts]]"
lassign [starting_utilization] cell_area row_area utilization
puts $summary [format "utilization after repair %.1f%%" [expr {100 * $utilization}]]
close $summary
puts [read [open $out/reports/place_summary.rpt]]
report_design_area

write_checkpoint place
