source flow/common.tcl
source flow/settings/backend.tcl
source flow/settings/eco.tcl
source flow/eco_rule.tcl
source flow/antenna.tcl
source flow/clock_balance.tcl

# net names
# The clock tree stage names each early branch net after the buffer that
# drives it. The SPEF reader then takes the net's nodes for that buffer's
# pins and drops them, and a netlist reader can't hold a cell and a wire of
# one name.
proc rename_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "nets renamed apart from their drivers: $renamed"
}

proc read_timing_views {stage corners} {
  read_checkpoint $stage $corners
  rename_nets
  set ::clock_tree_built 1
  read_constraints flow
  set_propagated_clock [all_clocks]
}

proc count_violators {check} {
  utl::redirectStringBegin
  report_check_types $check -violators
  return [regexp -all {\(VIOLATED\)} [utl::redirectStringEnd]]
}

# extraction
# A written database is extracted in a session of its own for each corner,
# scaled to the corner's RC, and timed there with that corner alone. The
# session writes the corner's figures, and at the clock slew corner the
# clock pins over the limit, each as pin, slew and net.
if {[info exists ::env(EXTRACT)]} {
  set stage $::env(EXTRACT)
  set corner $::env(CORNER)
  read_timing_views $stage [list $corner]
  extract_corner $corner
  write_spef $out/${stage}_$corner.spef
  read_spef $out/${stage}_$corner.spef

  set clock_rows {}
  if {$corner eq $clock_slew_corner} {
    foreach pin [get_pins -hierarchical *] {
      if {![get_property $pin is_clock] || [get_property $pin direction] ne "input"} continue
      set slew [get_property $pin slew_max]
      if {$slew > $clock_slew_limit} {
        lappend clock_rows [list [get_full_name $pin] $slew [get_full_name [get_nets -of_objects $pin]]]
      }
    }
    set clock_rows [lsort -real -decreasing -index 1 $clock_rows]
  }
  set channel [open $out/reports/${stage}_clock_pins.$corner w]
  foreach row $clock_rows {
    puts $channel $row
  }
  close $channel

  set figures [list \
    setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}] \
    setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    setup_endpoints [sta::endpoint_violation_count max] \
    hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}] \
    hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e9}] \
    hold_endpoints [sta::endpoint_violation_count min] \
    slew [count_violators -max_slew] \
    cap [count_violators -max_capacitance] \
    fanout [count_violators -max_fanout] \
    clock_pins [llength $clock_rows]]
  # load pins over their slew limit, for the electrical pass
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set channel [open $out/reports/${stage}_slew_pins.$corner w]
  foreach line [split [utl::redirectStringEnd] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      puts $channel $pin_name
    }
  }
  close $channel

  set channel [open $out/reports/${stage}_figures.$corner w]
  foreach {name value} $figures {
    puts $channel [list $corner $name $value]
  }
  close $channel

  utl::redirectFileBegin $out/reports/${stage}_timing.$corner
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 5 -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::redirectFileEnd
  exit
}

# clock balance session
# A pass's clock balance (flow/clock_balance.tcl) runs in a session of its
# own, which writes the balanced database for the pass's repairs. The port
# budgets of the constraints count from the register nearest the clock's
# mean arrival, which the constraints pick when they are read; read before
# the balance, the reference stays the register that was nearest the mean
# on the unbalanced tree. In run t28's first pass that register lay
# 0.049 ns (fast) after the one that sign-off picks on the balanced tree,
# so the repairs timed the command inputs against a later reference and
# left them 0.015 ns short of hold at the fast corner with no delay cell.
# The edits are listed for the pass: the nets whose pins they changed, and
# each instance inserted, resized or removed with its master before.
if {[info exists ::env(BALANCE)]} {
  set stage eco_pass$::env(PASS)
  set source $::env(SOURCE)
  read_timing_views $source $corner_names
  read_corner_rc
  set_dont_use $dont_use_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
  }
  estimate_parasitics -placement
  foreach corner $corner_names {
    read_spef -corner $corner $out/${source}_$corner.spef
  }
  set balance [clock_balance $stage $out/reports/${stage}_clock_balance.rpt]
  set channel [open $out/reports/${stage}_balance.lst w]
  puts $channel [list counts {*}$balance]
  foreach name [lsort -unique $::balance_nets] {
    puts $channel [list net $name]
  }
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![info exists master_before($name)]} {
      puts $channel [list inserted $name]
    } elseif {$master_before($name) ne [[$inst getMaster] getName]} {
      puts $channel [list resized $name $master_before($name)]
    }
  }
  foreach name [array names master_before] {
    if {![dict exists $present $name]} {
      puts $channel [list removed $name $master_before($name)]
    }
  }
  close $channel
  if {[tcl::mathop::+ {*}$balance]} {
    write_checkpoint ${stage}_balanced
  }
  exit
}

# repair pass
# Each pass runs in a session of its own and routes no net incrementally
# (Routing in the implementation document).
if {[info exists ::env(PASS)]} {
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "eco_pass$::env(PASS)"}]
  set source $::env(SOURCE)
  set balanced [expr {[info exists ::env(BALANCED)] ? $::env(BALANCED) : ""}]
  read_timing_views [expr {$balanced ne "" ? $balanced : $source}] $corner_names
  read_corner_rc
  set_dont_use $dont_use_cells

  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]

  proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }

  proc pin_location {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }

  # An electrical pass mends only the slew, load and clock pin misses that
  # the routes of the pass before it brought.
  set electrical [info exists ::env(ELECTRICAL)]

  # state before the edits
  # A net is routed again when any of its pins changed, or when an instance
  # on it moved or changed master.
  proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }

  proc span {boxes} {
    set xs [concat {*}[lmap box $boxes {list [$box xMin] [$box xMax]}]]
    set ys [concat {*}[lmap box $boxes {list [$box yMin] [$box yMax]}]]
    return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                   + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($::dbu)}]
  }

  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set signature($name) [net_signature $net]
    if {[llength [$net getGuides]]} {
      set guides_before($name) [span [lmap guide [$net getGuides] {$guide getBox}]]
    }
  }

  # The balance session's edits count as this pass's: its nets, and every
  # net on an instance that it inserted or resized, are routed again, and
  # its instances are judged against their masters before it. A resized
  # cell's pins lie elsewhere than its old master's. In run t29 the list
  # named only the nets that the balance's insertions and removals changed,
  # so that nets on its resized cells could keep their wires, and that
  # run's second pass stopped in the detailed router with DRT-0206.
  set balance {0 0 0}
  set balance_nets {}
  if {!$electrical && [file exists $out/reports/${stage}_balance.lst]} {
    set channel [open $out/reports/${stage}_balance.lst]
    set balance_insts {}
    foreach line [split [read $channel] \n] {
      if {[string trim $line] eq ""} continue
      switch -- [lindex $line 0] {
        counts { set balance [lrange $line 1 3] }
        net { lappend balance_nets [lindex $line 1] }
        inserted { unset -nocomplain master_before([lindex $line 1]); lappend balance_insts [lindex $line 1] }
        resized { set master_before([lindex $line 1]) [lindex $line 2]; lappend balance_insts [lindex $line 1] }
        removed { set master_before([lindex $line 1]) [lindex $line 2] }
        default { error "balance list of $stage: unreadable line '$line'" }
      }
    }
    close $channel
    foreach name $balance_insts {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "balance list of $stage names $name, which the balanced database does not hold"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend balance_nets [$net getName]
        }
      }
    }
    set balance_nets [lsort -unique $balance_nets]
    foreach name $balance_nets {
      unset -nocomplain signature($name)
    }
    if {[tcl::mathop::+ {*}$balance] && $balanced eq ""} {
      error "balance list of $stage has edits, but no balanced database was read"
    }
  }

  # buffer chains
  # Setup repair can leave long strings of buffers in series, which it then
  # fails to mend. Such chains are taken out and the paths repaired afresh.
  proc chain_buffer {inst} {
    return [expr {[regexp $::chain_buffer_names [$inst getName]] && [[$inst getMaster] getName] in $::chain_buffer_masters}]
  }

  proc next_in_chain {inst} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return ""
    }
    set next [[lindex $loads 0] getInst]
    return [expr {[chain_buffer $next] ? $next : ""}]
  }


  # A chain is a run of chain_length or more such buffers, each the only
  # load of the one before it.
  proc buffer_chains {block} {
    set followers {}
    foreach inst [$block getInsts] {
      if {[chain_buffer $inst]} {
        set next [next_in_chain $inst]
        if {$next ne ""} {
          dict set followers $next 1
        }
      }
    }
    set chains {}
    foreach inst [$block getInsts] {
      if {![chain_buffer $inst] || [dict exists $followers $inst]} continue
      set chain [list $inst]
      while {[set next [next_in_chain [lindex $chain end]]] ne ""} {
        lappend chain $next
      }
      if {[llength $chain] >= $::chain_length} {
        lappend chains $chain
      }
    }
    return $chains
  }
  set chains {}
  if {!$electrical} {
    set chains [buffer_chains $block]
  }

  # The chains are taken out in odb before any estimate, because the
  # estimator stops on nets edited outside its own commands (EST-0104).
  set chain_buffers 0
  set joined {}
  foreach chain $chains {
    set input [[[lindex $chain 0] findITerm A] getNet]
    set output [[[lindex $chain end] findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    foreach buffer $chain {
      set net [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr chain_buffers
    }
    lappend joined [$input getName]
  }
  puts "buffer chains [llength $chains], buffers $chain_buffers"

  # The nets that repair edits are estimated from placement, and the rest
  # keep their extracted values. Reading the SPEF after the estimate
  # replaces it on every net but leaves placement as the resizer's source.
  estimate_parasitics -placement
  foreach corner $corner_names {
    read_spef -corner $corner $out/${source}_$corner.spef
  }

  # Each joined net is estimated again, so that it is not timed on the
  # extracted values of its first part.
  foreach name $joined {
    est::estimate_parasitic_net [get_nets $name]
  }

  # The nets that the balance session changed are estimated on their own
  # as well: the SPEF gives each the parasitics of its route before the
  # balance.
  foreach name [lsort -unique $balance_nets] {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
    }
  }

  # clock slew
  # Pins over the limit sit at the far end of long leaf wires, and their
  # drivers are already the largest clock buffers. Each group of such pins
  # on a net gets a buffer of its own at the group's centre.
  set clock_rows {}
  set channel [open $out/reports/${source}_clock_pins.$clock_slew_corner]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 3} {
      lappend clock_rows $line
    } elseif {[string trim $line] ne ""} {
      error "clock pin list of $source: unreadable line '$line'"
    }
  }
  close $channel
  set groups {}
  foreach row $clock_rows {
    lassign $row pin_name slew net_name
    set location [pin_location [get_pins $pin_name]]
    set placed 0
    set index 0
    foreach group $groups {
      lassign $group net seed members
      if {$net eq $net_name && abs([lindex $seed 0] - [lindex $location 0]) + abs([lindex $seed 1] - [lindex $location 1]) <= $clock_slew_cluster} {
        lset groups $index 2 [concat $members [list [list $pin_name $location]]]
        set placed 1
        break
      }
      incr index
    }
    if {!$placed} {
      lappend groups [list $net_name $location [list [list $pin_name $location]]]
    }
  }
  set clock_buffers 0
  foreach group $groups {
    set members [lindex $group 2]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1 1}]] / [llength $members]}]
    insert_buffer -buffer_cell $clock_slew_buffer -load_pins [get_pins [lmap member $members {lindex $member 0}]] \
      -location [list $x $y] -buffer_name ${stage}_clock -net_name ${stage}_clock_net
    incr clock_buffers
  }
  puts "clock slew buffers $clock_buffers"

  # timing repair
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

  # The macro input pins still over their slew limit on the routes of the
  # pass before get a buffer beside them, whose own input takes the cells'
  # wider limit. In run p18e3 repair_design left bank 0's A_ADDR[1] at
  # 0.61 ns against 0.60 ns, since its estimate of the rebuilt net read well
  # under the extraction.
  set pin_buffers 0
  set driver_buffers 0
  if {$electrical} {
    set slew_pins {}
    foreach corner $corner_names {
      set channel [open $out/reports/${source}_slew_pins.$corner]
      foreach line [split [read $channel] \n] {
        if {[string trim $line] ne ""} {
          dict set slew_pins [string trim $line] 1
        }
      }
      close $channel
    }
    set weak_nets {}
    foreach pin_name [dict keys $slew_pins] {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || [get_property $pin is_clock]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {[get_property $pin direction] eq "input" && [[[$iterm getInst] getMaster] isBlock]} {
        insert_buffer -buffer_cell $eco_pin_buffer -load_pins $pin -location [pin_location $pin] \
          -buffer_name ${stage}_slew -net_name ${stage}_slew_net
        incr pin_buffers
      } elseif {[$iterm getNet] ne "NULL"} {
        dict set weak_nets [[$iterm getNet] getName] 1
      }
    }

    # Any other net over a limit is taken to be a long route from a weak
    # driver, as in run p20, where repair_design saw only the placement
    # estimate of such nets. A strong buffer beside the driver takes over
    # all of its loads.
    foreach name [dict keys $weak_nets] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [sta_pin $iterm] : [continue]}}]
      if {![llength $loads]} continue
      insert_buffer -buffer_cell $eco_driver_buffer -load_pins $loads -location [pin_location [sta_pin $driver]] \
        -buffer_name ${stage}_drive -net_name ${stage}_drive_net
      incr driver_buffers
    }
  }
  puts "slew pin buffers $pin_buffers, driver buffers $driver_buffers"
  if {!$electrical} {
    # buffers are not removed, so that fewer nets lose their routes
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $cts_setup_repair_passes -skip_buffer_removal

    # The repair can itself build a chain ahead of a side load of the net
    # that it mends, which makes that side path the slower one. In run p28
    # the second pass put four sg13g2_buf_1 in series ahead of a
    # single-load buffer on a side branch of _67683_/Y, placed within 15 um
    # of each other; the pass's estimate gave that path -0.035 ns, and its
    # routes -0.129 ns, the partition's worst setup slack. The chains that
    # the repair leaves are removed by the resizer, which keeps its
    # estimates, and setup is repaired again by sizing and pin swaps alone.
    # Repeated from p28's first-pass database, this took the second pass's
    # estimated worst slack from -0.085 to -0.006 ns.
    set repair_chains [buffer_chains $block]
    set chain_names [concat {*}[lmap chain $repair_chains {lmap buffer $chain {$buffer getName}}]]
    # remove_buffers with no argument would remove every buffer
    if {[llength $chain_names]} {
      remove_buffers {*}$chain_names
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $cts_setup_repair_passes -skip_buffer_removal -skip_buffering
    }
    puts "buffer chains left by the repair [llength $repair_chains], buffers [llength $chain_names]"
    repair_timing -hold -hold_margin $hold_margin
  }

  # Hold repair can leave a few endpoints unmended in every round
  # (RSZ-0064). Each gets a delay cell ahead of it when its setup slack can
  # take one.
  set hold_paths {}
  if {!$electrical} {
    set hold_paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  }
  set hold_pins [lmap path $hold_paths {get_full_name [get_property $path endpoint]}]
  set hold_cells 0
  foreach pin_name $hold_pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    if {$path ne "" && [get_property $path slack] < $hold_setup_reserve} {
      puts "no delay cell before $pin_name, setup slack [get_property $path slack] ns"
      continue
    }
    insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin -location [pin_location $pin] \
      -buffer_name ${stage}_hold -net_name ${stage}_hold_net
    incr hold_cells
  }
  puts "hold delay cells $hold_cells"

  # legalization
  # The instances that kept their master are locked, so that only new and
  # resized ones move and the rest keep their routes. A resized instance
  # that the floorplan fixed (FIRM: the top's boundary registers beside the
  # partitions' pins) is freed for the legalization, since the legalizer
  # moves no FIRM cell: in run t22b a boundary register resized to
  # sg13g2_sdfrbpq_2 grew over its locked neighbour and the legalizer's own
  # check stopped the pass (DPL-0033).
  set locked {}
  set freed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)]} continue
    set status [$inst getPlacementStatus]
    if {$master_before($name) eq [[$inst getMaster] getName]} {
      if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif {$status eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend freed $inst
    }
  }
  puts "resized fixed instances freed for legalization [llength $freed]"
  detailed_placement -max_displacement {2000 400}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $freed {
    $inst setPlacementStatus FIRM
  }
  global_connect
  check_placement -verbose

  set added 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)]} {
      incr added
    } elseif {$master_before($name) ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set removed [expr {[array size master_before] - ([llength [$block getInsts]] - $added)}]

  # changed nets
  # A changed net loses its wires and its guides, and the global router
  # then routes only the nets without wires.
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[info exists signature($name)] && $signature($name) eq [net_signature $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    lappend changed $net
  }
  puts "nets to route again [llength $changed]"

  set edits [open $out/reports/${stage}_edits.rpt w]
  puts $edits "clock balance delay cells inserted [lindex $balance 0], removed [lindex $balance 1], resized [lindex $balance 2]"
  puts $edits "clock slew buffers $clock_buffers"
  puts $edits "buffer chains [llength $chains], buffers $chain_buffers"
  if {!$electrical} {
    puts $edits "buffer chains left by the repair [llength $repair_chains], buffers [llength $chain_names]"
  }
  puts $edits "slew pin buffers $pin_buffers, driver buffers $driver_buffers"
  puts $edits "hold delay cells $hold_cells"
  puts $edits "instances added $added, resized $resized, removed $removed"
  puts $edits "nets routed again [llength $changed]"

  if {![llength $changed]} {
    puts $edits "no edits"
    close $edits
    exit
  }

  # global route
  # An incremental route started before the edits sent some of run p18e1's
  # edited nets out to the partition's east edge and back, as it had sent
  # run t13e's to the die's north edge.
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
  set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
  foreach {layer adjustment} $route_layer_adjustments {
    set layer_level [[$tech findLayer $layer] getRoutingLevel]
    if {$layer_level >= $lowest && $layer_level <= $highest} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  global_route -allow_congestion -congestion_iterations $eco_congestion_iterations \
    -congestion_report_file $out/reports/${stage}_congestion.rpt

  # guides of each net routed again against its pins and its guides before
  set detours {}
  foreach net $changed {
    set boxes [lmap term [concat [$net getITerms] [$net getBTerms]] {$term getBBox}]
    if {[llength $boxes] < 2 || ![llength [$net getGuides]]} continue
    set name [$net getName]
    set pins [span $boxes]
    set guides [span [lmap guide [$net getGuides] {$guide getBox}]]
    set before [expr {[info exists guides_before($name)] ? $guides_before($name) : $pins}]
    lappend detours [list $name $pins $before $guides [expr {$guides - max($pins, $before)}]]
  }
  set detours [lsort -real -decreasing -index 4 $detours]
  set channel [open $out/reports/${stage}_detours.rpt w]
  puts $channel [format "%-50s %10s %14s %10s" net "pins (um)" "before (um)" "guides (um)"]
  foreach row [lrange $detours 0 19] {
    puts $channel [format "%-50s %10.1f %14.1f %10.1f" {*}[lrange $row 0 3]]
  }
  close $channel
  if {[llength $detours]} {
    puts $edits [format "guides longest over pins and earlier guides: %s, pins %.1f um, before %.1f um, guides %.1f um" \
      {*}[lrange [lindex $detours 0] 0 3]]
  }

  # detailed route
  # The router can stop with DRT-1231 on a pin of a net that was not
  # edited, next to a cell that moved. That net's wires are taken out as
  # well and the route is run again.
  set route_runs 0
  while {1} {
    incr route_runs
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $out/reports/${stage}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [lsort -unique [regexp -all -inline {DRT-1231\] Pin \S+ does not have} $log]]
    if {![llength $pins] || $route_runs >= $route_attempts} {
      error "detailed route failed after $route_runs runs: $message"
    }
    foreach line $pins {
      regexp {Pin (\S+) does not have} $line -> pin_name
      set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        puts "no access to $pin_name, routing [$net getName] again"
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts $edits "detailed route runs $route_runs"

  lassign [antenna_rounds $stage $antenna_routed_rounds $eco_congestion_iterations] rounds diodes faulty boundary far
  puts $edits "antenna rounds $rounds, diodes $diodes, faulty pins left $faulty, boundary pins without a diode $boundary, with their diode beyond the reach $far"
  puts $edits "router violations [router_markers $out/reports/${stage}_drc.rpt]"
  puts $edits "instances [llength [$block getInsts]]"
  close $edits
  puts [read [open $out/reports/${stage}_edits.rpt]]

  write_checkpoint $stage
  exit
}

# passes
# The routed database and each pass's are extracted, the three corners side
# by side. A pass starts from the best database so far and is kept only
# when no figure at any corner gets worse and at least one gets better.
# The best database becomes the stage's.
proc session {environment log} {
  set command [list env {*}$environment openroad -no_init -exit -threads $::threads -log $log flow/eco.tcl]
  return [open "|$command >/dev/null 2>@ stderr" w]
}

# A pass's session that stops on an error (in run t22b, detailed
# placement's own overlap check, DPL-0033) leaves no database. The pass is
# then refused with the error's line from its log, and the stage goes on
# with the best database so far.
proc pass_session {environment log} {
  if {![catch {close [session $environment $log]} message]} {
    return ""
  }
  set reason "session ended: [lindex [split [string trim $message] \n] 0]"
  if {[file exists $log]} {
    set channel [open $log]
    set errors [regexp -all -inline -line {^\[ERROR [A-Z]+-[0-9]+\].*$} [read $channel]]
    close $channel
    if {[llength $errors]} {
      set reason [lindex $errors end]
    }
  }
  return $reason
}

proc extract_stage {stage} {
  set sessions [lmap corner $::corner_names {
    session [list LEVEL=$::level THREADS=$::threads EXTRACT=$stage CORNER=$corner] $::out/eco_extract_${stage}_$corner.log
  }]
  foreach channel $sessions {
    close $channel
  }
  set figures [dict create]
  foreach corner $::corner_names {
    set figures [dict merge $figures [read_figures $::out/reports/${stage}_figures.$corner]]
  }
  check_figures $figures $::corner_names
  return $figures
}

set table $out/reports/eco_passes.rpt
set rows {}
proc add_rows {stage figures verdict} {
  foreach corner $::corner_names {
    set row [list $stage $corner]
    foreach name {setup_wns setup_tns setup_endpoints hold_wns hold_tns hold_endpoints slew cap fanout clock_pins} {
      lappend row [dict get $figures $corner $name]
    }
    lappend ::rows [concat $row [list [expr {$corner eq [lindex $::corner_names 0] ? $verdict : ""}]]]
  }
  set channel [open $::table w]
  puts $channel [format "%-10s %-5s %9s %10s %5s %9s %9s %5s %5s %4s %6s %6s  %s" \
    database corner "setup" "setup TNS" "" "hold" "hold TNS" "" slew cap fanout clock verdict]
  foreach row $::rows {
    puts $channel [format "%-10s %-5s %9.3f %10.3f %5d %9.3f %9.3f %5d %5d %4d %6d %6d  %s" {*}$row]
  }
  close $channel
}

file delete {*}[glob -nocomplain $out/eco_pass*.odb $out/eco_pass*.spef $out/reports/eco_pass*]
set best route
set best_figures [extract_stage route]
add_rows route $best_figures "routed"

# electrical pass on the best database
# An electrical pass of the best database, once. It becomes the best when
# the rule keeps it, and the procedure then returns 1.
proc electrical_misses {figures} {
  set count 0
  foreach corner $::corner_names {
    foreach name {slew cap} {
      incr count [dict get $figures $corner $name]
    }
  }
  return $count
}
proc electrical_pass {} {
  upvar #0 best best best_figures best_figures verdicts verdicts out out level level threads threads corner_names corner_names
  if {![electrical_misses $best_figures] || [string match *e $best]} {
    return 0
  }
  set stage ${best}e
  set failure [pass_session [list LEVEL=$level THREADS=$threads PASS=electrical SOURCE=$best ELECTRICAL=1 STAGE=$stage] $out/$stage.log]
  set edits ""
  if {$failure eq ""} {
    set channel [open $out/reports/${stage}_edits.rpt]
    set edits [read $channel]
    close $channel
  }
  if {$failure ne ""} {
    lappend verdicts "$stage: refuse (no database: $failure)"
  } elseif {[string match "*no edits*" $edits]} {
    lappend verdicts "$stage made no edits"
  } else {
    set figures [extract_stage $stage]
    lassign [judge_pass $best_figures $figures $corner_names $::eco_slack_tolerance $::eco_slack_guard] verdict reasons
    add_rows $stage $figures $verdict
    lappend verdicts "$stage: $verdict[expr {[llength $reasons] ? " ([join $reasons {, }])" : ""}]"
    if {$verdict eq "accept"} {
      set best $stage
      set best_figures $figures
      return 1
    }
  }
  return 0
}

# A repair pass: the clock balance session where the level has balance
# nodes, then the repairs. Returns the reason when a session left no
# database, or an empty string.
proc repair_pass {pass stage source} {
  upvar #0 out out level level threads threads
  set environment [list LEVEL=$level THREADS=$threads PASS=$pass SOURCE=$source]
  if {[info exists ::eco_clock_balance_nodes]} {
    file delete $out/${stage}_balanced.odb
    set failure [pass_session [concat $environment BALANCE=1] $out/${stage}_balance.log]
    if {$failure ne ""} {
      return "no balanced database: $failure"
    }
    if {[file exists $out/${stage}_balanced.odb]} {
      lappend environment BALANCED=${stage}_balanced
    }
  }
  set failure [pass_session $environment $out/$stage.log]
  if {$failure ne ""} {
    return "no database: $failure"
  }
  return ""
}

set verdicts {}
for {set pass 1} {$pass <= $eco_passes} {incr pass} {
  if {[figures_met $best_figures $corner_names]} {
    lappend verdicts "$best meets every figure"
    break
  }
  set stage eco_pass$pass
  set failure [repair_pass $pass $stage $best]
  # In run p30 the third pass's session stopped with signal 11 in setup
  # repair, twice in the global router's code (GRT getPinGridPositions
  # under a buffering move, and its database callback under a resize),
  # when started from the second pass's database, which no antenna round
  # had routed; from that pass's electrical pass it ran. A pass that leaves
  # no database is therefore tried once more from the electrical pass of
  # the best database, where that pass has misses to mend and is kept.
  if {$failure ne "" && [electrical_pass]} {
    lappend verdicts "$stage: $failure; tried again from $best"
    file rename -force $out/$stage.log $out/${stage}_ended.log
    set failure [repair_pass $pass $stage $best]
  }
  if {$failure ne ""} {
    lappend verdicts "$stage: refuse ($failure)"
    break
  }
  set channel [open $out/reports/${stage}_edits.rpt]
  set edits [read $channel]
  close $channel
  if {[string match "*no edits*" $edits]} {
    lappend verdicts "$stage made no edits"
    break
  }
  set figures [extract_stage $stage]
  lassign [judge_pass $best_figures $figures $corner_names $eco_slack_tolerance $eco_slack_guard] verdict reasons
  add_rows $stage $figures $verdict
  lappend verdicts "$stage: $verdict[expr {[llength $reasons] ? " ([join $reasons {, }])" : ""}]"

  # A pass whose only losses are new slew, load or clock pin misses on its
  # own routes gets an electrical pass before it is judged again.
  lassign [compare_figures $best_figures $figures $corner_names $eco_slack_tolerance $eco_slack_guard] losses gains
  if {$verdict eq "refuse" && [count_losses_only $losses] && [llength $gains]} {
    set source $stage
    set stage ${source}e
    set failure [pass_session [list LEVEL=$level THREADS=$threads PASS=$pass SOURCE=$source ELECTRICAL=1 STAGE=$stage] $out/$stage.log]
    if {$failure ne ""} {
      lappend verdicts "$stage: refuse (no database: $failure)"
      break
    }
    set figures [extract_stage $stage]
    lassign [judge_pass $best_figures $figures $corner_names $eco_slack_tolerance $eco_slack_guard] verdict reasons
    add_rows $stage $figures $verdict
    lappend verdicts "$stage: $verdict[expr {[llength $reasons] ? " ([join $reasons {, }])" : ""}]"
  }
  if {$verdict ne "accept"} break
  set best $stage
  set best_figures $figures
}

# electrical pass on the kept database
# Slew and load misses that the passes left on their routes get one
# electrical pass of their own, kept on the same rule.
electrical_pass

file copy -force $out/$best.odb $out/eco.odb
foreach corner $corner_names {
  file copy -force $out/reports/${best}_timing.$corner $out/reports/eco_timing.$corner
}
set channel [open $table a]
puts $channel ""
foreach line $verdicts {
  puts $channel $line
}
puts $channel "kept: $best"
close $channel
puts [read [open $table]]
