# pass figures
# A stage's figures are a dict from corner to a dict of figures. Slacks are
# the worst or total slack as timed, positive where a corner meets, so that a
# loss at a corner that still meets is seen as well.
set eco_slack_figures {setup_wns setup_tns hold_wns}
set eco_count_figures {slew cap fanout clock_pins}

proc read_figures {file} {
  set figures [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
      close $channel
      error "$file: unreadable line '$line'"
    }
    lassign $line corner name value
    dict set figures $corner $name $value
  }
  close $channel
  return $figures
}

proc check_figures {figures corners} {
  foreach corner $corners {
    foreach name [concat $::eco_slack_figures $::eco_count_figures] {
      if {![dict exists $figures $corner $name]} {
        error "figures: no $name at the $corner corner"
      }
    }
  }
}

# Each figure of the candidate against the best so far, at every corner.
# A slack counts as a loss when it falls by more than the tolerance to below
# the guard, or when it met and now fails, and as a gain when it lay below
# the guard and rises by more than the tolerance. A slack that stays above
# the guard is left to the pass table, since a few picoseconds lost at a
# corner with over a nanosecond to spare refused run p18e3's only pass. A
# figure can have a guard of its own (eco_figure_guards).
proc compare_figures {best candidate corners tolerance guard} {
  check_figures $best $corners
  check_figures $candidate $corners
  set losses {}
  set gains {}
  foreach corner $corners {
    foreach name $::eco_slack_figures {
      set before [dict get $best $corner $name]
      set after [dict get $candidate $corner $name]
      set change [format "%s %s %.3f -> %.3f ns" $corner $name $before $after]
      set floor [expr {[info exists ::eco_figure_guards] && [dict exists $::eco_figure_guards $name]
                       ? [dict get $::eco_figure_guards $name] : $guard}]
      if {($after < $before - $tolerance && $after < $floor) || ($before >= 0.0 && $after < 0.0)} {
        lappend losses $change
      } elseif {$before < $floor && $after > $before + $tolerance} {
        lappend gains $change
      }
    }
    foreach name $::eco_count_figures {
      set before [dict get $best $corner $name]
      set after [dict get $candidate $corner $name]
      set change [format "%s %s %d -> %d" $corner $name $before $after]
      if {$after > $before} {
        lappend losses $change
      } elseif {$after < $before} {
        lappend gains $change
      }
    }
  }
  return [list $losses $gains]
}

# accept: no figure lost and at least one gained. refuse: some figure lost
# at some corner. stop: nothing lost and nothing gained.
proc judge_pass {best candidate corners tolerance guard} {
  lassign [compare_figures $best $candidate $corners $tolerance $guard] losses gains
  if {[llength $losses]} {
    return [list refuse $losses]
  }
  if {![llength $gains]} {
    return [list stop {}]
  }
  return [list accept $gains]
}

# losses that are all violation counts, which an electrical pass can mend
proc count_losses_only {losses} {
  if {![llength $losses]} {
    return 0
  }
  foreach loss $losses {
    if {[lindex $loss 1] ni $::eco_count_figures} {
      return 0
    }
  }
  return 1
}

proc figures_met {figures corners} {
  check_figures $figures $corners
  foreach corner $corners {
    foreach name $::eco_slack_figures {
      if {[dict get $figures $corner $name] < 0.0} {
        return 0
      }
    }
    foreach name $::eco_count_figures {
      if {[dict get $figures $corner $name] > 0} {
        return 0
      }
    }
  }
  return 1
}
