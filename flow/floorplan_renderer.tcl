set engines [instances_of ray_engine]
set staging [instances_of $staging_master]
if {[llength $engines] != 4 || [llength $staging] != 2} {
  error "expected 4 ray_engine and 2 $staging_master, found [llength $engines] and [llength $staging]"
}
set engine [[lindex $engines 0] getMaster]
set engine_width [expr {[$engine getWidth] / double($dbu)}]
set engine_height [expr {[$engine getHeight] / double($dbu)}]
set buffer [[lindex $staging 0] getMaster]
set buffer_width [expr {[$buffer getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer getHeight] / double($dbu)}]

# outline
# the partitions set the length, and the north strip is added above them.
# the partition width is whole strap pitches less one channel, so the
# partitions fall on the top's strap grid.
set engine_pitch [expr {$engine_width + $partition_channel}]
set die_width [expr {2 * $die_margin + 4 * $engine_width + 3 * $partition_channel}]

# the strip's rows hold the top's cells at the strip's starting
# utilization, beside the two staging buffers and their halos
set buffer_area [expr {2 * ($buffer_width + 2 * $macro_halo) * ($buffer_height + $macro_halo)}]
set strip_height [expr {$macro_halo + ($cell_area / $strip_utilization + $buffer_area) / $die_width}]
set strip_height [expr {max($strip_height, $buffer_height + 2 * $macro_halo)}]
set die_height [snap_up [expr {$engine_height + $strip_height}] $row_height]
puts [format "sized at %.0f%%: die %.2f x %.2f um" [expr {100 * $strip_utilization}] $die_width $die_height]
# the fixed outline replaces the sized one. Its width must still be that of
# the partitions and channels.
if {abs([lindex $die_outline 0] - $die_width) > 0.001} {
  error "the fixed die width [lindex $die_outline 0] um differs from the partitions' $die_width um"
}
lassign $die_outline die_width die_height
puts [format "die %.2f x %.2f um" $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 [snap_down $die_width $site_width] $die_height]
make_cell_tracks

# partitions, west to east along the south edge
foreach inst $engines index {0 1 2 3} {
  set x [expr {$die_margin + $index * $engine_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0 -exact
}

# staging buffers, top-aligned above the bank columns of engine_1 and engine_2
set buffer_y [expr {$die_height - $buffer_height}]
foreach inst $staging engine [lrange $engines 1 2] {
  set x [snap_up [expr {[[$engine getBBox] xMin] / double($dbu)}] $site_width]
  place_macro -macro_name [$inst getName] -location [list $x [snap_down $buffer_y 0.005]] -orientation R0 -exact
}

cut_macro_rows

# The channels between partitions keep no rows. What is left of them beside
# the halos is narrower than the strap pitch, so their rails would meet only
# one of the two supplies.
set strip_y [expr {round(($engine_height + $macro_halo) * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $strip_y} {
    odb::dbRow_destroy $row
  }
}

# pins
set west_buffer [[lindex $staging 0] getBBox]
set east_buffer [[lindex $staging 1] getBBox]
place_pin_groups {fill {fill_*} clock {clk_* rst_*}} north \
  [expr {[$west_buffer xMax] / double($dbu) + $macro_halo}] [expr {[$east_buffer xMin] / double($dbu) - $macro_halo}] Metal4
place_pin_groups {pixels {pix_*}} south \
  [expr {[[[lindex $engines 1] getBBox] xMax] / double($dbu) + 2}] [expr {[[[lindex $engines 2] getBBox] xMin] / double($dbu) - 2}] Metal4
place_pin_groups {commands {cmd_*} scan {scan_*}} west \
  [expr {$engine_height + $macro_halo}] [expr {$die_height - $macro_halo}] Metal3
