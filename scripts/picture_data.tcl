source flow/common.tcl

read_checkpoint final {slow}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir build/pictures
set channel [open build/pictures/$level.txt w]

proc microns {values} {
  return [lmap value $values {format %.2f [expr {$value / double($::dbu)}]}]
}

proc box {rect} {
  return [microns [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
}

proc centre {object} {
  set rect [$object getBBox]
  return [microns [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]]
}

puts $channel "die [box [$block getDieArea]]"

# clock tree
# Every net is followed from the clock ports through buffers, inverters and
# clock gates. A net's depth is the number of those cells between it and
# its port.
proc clock_input {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  return [expr {([string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]) && $pin eq "A"
                || [string match sg13g2_*lgcp_* [$master getName]] && $pin eq "CLK"}]
}

proc walk_clock {net depth from} {
  if {[info exists ::clock_net($net)]} {
    return
  }
  set ::clock_net($net) $depth
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    puts $::channel "flyline $depth $from [centre $iterm]"
    if {[clock_input $iterm]} {
      set ::clock_depth([$inst getName]) [expr {$depth + 1}]
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          walk_clock [$output getNet] [expr {$depth + 1}] [centre $output]
        }
      }
    }
  }
}

foreach port {clk_core clk_mem} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL"} {
    puts $channel "port $port [centre $bterm]"
    walk_clock [$bterm getNet] 0 [centre $bterm]
  }
}

# cells and macros
# fill, tie and antenna cells carry no logic and are left out
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    puts $channel "macro $name [$master getName] [box [$inst getBBox]]"
  } elseif {[$master getType] eq "CORE"} {
    set depth [expr {[info exists clock_depth($name)] ? $clock_depth($name) : "-"}]
    puts $channel "cell $name $depth [box [$inst getBBox]]"
  }
}

# connectivity
# Clock, supply and wide nets such as resets and scan enables are left out,
# because they would tie every unit to every other.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [info exists clock_net($net)]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 32} continue
  puts $channel "net [join [lsort -unique [lmap iterm $iterms {[$iterm getInst] getName}]]]"
}

# worst setup path
# timed as the final stage times the slow corner, on its extracted parasitics
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef $out/final_slow.spef

set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 \
                        -path_group [lmap clock [all_clocks] {get_name $clock}]] 0]
set startpoint [get_full_name [get_property $path_end startpoint]]
set endpoint [get_full_name [get_property $path_end endpoint]]
puts $channel "worst [format %.3f [get_property $path_end slack]] $startpoint $endpoint"
puts "worst setup path [format %.3f [get_property $path_end slack]] ns from $startpoint to $endpoint"

proc pin_point {pin} {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {[string match *dbITerm $iterm]} {
    return [concat $name [centre $iterm]]
  }
  return [concat $name [centre [sta::sta_to_db_port [get_ports $name]]]]
}

set kind launch
foreach pin [lreverse [[$path_end path] pins]] {
  if {[get_full_name $pin] eq $startpoint} {
    set kind data
  }
  puts $channel "path $kind [pin_point $pin]"
}
set capture [$path_end target_clk_path]
if {$capture ne "NULL"} {
  foreach pin [lreverse [$capture pins]] {
    puts $channel "path capture [pin_point $pin]"
  }
}
close $channel
