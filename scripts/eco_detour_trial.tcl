# Incremental global route of a few edited nets on a routed database, with
# the congestion passes given by ITERATIONS. Prints the half perimeter of
# each net's pins and of its new guides. Nothing is written.
# usage: env LEVEL=... ITERATIONS=15 NETS=100 openroad -exit scripts/eco_detour_trial.tcl
#        env LEVEL=... ITERATIONS=15 DB=route.odb RESIZE="INSTANCE MASTER" ... (one resized cell)
#        env LEVEL=... ITERATIONS=0 REPAIR=1 ... (repair_design on the stage's routed database)
source flow/common.tcl
source flow/settings/backend.tcl
if {[info exists ::env(DB)]} {
  read_db $::env(DB)
} else {
  read_checkpoint route [list slow]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set iterations $::env(ITERATIONS)
set wanted $::env(NETS)

proc span {boxes} {
  set xs [concat {*}[lmap box $boxes {list [$box xMin] [$box xMax]}]]
  set ys [concat {*}[lmap box $boxes {list [$box yMin] [$box yMax]}]]
  return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                 + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($::dbu)}]
}

# two-pin signal nets between 150 and 300 um long, the northernmost first
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [$net getWire] eq "NULL"} continue
  set length [span [lmap iterm $iterms {$iterm getBBox}]]
  if {$length < 150 || $length > 300} continue
  set load [lindex [lmap iterm $iterms {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  if {$load eq "" || [[[$load getInst] getMaster] getType] ne "CORE"} continue
  lappend candidates [list $net $load [[$load getBBox] yMin]]
}
set candidates [lrange [lsort -integer -decreasing -index 2 $candidates] 0 [expr {$wanted - 1}]]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach {layer adjustment} $route_layer_adjustments {
  set layer_level [[$tech findLayer $layer] getRoutingLevel]
  if {$layer_level >= $lowest && $layer_level <= $highest} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || ![llength [$net getGuides]]} continue
  set old_guides([$net getName]) [span [lmap guide [$net getGuides] {$guide getBox}]]
}
global_route -start_incremental

if {[info exists ::env(REPAIR)]} {
  # repair_design on the flow constraints, then the new and resized cells
  # are legalized with every other cell locked
  set ::clock_tree_built 1
  read_constraints flow
  set_propagated_clock [all_clocks]
  read_corner_rc
  set_dont_use $dont_use_cells
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  repair_design -slew_margin 30 -cap_margin 30
  foreach inst [$block getInsts] {
    set repaired([$inst getName]) [$inst getLocation]
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {2000 400}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set candidates {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set edited 0
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![info exists before($name)] || [lindex $before($name) 0] ne [[[$iterm getInst] getMaster] getName]} {
        set edited 1
      }
    }
    if {!$edited} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend candidates [list $net ""]
  }
} elseif {[info exists ::env(RESIZE)]} {
  # the cell gets the new master and is legalized with every other cell
  # locked, and the nets on it lose their wires, as in the ECO stage
  lassign $::env(RESIZE) inst_name master_name
  set inst [$block findInst $inst_name]
  puts "$inst_name: [[$inst getMaster] getName] at [$inst getLocation], now $master_name"
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  set locked {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  detailed_placement -max_displacement {2000 400}
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
  set candidates {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend candidates [list $net $iterm]
  }
} else {
  # each load moves by three gcells, so that the router takes its net as
  # changed and cannot reload its guides
  foreach candidate $candidates {
    lassign $candidate net load
    set inst [$load getInst]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 45 * round($site_width * $dbu)}] $y
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_iterations $iterations

set total_pins 0.0
set total_guides 0.0
set rows {}
foreach candidate $candidates {
  set net [lindex $candidate 0]
  set pins [span [lmap iterm [$net getITerms] {$iterm getBBox}]]
  set guides [span [lmap guide [$net getGuides] {$guide getBox}]]
  if {[info exists ::env(RESIZE)]} {
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    puts [format "guides of %s: x %.1f to %.1f um, y %.1f to %.1f um" [$net getName] \
      [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu)}] \
      [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu)}] \
      [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($dbu)}] \
      [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($dbu)}]]
  }
  set total_pins [expr {$total_pins + $pins}]
  set total_guides [expr {$total_guides + $guides}]
  set name [$net getName]
  lappend rows [list $name $pins $guides [expr {[info exists old_guides($name)] ? $old_guides($name) : -1}]]
}
set rows [lsort -real -decreasing -index 2 [lmap row $rows {lreplace $row 2 2 [expr {[lindex $row 2] - [lindex $row 1]}] [lindex $row 2]}]]
foreach row [lrange $rows 0 9] {
  puts [format "detour %-40s pins %8.1f um, guides %8.1f um longer, %8.1f um before" {*}[lrange $row 0 2] [lindex $row end]]
}
set grown [lmap row $rows {expr {[lindex $row end] >= 0 && [lindex $row 3] > [lindex $row end] + 100 ? $row : [continue]}}]
puts "nets whose guides grew by more than 100 um: [llength $grown]"
foreach row [lrange $grown 0 9] {
  puts [format "  %-40s guides %8.1f um, before %8.1f um" [lindex $row 0] [lindex $row 3] [lindex $row end]]
}
if {[info exists ::env(REPAIR)] && [llength $rows]} {
  # where the worst net's guides and pins lie, and where its cells stood
  # after repair and before legalization
  set net [$block findNet [lindex $rows 0 0]]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts [format "  guide %s %.1f %.1f %.1f %.1f" [[$guide getLayer] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    lassign [expr {[info exists repaired($name)] ? $repaired($name) : {0 0}}] rx ry
    lassign [expr {[info exists before($name)] ? [lindex $before($name) 1] : {0 0}}] bx by
    puts [format "  pin %s/%s at %.1f %.1f, after repair %.1f %.1f, before %.1f %.1f" $name [[$iterm getMTerm] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$rx / double($dbu)}] [expr {$ry / double($dbu)}] \
      [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]]
  }
}
puts [format "congestion passes %d: %d nets, pins %.0f um, guides %.0f um in all" $iterations [llength $rows] $total_pins $total_guides]
