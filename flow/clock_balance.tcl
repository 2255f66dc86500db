# clock balance on the extracted routes
# The clock tree stage balances its tree on estimated wires, and routed the
# subtrees come apart: in run t24 the top's eight trunk taps were reached
# within 0.104 ns of each other on the estimate but from 1.952 to 2.376 ns
# extracted, since the western half of the trunk was routed straight on
# Metal5 and the eastern half in steps on Metal2 to Metal4. The taps'
# registers then fell into two groups 0.4 ns apart, and their spread was
# 0.720 ns against 0.264 ns at most below any one tap. In run p22 the open
# region's subtree of the partition came out 0.19 ns after the bank
# channels' subtrees.
#
# A pass therefore first brings the level's balance nodes (tree buffers
# named by eco_clock_balance_nodes) to a common midpoint of their
# registers' arrivals at the slow corner, read on the extraction of the
# database that it starts from. A node early against the target gets a
# delay cell ahead of its input, and a late node loses the nearest delay
# cell that the clock tree stage put ahead of it, one cell a round, with
# the arrivals timed again after each round. The target is the latest
# midpoint that no removal can bring down. It is raised where an early
# clock pin (early_clock_pins) that can't be made earlier would otherwise
# be short of its advance by more than eco_clock_advance_margin, but not
# past a register mean of eco_clock_mean_limit. An error smaller than a
# delay cell is taken up by the size of the nearest delay cell. Each early pin is then
# brought to its advance against the registers' new mean in the same way,
# ahead of its leaf buffer.

proc balance_corner_arrival {corners} {
  if {![dict exists $corners $::eco_balance_corner]} {
    error "clock balance: no arrival at the $::eco_balance_corner corner: $corners"
  }
  return [expr {[dict get $corners $::eco_balance_corner] * 1e9}]
}

# rising arrival at a db pin for one clock
proc balance_pin_arrival {iterm clock} {
  sta::worst_slack_cmd max
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    error "clock balance: $clock does not reach [get_full_name $pin]"
  }
  return [balance_corner_arrival [dict get $found $clock]]
}

# the clock input of a tree cell: a buffer's A, a clock gate's CLK
proc balance_clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# the balance node above a register's clock pin, or "" below none
proc balance_node_of {iterm} {
  set visited {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[info exists ::balance_node_cache($name)]} {
      set node $::balance_node_cache($name)
      break
    }
    lappend visited $name
    if {[regexp $::eco_clock_balance_nodes $name]} {
      set node $name
      break
    }
    set iterm [balance_clock_input $inst]
    if {$iterm eq "NULL"} {
      set node ""
      break
    }
  }
  foreach name $visited {
    set ::balance_node_cache($name) $node
  }
  return $node
}

# each node's registers' arrivals, and the mean over every register of the
# clock
# The timer brings an edited net's estimate up to date only after the
# first look at the arrivals: on p22's routes that look still had the
# partition's regions 0.09 ns apart from where the next one put them. The
# arrivals are therefore read twice.
proc balance_measure {clock} {
  ::clock_arrival::latencies
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies $clock]} {
    error "clock balance: no register of $clock has a clock arrival"
  }
  array unset ::balance_node_cache
  set nodes {}
  set total 0.0
  set count 0
  dict for {pin corners} [dict get $latencies $clock] {
    set time [balance_corner_arrival $corners]
    set total [expr {$total + $time}]
    incr count
    set node [balance_node_of [sta::sta_to_db_pin $pin]]
    if {$node ne ""} {
      dict lappend nodes $node $time
    }
  }
  set figures {}
  dict for {node times} $nodes {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict set figures $node [list [llength $times] $low $high [expr {($low + $high) / 2}] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  return [list $figures [expr {$total / $count}] $count]
}

# the delay cell that drives a cell's clock input alone, or NULL
proc balance_removable {inst} {
  set input [balance_clock_input $inst]
  set net [$input getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set cell [$driver getInst]
  if {![regexp $::eco_clock_delay_names [$cell getName]]
      || [[$cell getMaster] getName] ni $::eco_clock_delay_ladder} {
    return NULL
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  return [expr {[llength $loads] == 1 ? $cell : "NULL"}]
}

# how much delay the removable cells ahead of a cell take, at the slow
# corner
proc balance_removable_delay {inst clock} {
  set first $inst
  while {[set cell [balance_removable $first]] ne "NULL"} {
    set first $cell
  }
  if {$first eq $inst} {
    return 0.0
  }
  return [expr {[balance_pin_arrival [balance_clock_input $inst] $clock]
                - [balance_pin_arrival [balance_clock_input $first] $clock]}]
}

proc balance_insert {inst stage} {
  set input [balance_clock_input $inst]
  set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
  set box [$input getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  insert_buffer -buffer_cell $::clock_delay_cell -load_pins $pin -location $location \
    -buffer_name ${stage}_balance -net_name ${stage}_balance_net
  set net [[balance_clock_input $inst] getNet]
  lappend ::balance_nets [$net getName] [[[balance_clock_input [[$net getFirstOutput] getInst]] getNet] getName]
}

# The cell's output net is taken off and its load joins the cell's input
# net. The edit goes through the timer's own network commands, so that the
# estimator sees it (nets edited in odb alone stop it, EST-0104).
proc balance_remove {inst} {
  set cell [balance_removable $inst]
  set load [balance_clock_input $inst]
  set load_pin [get_pins [$inst getName]/[[$load getMTerm] getName]]
  set input_net [get_nets [[[balance_clock_input $cell] getNet] getName]]
  set output_net [get_nets [[[$cell findITerm X] getNet] getName]]
  disconnect_pin $output_net $load_pin
  delete_instance [get_cells [$cell getName]]
  delete_net $output_net
  connect_pin $input_net $load_pin
  lappend ::balance_nets [get_full_name $input_net]
}

# the early pins of a level with the advance wanted of each, in ns
proc balance_early_pins {mean} {
  set pins {}
  foreach {master_name pin_name advance} $::early_clock_pins {
    if {$advance eq "views"} {
      set file build/$master_name/views/${master_name}_$::eco_balance_corner.arrival
      set advance ""
      set channel [open $file]
      foreach line [split [string trim [read $channel]] \n] {
        if {[lindex $line 0] eq $pin_name} {
          set advance [lindex $line 1]
        }
      }
      close $channel
      if {![string is double -strict $advance]} {
        error "clock balance: $file gives no mean arrival for $pin_name"
      }
    }
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        lappend pins [list [$inst findITerm $pin_name] $advance]
      }
    }
  }
  return $pins
}

# the leaf buffer that drives an early pin
proc balance_leaf_of {iterm} {
  return [[[$iterm getNet] getFirstOutput] getInst]
}

# the clock's arrival where the port net reaches its first cell: the port
# drive model of the flow constraints, which the abstract's mean arrival
# and the clock budget leave out
proc balance_port_offset {clock} {
  set net [[$::block findBTerm $clock] getNet]
  set times {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend times [balance_pin_arrival $iterm $clock]
    }
  }
  return [tcl::mathfunc::min {*}$times]
}

# The target midpoint: the latest midpoint that the removable cells can't
# bring down, over the nodes that have no inserted cell, raised for the
# early pins up to the mean limit. It is found again each round, since an
# edited net is timed on its estimate and the nodes that share it move.
proc balance_target {figures early direction clock port report} {
  set floor -1e9
  set offset 0.0
  set weights 0
  dict for {node row} $figures {
    lassign $row n low high mid node_mean
    set offset [expr {$offset + $n * ($node_mean - $mid)}]
    incr weights $n
    if {[dict exists $direction $node] && [dict get $direction $node] > 0} continue
    set removable [balance_removable_delay [$::block findInst $node] $clock]
    set floor [expr {max($floor, $mid - $removable)}]
    if {$report ne ""} {
      puts $report [format "node %-40s %5d registers %.3f to %.3f ns, mid %.3f, removable %.3f ns" $node $n $low $high $mid $removable]
    }
  }
  # the registers' mean less the nodes' midpoint, once these are equal
  set offset [expr {$offset / $weights}]
  set limit [expr {$::eco_clock_mean_limit + $port - $offset}]
  set target $floor
  foreach entry $early {
    lassign $entry iterm advance
    set leaf [balance_leaf_of $iterm]
    set lowest [expr {[balance_pin_arrival $iterm $clock] - [balance_removable_delay $leaf $clock]}]
    set wanted [expr {$lowest + $advance - $::early_clock_tolerance + $::eco_clock_advance_margin - $offset}]
    set target [expr {max($target, min($wanted, $limit))}]
  }
  if {$report ne ""} {
    puts $report [format "target midpoint %.3f ns (floor %.3f ns), register mean then about %.3f ns from the port" \
      $target $floor [expr {$target + $offset - $port}]]
  }
  return [list $target [expr {$target + $offset}]]
}

# one edit towards a target: a delay cell when the error is over half a
# step, or the removal of the nearest removable cell when that brings the
# arrival nearer to the target
proc balance_edit {inst key error clock stage} {
  upvar direction direction
  set step $::eco_clock_delay_step
  if {$error > $step / 2 && (![dict exists $direction $key] || [dict get $direction $key] > 0)} {
    balance_insert $inst $stage
    dict set direction $key 1
    return 1
  }
  if {$error < 0 && (![dict exists $direction $key] || [dict get $direction $key] < 0)} {
    set cell [balance_removable $inst]
    if {$cell eq "NULL"} {
      return 0
    }
    set saved [expr {[balance_pin_arrival [balance_clock_input $inst] $clock]
                     - [balance_pin_arrival [balance_clock_input $cell] $clock]}]
    if {abs($error + $saved) < abs($error)} {
      balance_remove $inst
      dict set direction $key -1
      return -1
    }
  }
  # An error under half a step, or one that a removal would overshoot, is
  # taken up by the nearest delay cell's size: the next size along the
  # ladder, slower for an early node and faster for a late one, that brings
  # the arrival nearer to the target. A larger cell loads the net before it
  # more, so the next size can gain nothing where a later one does.
  if {abs($error) <= $::eco_clock_fine_tolerance} {
    return 0
  }
  set cell [balance_removable $inst]
  if {$cell eq "NULL"} {
    return 0
  }
  set input [balance_clock_input $inst]
  set before [balance_pin_arrival $input $clock]
  set master [[$cell getMaster] getName]
  set here [lsearch -exact $::eco_clock_delay_ladder $master]
  set sizes [expr {$error > 0 ? [lreverse [lrange $::eco_clock_delay_ladder 0 $here-1]]
                              : [lrange $::eco_clock_delay_ladder $here+1 end]}]
  foreach size $sizes {
    replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$size] 0]
    set moved [expr {[balance_pin_arrival $input $clock] - $before}]
    if {abs($error - $moved) < abs($error)} {
      return 2
    }
  }
  replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$master] 0]
  return 0
}

# Returns the cells inserted, removed and resized; the nets whose pins the
# edits changed are left in ::balance_nets.
proc clock_balance {stage report} {
  set ::balance_nets {}
  set clock $::eco_clock_balance_clock
  set channel [open $report w]
  set port [balance_port_offset $clock]
  lassign [balance_measure $clock] figures mean count
  puts $channel [format "%s: %d registers, mean %.3f ns from the port (%.3f ns at the port's first cells) at the %s corner before balance" \
    $clock $count [expr {$mean - $port}] $port $::eco_balance_corner]
  set early [balance_early_pins $mean]
  set direction {}
  lassign [balance_target $figures $early $direction $clock $port $channel] target planned

  # the nodes first, then the early pins against the registers' new mean
  set inserted 0
  set removed 0
  set resized 0
  for {set round 1} {$round <= $::eco_clock_balance_rounds} {incr round} {
    set edits 0
    dict for {node row} $figures {
      set error [expr {$target - [lindex $row 3]}]
      set done [balance_edit [$::block findInst $node] $node $error $clock $stage]
      puts "clock balance round $round: $node mid [format %.3f [lindex $row 3]], error [format %.3f $error], edit $done"
      if {$done == 1} { incr inserted } elseif {$done == -1} { incr removed } elseif {$done == 2} { incr resized }
      if {$done} { incr edits }
    }
    lassign [balance_measure $clock] figures mean count
    set lows [lmap {node row} $figures {lindex $row 1}]
    set highs [lmap {node row} $figures {lindex $row 2}]
    set target [lindex [balance_target $figures $early $direction $clock $port ""] 0]
    puts $channel [format "round %d: %d edits, node registers %.3f to %.3f ns, mean %.3f ns from the port, target midpoint %.3f ns" \
      $round $edits [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] [expr {$mean - $port}] $target]
    if {!$edits} break
  }
  # The early pins are brought to their advance against the mean planned
  # before the edits: a net that an edit changed is timed on its estimate
  # until the pass is extracted, and on run p22's routes the partition's
  # root net, shared by every node, read 0.12 ns faster so.
  for {set round 1} {$round <= $::eco_clock_balance_rounds} {incr round} {
    set edits 0
    foreach entry $early {
      lassign $entry iterm advance
      set leaf [balance_leaf_of $iterm]
      set error [expr {($planned - $advance) - [balance_pin_arrival $iterm $clock]}]
      set done [balance_edit $leaf [$leaf getName] $error $clock $stage]
      puts "clock balance early round $round: [$leaf getName] error [format %.3f $error], edit $done"
      if {$done == 1} { incr inserted } elseif {$done == -1} { incr removed } elseif {$done == 2} { incr resized }
      if {$done} { incr edits }
    }
    puts $channel [format "early pins round %d: %d edits" $round $edits]
    if {!$edits} break
  }
  dict for {node row} $figures {
    puts $channel [format "node %-40s %5d registers %.3f to %.3f ns, mid %.3f" $node {*}[lrange $row 0 3]]
  }
  foreach entry $early {
    lassign $entry iterm advance
    puts $channel [format "early %-50s arrival %.3f ns, advance %.3f ns against %.3f" \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [balance_pin_arrival $iterm $clock] \
      [expr {$mean - [balance_pin_arrival $iterm $clock]}] $advance]
  }
  puts $channel "delay cells inserted $inserted, removed $removed, resized $resized"
  close $channel
  return [list $inserted $removed $resized]
}
