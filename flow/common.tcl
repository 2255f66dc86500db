set level $::env(LEVEL)
source flow/settings/common.tcl
source flow/settings/$level.tcl
set out build/$level
file mkdir $out/reports

set_thread_count $threads

proc read_views {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_arg [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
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

proc block_lef {block} {
  return build/$block/$block.lef
}

proc block_lib {block corner} {
  return build/$block/${block}_$corner.lib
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
