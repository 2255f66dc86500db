source flow/common.tcl
read_checkpoint scan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the supply straps are the block's supply pins and run to the die edge, so
# that they continue the straps of the level above.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
set core_x0 [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
add_pdn_stripe -grid core -layer $supply_strap_layer -width $supply_strap_width -pitch $supply_strap_pitch \
  -offset [expr {$supply_strap_offset + $strap_origin - $core_x0}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $supply_strap_layer]

# SRAMs
# their supplies are upright Metal4 pins, so they are crossed with Metal5.
foreach macro $macros {
  define_pdn_grid -macro -name $macro -cells $macro -grid_over_boundary
  add_pdn_stripe -grid $macro -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
  add_pdn_connect -grid $macro -layers [list Metal4 $macro_strap_layer]
  add_pdn_connect -grid $macro -layers [list $macro_strap_layer $supply_strap_layer]
}

pdngen

# partitions
# pdngen keeps the core grid off every block, so the straps over the
# partitions are drawn here on the partitions' own supply pins. Together
# with the core straps in the north strip each one runs the full height.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} continue
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is [$inst getOrient], and its straps are drawn for R0 only"
  }
  set x [lindex [$inst getOrigin] 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || $net eq "NULL"} continue
    set swire [lindex [$net getSWires] 0]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getName] ne $supply_strap_layer || [$box getDY] < [$box getDX]} continue
        odb::dbSBox_create $swire $layer [expr {$x + [$box xMin]}] [$die yMin] [expr {$x + [$box xMax]}] [$die yMax] STRIPE
      }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_checkpoint pdn
