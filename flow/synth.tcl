yosys -import

set level $::env(LEVEL)
source flow/settings/common.tcl
source flow/settings/$level.tcl

set out build/$level
file mkdir $out/reports

# cell and macro views
read_liberty -lib $slow_cell_lib
foreach macro $project_macros {
  read_liberty -lib [macro_lib $macro slow]
}

# rtl
set slang_args [list --top $top -j $threads]
foreach dir $::env(RTL_INCLUDES) { lappend slang_args -I $dir }
foreach define $::env(RTL_DEFINES) { lappend slang_args -D $define }
foreach module $synth_blackboxes { lappend slang_args --blackboxed-module $module }
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# registers whose RTL variable is marked keep stay apart: synthesis would
# otherwise merge equal registers, such as the stages that the floorplan puts
# beside each engine
select -set kept_registers w:* a:keep %i {%ci1:+[Q]}
setattr -set keep 1 @kept_registers
select -clear

# the partition's parameters stay in its own netlist, and the timer can't
# read them on an instance
foreach module $synth_blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# generic synthesis
synth -top $top -flatten -noabc -run :check
chformal -remove
delete {t:$print} {t:$check}
opt_clean -purge

# flops keep the name of the register they hold, also where the cell
# library has no flop with the register's reset value and the mapping
# inverts its data
splitnets
yosys rename -wire -suffix _reg {t:$_DFF*} {t:$_SDFF*} {t:$_ALDFF*}
dfflibmap -liberty $slow_cell_lib {*}[concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]
opt
setundef -zero

# mapping
set constraint_file $out/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load_ff"
close $channel
abc -script flow/abc.script -liberty $slow_cell_lib -constr $constraint_file -D $abc_period_ps \
  {*}[concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]

splitnets
opt_clean -purge
yosys rename -wire -suffix _reg t:sg13g2_*df*
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# reports
tee -o $out/reports/synth_check.rpt check
tee -o $out/reports/synth_cells.rpt stat -liberty $slow_cell_lib {*}[concat {*}[lmap macro $macros {list -liberty [macro_lib $macro slow]}]]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
