source flow/common.tcl
set corner $::env(CORNER)
# the top can start from views of the clock tree database, with estimated
# parasitics, while the partition is still being routed
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "final"}]
read_checkpoint $stage [list $corner]
set ::clock_tree_built 1
set views $out/views
file mkdir $views

# the views are written without the port drivers, which write_timing_model
# would otherwise count into every arc.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_constraints func
rename set_driving_cell {}
rename set_driving_cell_unused set_driving_cell

set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  read_spef $out/final_$corner.spef
} else {
  read_corner_rc
  estimate_parasitics -placement
}
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

# mean register arrival
# The view's clock tree paths give only the earliest and the latest register.
# The port budgets count from the mean, so it is written beside the view for
# the top's tree to balance the partition's registers against its own.
set channel [open $views/${top}_$corner.arrival w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts $channel [format "%s %.4f" $clock [mean_clock_arrival $clock]]
}
close $channel

# TopMetal1 carries nothing but the supply straps, which are the partition's
# pins. Its blockage is taken out of the abstract so that the top's straps
# can run over the partition and join them.
if {$corner eq "slow"} {
  set lef $views/$top.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set in_obstruction 0
  set skipping 0
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $words eq "END"} {
      set in_obstruction 0
      set skipping 0
    } elseif {$in_obstruction && [string match "LAYER *" $words]} {
      set skipping [string match "LAYER $supply_strap_layer *" $words]
    }
    if {!$skipping} {
      lappend kept $line
    }
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}
