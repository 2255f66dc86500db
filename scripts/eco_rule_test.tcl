# the ECO stage's stop rule on stored and altered figures
# usage: tclsh scripts/eco_rule_test.tcl ?RULE_FILE?
set rule [expr {$argc ? [lindex $argv 0] : "flow/eco_rule.tcl"}]
source $rule
set corners {slow typ fast}
set tolerance 0.005
set guard 1.0
set failures 0

proc expect {name result wanted {reason ""}} {
  lassign $result verdict reasons
  set ok [expr {$verdict eq $wanted && ($reason eq "" || [string match *$reason* [join $reasons]])}]
  puts [format "%-4s %-46s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $verdict [join $reasons {, }]]
  if {!$ok} {
    incr ::failures
  }
}

proc expect_error {name script pattern} {
  set failed [catch {uplevel #0 $script} message]
  set ok [expr {$failed && [string match $pattern $message]}]
  puts [format "%-4s %-46s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $message]
  if {!$ok} {
    incr ::failures
  }
}

# routed partition of run p18, as the stage extracts it
set routed {
  slow {setup_wns -0.930 setup_tns -32.294 hold_wns -0.135 slew 91 cap 0 fanout 3 clock_pins 0}
  typ  {setup_wns  1.138 setup_tns   0.000 hold_wns -0.162 slew  9 cap 0 fanout 3 clock_pins 0}
  fast {setup_wns  1.809 setup_tns   0.000 hold_wns -0.163 slew  0 cap 0 fanout 3 clock_pins 0}
}

set repaired $routed
dict set repaired slow setup_wns -0.400
dict set repaired slow setup_tns -5.000
foreach corner $corners {
  dict set repaired $corner hold_wns 0.040
}
expect "every failing figure better" [judge_pass $routed $repaired $corners $tolerance $guard] accept

set typical_loss $repaired
dict set typical_loss typ setup_wns [expr {1.138 - 0.45}]
expect "typical setup 0.45 ns lower, still met" [judge_pass $routed $typical_loss $corners $tolerance $guard] refuse "typ setup_wns"

set hold_loss $repaired
dict set hold_loss fast hold_wns -0.200
expect "fast hold worse" [judge_pass $routed $hold_loss $corners $tolerance $guard] refuse "fast hold_wns"

set met_hold_loss $repaired
dict set met_hold_loss slow hold_wns 0.010
expect "met slow hold lower by 0.03 ns" [judge_pass $repaired $met_hold_loss $corners $tolerance $guard] refuse "slow hold_wns"

# a figure's own guard: hold above 0.1 ns is left to the pass table
set ::eco_figure_guards {hold_wns 0.1}
set held $repaired
dict set held slow hold_wns 0.250
set held_lower $held
dict set held_lower slow hold_wns 0.204
expect "slow hold 0.250 to 0.204 ns over its guard" [judge_pass $held $held_lower $corners $tolerance $guard] stop
set held_under $held
dict set held_under slow hold_wns 0.090
expect "slow hold 0.250 to 0.090 ns under its guard" [judge_pass $held $held_under $corners $tolerance $guard] refuse "slow hold_wns"
expect "met slow hold lower by 0.03 ns, own guard" [judge_pass $repaired $met_hold_loss $corners $tolerance $guard] refuse "slow hold_wns"
unset ::eco_figure_guards

set slew_loss $repaired
dict set slew_loss fast slew 1
expect "one more slew violation at fast" [judge_pass $routed $slew_loss $corners $tolerance $guard] refuse "fast slew"

set clock_loss $repaired
dict set clock_loss typ clock_pins 2
expect "clock pins over the limit" [judge_pass $routed $clock_loss $corners $tolerance $guard] refuse "typ clock_pins"

set spare_loss $repaired
dict set spare_loss fast setup_wns 1.802
expect "fast setup 7 ps lower, over the guard" [judge_pass $routed $spare_loss $corners $tolerance $guard] accept

set guard_crossed $repaired
dict set guard_crossed typ setup_wns 0.990
expect "typical setup lower, under the guard" [judge_pass $routed $guard_crossed $corners $tolerance $guard] refuse "typ setup_wns"

lassign [compare_figures $routed $slew_loss $corners $tolerance $guard] losses gains
if {![count_losses_only $losses] || [count_losses_only [list "typ setup_wns 1.138 -> 0.688 ns"]] || [count_losses_only {}]} {
  puts "FAIL count_losses_only"
  incr failures
} else {
  puts "PASS count_losses_only"
}

set within $repaired
dict set within typ setup_wns [expr {[dict get $repaired typ setup_wns] - 0.004}]
expect "loss inside the tolerance, no gain" [judge_pass $repaired $within $corners $tolerance $guard] stop

expect "same figures" [judge_pass $repaired $repaired $corners $tolerance $guard] stop

set met_gain $repaired
dict set met_gain typ setup_wns 2.0
expect "gain only over the guard" [judge_pass $repaired $met_gain $corners $tolerance $guard] stop

# the partition's ECO stage of run p27: an electrical pass that mended the
# last slew miss took slow setup from +0.002 to -0.001 ns, and the pass
# before it had been stopped although it raised that setup to +0.033 ns
set thin $repaired
dict set thin slow setup_wns 0.002
dict set thin slow setup_tns 0.0
dict set thin slow slew 1
set crossed $thin
dict set crossed slow setup_wns -0.001
dict set crossed slow setup_tns -0.001
dict set crossed slow slew 0
expect "met setup now fails by 3 ps, slew mended" [judge_pass $thin $crossed $corners $tolerance $guard] refuse "slow setup_wns"
set widened $thin
dict set widened slow setup_wns 0.033
expect "met setup 0.002 to 0.033 ns, under the guard" [judge_pass $thin $widened $corners $tolerance $guard] accept

set missing $repaired
dict unset missing typ hold_wns
expect_error "figure missing at one corner" {judge_pass $routed $missing $corners $tolerance $guard} "*no hold_wns at the typ corner*"

set file [file join [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}] eco_rule_test_[pid].figures]
set channel [open $file w]
puts $channel "slow setup_wns -0.930"
puts $channel "slow setup_tns slack"
close $channel
expect_error "unreadable figures line" {read_figures $file} "*unreadable line*"
file delete $file

if {[figures_met $routed $corners] || ![figures_met [dict create \
    slow {setup_wns 0 setup_tns 0 hold_wns 0 slew 0 cap 0 fanout 0 clock_pins 0} \
    typ {setup_wns 1 setup_tns 0 hold_wns 0.1 slew 0 cap 0 fanout 0 clock_pins 0} \
    fast {setup_wns 1 setup_tns 0 hold_wns 0.1 slew 0 cap 0 fanout 0 clock_pins 0}] $corners]} {
  puts "FAIL figures_met"
  incr failures
} else {
  puts "PASS figures_met"
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
