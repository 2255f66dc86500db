source flow/common.tcl
source flow/settings/backend.tcl
source flow/repair.tcl
read_checkpoint global_place
read_constraints flow
read_corner_rc
set_dont_use $dont_use_cells

set block [ord::get_db_block]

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
  set dbu [$::block getDbUnitsPerMicron]
  set offset [expr {$::macro_halo + $::row_height}]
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

    # the pin lies on the macro's edge, and the buffer goes outside it
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] / double($dbu) - $offset}]
    } else {
      set y [expr {[$box yMax] / double($dbu) + $offset}]
    }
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

# electrical repair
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
# -0.477 ns after it, on a bank 0 address net whose wire buffers stood just
# outside the halos of banks 1 and 2. A level that sets
# place_repair_legalized runs the repairs once more on the legal placement
# and legalizes what they add. The top has not been run with it.
if {[info exists place_repair_legalized] && $place_repair_legalized} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -repair_tns 100 -max_passes $setup_repair_passes
  remove_rebuffer_chains
  buffer_bank_pins legal
  detailed_placement -max_displacement {2000 400}
}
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
