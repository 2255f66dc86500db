source flow/common.tcl
source flow/settings/backend.tcl
source flow/repair.tcl
read_checkpoint global_place
read_constraints flow
read_corner_rc
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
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
global_connect

# legalization
# the search reaches well beyond the default 500 sites and 100 rows, because
# with the default 40 cells of the top found no site near the staging
# buffers, where the rows are fuller than the strip's average.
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
puts $summary "instances [llength [$block getInsts]]"
lassign [starting_utilization] cell_area row_area utilization
puts $summary [format "utilization after repair %.1f%%" [expr {100 * $utilization}]]
close $summary
puts [read [open $out/reports/place_summary.rpt]]
report_design_area

write_checkpoint place
