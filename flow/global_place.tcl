source flow/common.tcl
source flow/settings/backend.tcl
read_checkpoint pdn
read_constraints flow
read_corner_rc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ties
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
global_connect

# global placement
# the resizing that timing-driven placement tries out is not kept, so that
# the starting utilization and repair_design see the netlist as synthesized.
set place_args [list -density $place_density]
if {$place_timing_driven} {
  lappend place_args -timing_driven -keep_resize_below_overflow 0
}
if {$place_routability_driven} {
  lappend place_args -routability_driven
}
global_placement {*}$place_args

# scan chains
# flops are grouped by clock, laid out in a serpentine over bands of rows
# and cut into chains of equal length, so each chain covers one compact area.
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set clock [clock_port [$inst findITerm CLK]]
  dict lappend flops_by_clock $clock $inst
}

set band_height [expr {10 * $row_height * $dbu}]
set report [open $out/reports/scan_chains.rpt w]
puts $report [format "%-6s %-10s %7s  %-40s %s" chain clock length first last]
foreach clock [lsort [dict keys $flops_by_clock]] {
  set chains [lmap {index chain_clock} $scan_chains {expr {$chain_clock eq $clock ? $index : [continue]}}]
  if {![llength $chains]} {
    error "scan: no chain for the [llength [dict get $flops_by_clock $clock]] flops on clock '$clock'"
  }

  set keyed {}
  foreach inst [dict get $flops_by_clock $clock] {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set ordered [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {lindex $entry 3}]

  set total [llength $ordered]
  set start 0
  foreach chain $chains position [lsearch -all $chains *] {
    set length [expr {$total / [llength $chains] + ($position < $total % [llength $chains])}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # a chain that ended on a synchronizer's first stage would time the shift
    # out of it as a crossing, so such a flop is moved up one place.
    if {[string match $sync_first_stage [[lindex $members end] getName]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $members {
      [$flop findITerm SCD] connect $previous
      set previous [[$flop findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm Q] connect $previous
      }
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    foreach iterm [$old getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }

    puts $report [format "%-6s %-10s %7d  %-40s %s" $chain $clock $length \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
close $report
puts [read [open $out/reports/scan_chains.rpt]]

lassign [starting_utilization] cell_area row_area utilization
puts [format "starting utilization: %.1f%% (%.0f um2 of cells over %.0f um2 of rows)" \
  [expr {100 * $utilization}] $cell_area $row_area]

write_checkpoint global_place
