set banks [instances_of $bank_master]
if {[llength $banks] != 4} {
  error "expected 4 instances of $bank_master, found [llength $banks]"
}
set bank [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]

# outline
# the banks stand flush with the west, north and south core edges, and banks
# 1 and 2 stand back to back, so the area lost to banks and halos does not depend on the
# outline. Rows that touch a halo are removed whole, which costs up to one
# more row at each of the four halo edges. The die width is rounded to whole
# supply strap pitches less the channel between partitions, so that the top's
# straps meet every partition's straps, and the height then gives the target
# utilization.
set keepout_area [expr {($bank_width + $macro_halo + $site_width) * (4 * $bank_height + 4 * $macro_halo + 4 * $row_height)}]
set core_area [expr {$cell_area / $target_utilization + $keepout_area}]
set core_width [expr {sqrt($core_area * $die_aspect)}]
set strap_count [expr {round(($core_width + 2 * $core_margin + $partition_channel) / $supply_strap_pitch)}]
set die_width [expr {$strap_count * $supply_strap_pitch - $partition_channel}]
set core_width [snap_down [expr {$die_width - 2 * $core_margin}] $site_width]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
set core_x0 [snap_up $core_margin $site_width]
set core_y0 [snap_up $core_margin $row_height]
puts [format "sized at %.0f%%: die %.2f x %.2f um" [expr {100 * $target_utilization}] $die_width [expr {$core_y0 + $core_height + $core_y0}]]
# the fixed outline replaces the sized one
lassign $die_outline die_width die_height
set core_width [snap_down [expr {$die_width - 2 * $core_margin}] $site_width]
set core_height [snap_down [expr {$die_height - 2 * $core_y0}] $row_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_cell_tracks

# banks
# from north to south: bank 0 (pins south), channel A, bank 1 (pins north),
# bank 2 (pins south, back to back with bank 1), channel B, bank 3 (pins north).
set channel [expr {($core_height - 4 * $bank_height) / 2}]
set bank_1_y [snap_down [expr {$core_height - 2 * $bank_height - $channel}] $row_height]
set bank_y [list \
  [snap_down [expr {$core_height - $bank_height}] $row_height] \
  $bank_1_y \
  [snap_down [expr {$bank_1_y - $bank_height - $bank_gap}] $row_height] \
  0.0]
set bank_orient {R0 MX R0 MX}
puts [format "channels %.2f um" $channel]

foreach inst $banks y $bank_y orient $bank_orient {
  place_macro -macro_name [$inst getName] -location [list $core_x0 [expr {$core_y0 + $y}]] -orientation $orient
}
cut_macro_rows

# pins on the north edge above the logic column
set logic_x0 [expr {$core_x0 + $bank_width + $macro_halo}]
set logic_x1 $core_x1
place_pin_groups $pin_groups north $logic_x0 $logic_x1 $pin_layer
