source flow/common.tcl
set corner $::env(CORNER)
read_checkpoint place [list $corner]

# the views are written without the port drivers, which write_timing_model
# would otherwise count into every arc.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_constraints func
rename set_driving_cell {}
rename set_driving_cell_unused set_driving_cell

source $rc_script
estimate_parasitics -placement
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
