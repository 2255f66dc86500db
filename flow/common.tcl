set level $::env(LEVEL)
source flow/settings/common.tcl
source flow/settings/$level.tcl
set out build/$level
file mkdir $out/reports

set_thread_count $threads

proc read_views {corners} {
  set ::loaded_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    set corner_arg [list -corner $corner]
    read_liberty {*}$corner_arg [cell_lib $corner]
    foreach macro $::macros {
      read_liberty {*}$corner_arg [macro_lib $macro $corner]
    }
    foreach block $::blocks {
      read_liberty {*}$corner_arg [block_lib $block $corner]
    }
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach macro $::macros {
    read_lef [macro_lef $macro]
  }
  foreach block $::blocks {
    read_lef [block_lef $block]
  }
}

proc read_checkpoint {stage {corners {slow fast}}} {
  read_views $corners
  read_db $::out/$stage.odb
}

proc write_checkpoint {stage} {
  write_db $::out/$stage.odb
}

# a constraint that matches nothing is an error here, not a warning.
proc read_constraints {mode} {
  set file constraints/$::level.$mode.sdc
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set missing [regexp -all -inline -line {^.*STA-[0-9]+.* not found.*$} $messages]
  if {[llength $missing]} {
    error "$file names what does not exist:\n[join $missing \n]"
  }
}

# RC corners
# The kit's wire figures and extraction rules are nominal. The slow corner is
# timed with maximum RC and the fast one with minimum RC, which take the
# capacitance times rc_capacitance_factor (Timing corners in the
# implementation document). The kit's figures are read once for every
# corner loaded, with that corner's factor.
proc rc_factor {corner} {
  return [dict get $::rc_capacitance_factor $corner]
}

proc rc_for_corners {command arguments} {
  foreach corner $::loaded_corners {
    set scaled {}
    set next ""
    foreach argument $arguments {
      if {$next eq "-capacitance"} {
        set argument [expr {$argument * [rc_factor $corner]}]
      }
      lappend scaled $argument
      set next $argument
    }
    $command -corner $corner {*}$scaled
  }
}

proc read_corner_rc {} {
  rename ::set_layer_rc ::kit_set_layer_rc
  rename ::set_wire_rc ::kit_set_wire_rc
  proc ::set_layer_rc {args} { rc_for_corners ::kit_set_layer_rc $args }
  proc ::set_wire_rc {args} { rc_for_corners ::kit_set_wire_rc $args }
  set failed [catch {uplevel #0 [list source $::rc_script]} message]
  rename ::set_layer_rc {}
  rename ::set_wire_rc {}
  rename ::kit_set_layer_rc ::set_layer_rc
  rename ::kit_set_wire_rc ::set_wire_rc
  if {$failed} {
    error $message
  }
}

# extraction with the kit's rules, scaled to the one corner loaded
proc extract_corner {corner} {
  extract_parasitics -ext_model_file $::rcx_rules
  set factor [rc_factor $corner]
  adjust_rc -cc_factor $factor -gndc_factor $factor
}

# a partition's views are written from its final database
proc block_lef {block} {
  return build/$block/views/$block.lef
}

proc block_lib {block corner} {
  return build/$block/views/${block}_$corner.lib
}

# worst and total slack of each path group at each corner, for setup and for
# hold. Recovery and removal checks fall in the asynchronous group.
proc write_slack_summary {file label {corners {slow fast}}} {
  set channel [open $file w]
  set groups [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] asynchronous]
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    foreach corner $corners {
      foreach group $groups {
        set worst 0.0
        set total 0.0
        set count 0
        foreach path [find_timing_paths -path_group $group -corner $corner -path_delay $delay -sort_by_slack \
                        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
          set slack [get_property $path slack]
          set worst [expr {min($worst, $slack)}]
          set total [expr {$total + $slack}]
          incr count
        }
        puts $channel [format "%-12s %-5s %-4s wns %7.3f ns tns %9.3f ns endpoints %5d (%s)" \
          $group $check $corner $worst $total $count $label]
      }
    }
  }
  close $channel
  puts [read [open $file]]
}

# the port that clocks a pin, found by walking back through clock gates,
# buffers and inverters.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getName] in {CLK A}} {
        set next $input
      }
    }
    if {$next eq ""} break
    set net [$next getNet]
  }
  return ""
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] getName] in [array get ::scan_master]
                && [string match sg13g2_sdf* [[$inst getMaster] getName]]}]
}

# standard-cell area over the rows, which cut_rows has already trimmed
# around every macro and its halo.
proc starting_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
  }
  return [list [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / $row_area}]]
}
