source flow/common.tcl
source flow/settings/backend.tcl
source flow/antenna.tcl

# timing of one corner
# each corner is timed in a session of its own on the final database, with
# parasitics extracted by the kit's rules and scaled to the corner's RC.
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  read_checkpoint final [list $corner]
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  extract_corner $corner
  write_spef $out/final_$corner.spef
  read_spef $out/final_$corner.spef

  set report $out/reports/final_timing_$corner.rpt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 10 -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_skew >> $report
  write_slack_summary $out/reports/final_summary_$corner.rpt "final, func mode, extracted" [list $corner]
  exit
}

read_checkpoint eco
set block [ord::get_db_block]

# net names
# the clock tree stage names each early branch net after the buffer that
# drives it, and a netlist reader can't hold a cell and a wire of one name
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed apart from their drivers: $renamed"

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# checks
check_antennas -report_file $out/reports/final_antennas.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# database and netlist
# the database and DEF are written before any extraction, which drops the
# router's patches
write_checkpoint final
write_def $out/final.def
write_verilog -remove_cells $filler_cells $out/final.v

set channel [open $out/reports/final_summary.rpt w]
set cells 0
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    incr fillers
  } else {
    incr cells
  }
}
puts $channel "instances $cells, filler cells $fillers"
puts $channel "boundary pins without a diode [llength [boundary_pins]], with their diode beyond the reach [llength [boundary_pins far]]"
close $channel

# stream-out
set lefs [list $tech_lef $cell_lef {*}[lmap macro $macros {macro_lef $macro}] {*}[lmap block $blocks {block_lef $block}]]
set gds [list $cell_gds {*}[lmap macro $macros {file normalize $kit_dir/gds/$macro.gds}] {*}[lmap block $blocks {file normalize build/$block/final.gds}]]
exec klayout -b -r scripts/stream_gds.py \
  -rd tech=$klayout_tech -rd layer_map=$klayout_map -rd def_file=$out/final.def -rd top=$top \
  -rd lef_files=[join [lmap path $lefs {file normalize $path}]] -rd gds_files=[join $gds] \
  -rd output=$out/final.gds -rd allowed_empty=$gds_allowed_empty >@ stdout 2>@ stderr
