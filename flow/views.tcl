source flow/common.tcl
set views build/views/$top
file mkdir $views

# constraints of one mode
# Each mode is written in a session of its own, resolved against the final
# database, so that the file needs none of the flow's procedures.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  read_checkpoint final slow
  set ::clock_tree_built 1
  read_constraints $mode
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/$top.$mode.sdc
  exit
}

# timing model of one corner
set corner $::env(CORNER)
read_checkpoint final [list $corner]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef $out/final_$corner.spef
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
