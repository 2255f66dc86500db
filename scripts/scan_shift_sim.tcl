set level $::env(LEVEL)
set database $::env(DB)
set netlist $::env(NETLIST)

read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$database holds [$block getName], not $level"
}

# the clock tree builder can name a buffer and its net alike, which Verilog
# forbids, so such nets are renamed in this session only
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set suffix 0
    while {[$block findNet "${name}_net$suffix"] ne "NULL" || [$block findInst "${name}_net$suffix"] ne "NULL"} {
      incr suffix
    }
    $net rename "${name}_net$suffix"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"
write_verilog $netlist

# partition scan ports
# each engine's chain k must hang on the top's scan_in/scan_out[8 + 4e + k]
# with nothing but buffers between them, as rtl/renderer.sv wires it.
proc buffered_driver {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      return [list none "[llength $drivers] drivers on [$net getName]"]
    }
    set driver [lindex $drivers 0]
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      return [list cell "[[$driver getInst] getName] ([$master getName])"]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list none "more than 16 buffers"]
}

proc buffered_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    # antenna diodes beside the partition pins carry no logic
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[buffered_loads [[$inst findITerm X] getNet]]
    } else {
      lappend found [list cell "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $found
}

set faults 0
if {$level eq "renderer"} {
  for {set engine 0} {$engine < 4} {incr engine} {
    set inst [$block findInst engine_$engine]
    if {$inst eq "NULL"} {
      puts "FAIL no instance engine_$engine"
      incr faults
      continue
    }
    for {set chain 0} {$chain < 4} {incr chain} {
      set port [expr {8 + 4 * $engine + $chain}]

      set iterm [$inst findITerm "scan_in\[$chain\]"]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      set source [expr {$net eq "NULL" ? {none unconnected} : [buffered_driver $net]}]
      if {$source ne [list port "scan_in\[$port\]"]} {
        puts "FAIL engine_$engine/scan_in\[$chain\] is driven by [lindex $source 1], not scan_in\[$port\]"
        incr faults
      }

      set iterm [$inst findITerm "scan_out\[$chain\]"]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      set loads [expr {$net eq "NULL" ? {} : [buffered_loads $net]}]
      if {$loads ne [list [list port "scan_out\[$port\]"]]} {
        puts "FAIL engine_$engine/scan_out\[$chain\] reaches [join [lmap load $loads {lindex $load 1}] {, }], not scan_out\[$port\] alone"
        incr faults
      }
    }
  }
  puts "partition scan ports: 32 checked, $faults wrong"
}
if {$faults} {
  error "$faults partition scan ports are not wired straight to the top's"
}
