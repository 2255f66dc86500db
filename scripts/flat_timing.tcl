set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {slow fast}} {
  error "set CORNER to slow or fast; each corner runs in a session of its own"
}
source flow/settings/common.tcl

proc input {name default} {
  set path [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  if {![file isfile $path]} {
    error "flat timing: $name $path is missing"
  }
  return $path
}

set top_netlist [input TOP_NETLIST build/renderer/final.v]
set engine_netlist [input ENGINE_NETLIST build/ray_engine/final.v]
set top_spef [input TOP_SPEF build/renderer/final_$corner.spef]
set engine_spef [input ENGINE_SPEF build/ray_engine/final_$corner.spef]
set engines {engine_0 engine_1 engine_2 engine_3}

# libraries
# the partition's own Liberty view is left out, so that the engines link to
# their netlist.
read_liberty [cell_lib $corner]
foreach macro $project_macros {
  read_liberty [macro_lib $macro $corner]
}

# netlists
read_verilog $engine_netlist
read_verilog $top_netlist
link_design renderer

set leaves 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaves
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend unlinked [get_full_name $cell]
  }
}
foreach engine $engines {
  if {[get_cells -quiet $engine] eq "" || ![get_property [get_cells $engine] is_hierarchical]} {
    lappend unlinked "$engine (not linked to the partition netlist)"
  }
}
if {[llength $unlinked]} {
  error "flat timing: [llength $unlinked] instances have no model: [lrange $unlinked 0 9]"
}
puts "flat timing: $leaves leaf instances, corner $corner"

# parasitics
read_spef $top_spef
foreach engine $engines {
  read_spef -path $engine $engine_spef
}

# a driver without parasitics is allowed only where it drives nothing, such
# as an unread input port or an open SRAM output
sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  error "flat timing: cannot read report_parasitic_annotation:\n$report"
}
set missing {}
set dangling 0
set listed 0
foreach line [split $report \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ unannotated} $name]} {
    set listed 1
    continue
  }
  if {!$listed || $name eq ""} continue
  if {[string match "Found *" $name]} break
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "flat timing: cannot find the unannotated driver $name"
  }
  if {$net eq "" || ([get_pins -quiet -of_objects $net -filter "direction == input"] eq ""
                     && [get_ports -quiet -of_objects $net -filter "direction == output"] eq "")} {
    incr dangling
  } else {
    lappend missing $name
  }
}
puts "flat timing: $unannotated drivers without parasitics, $dangling of them drive nothing; $partial partly annotated"
if {[llength $missing] || $partial} {
  error "flat timing: [llength $missing] loaded drivers lack parasitics ([lrange $missing 0 9]), $partial are partly annotated"
}

# constraints
# the trees are built, so every clock is propagated and the port budgets
# count from the mean register arrival as in sign-off.
set ::clock_tree_built 1
read_sdc constraints/renderer.func.sdc
set_propagated_clock [all_clocks]

# The partition releases rst_core_n through its own two-stage synchronizer
# and gives the pin no hold check (Resets in the specification, and the
# partition's constraints).
# Flat, the same exception holds at the partition pins, or the synchronizer
# stages' removal is timed against the top's reset register.
set_false_path -hold -through [get_pins engine_*/rst_core_n]

proc slacks {group delay} {
  set worst ""
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -sort_by_slack \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list $worst $total $count]
}

# slack per clock
# recovery and removal fall in the asynchronous group and clockless maximum
# delays in their own, so every group is listed after the clocks
worst_slack -max
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set groups [concat $clocks [lsort [lmap group [sta::path_group_names] {expr {$group in $clocks ? [continue] : $group}}]]]
puts [format "%-13s %-5s %10s %12s %10s" group check "wns (ns)" "tns (ns)" violators]
foreach group $groups {
  foreach check {setup hold} delay {max min} {
    lassign [slacks $group $delay] worst total count
    if {$worst eq ""} {
      puts [format "%-13s %-5s %10s %12s %10s" $group $check - - 0]
    } else {
      puts [format "%-13s %-5s %10.3f %12.3f %10d  %s" $group $check $worst $total $count [expr {$worst < 0 ? "FAIL" : "PASS"}]]
    }
  }
}

# the whole design, whatever the group
set failed {}
foreach check {setup hold} delay {max min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  puts [format "%-13s %-5s %10.3f %12.3f %10s  %s" all $check $worst $total "" [expr {$worst < 0 ? "FAIL" : "PASS"}]]
  if {$worst < 0} {
    lappend failed $check
  }
}

report_checks -path_delay max -group_path_count 3 -digits 3 -format end
report_checks -path_delay min -group_path_count 3 -digits 3 -format end

if {[llength $failed]} {
  error "flat timing: [join $failed { and }] violated at the $corner corner"
}
puts "flat timing: PASS at the $corner corner"
