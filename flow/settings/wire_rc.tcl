source $::kit_rc_script
foreach {command arguments} $::wire_rc {
  $command {*}$arguments
}
