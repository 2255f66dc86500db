# chains of rebuffer cells
# repair_timing can string dozens of rebuffer cells in series on one side
# path and then give up on it. Every rebuffer cell that has a single load and
# whose driver or load is another such cell is removed by name. The names
# are never empty here, since remove_buffers without them strips every
# buffer, the clock tree too.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set single {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || [[$inst getMaster] getName] ni $::chain_buffer_masters} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] || [llength [$output getITerms]] != 2} continue
    dict set single [$inst getName] $inst
  }
  set names {}
  dict for {name inst} $single {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set load ""
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        set load [[$iterm getInst] getName]
      }
    }
    if {($driver ne "NULL" && [dict exists $single [[$driver getInst] getName]]) || [dict exists $single $load]} {
      lappend names $name
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "rebuffer chains: [llength $names] cells removed"
  return [llength $names]
}
