# passes
# A pass is kept when no figure at any corner loses more than
# eco_slack_tolerance ns of slack to below eco_slack_guard ns, or gains a
# violation, and some figure under its guard or over its limit gains. The guard lies above the largest difference between estimate
# and extraction that run e1 measured on a worst endpoint (0.32 ns), so a
# slack above it cannot be lost to the next pass's estimates. A partition
# pass takes 13 to 25 minutes at 6 threads. The stage ends early once a
# database meets every figure. In run p29 the second pass came to -0.001 ns
# of setup slack at the slow corner, and the electrical pass after it to
# -0.002 ns, with no pass left to mend it.
set eco_passes 3
set eco_slack_tolerance 0.005
set eco_slack_guard 1.0
# Hold has a guard of its own. Run e1 found the worst hold endpoints at
# most 0.069 ns worse extracted than estimated with the fitted wire models,
# so a hold slack above 0.1 ns cannot be lost to the next pass's estimates.
# Under the common guard, the clock balance's first pass of run p23 was
# refused for slow-corner hold falling from 0.250 to 0.204 ns.
set eco_figure_guards {hold_wns 0.1}

# clock slew
# Sign-off holds clock pins to 150 ps of slew at the typical corner. A group
# of pins over it gets a buffer when they lie within clock_slew_cluster um
# of each other.
set clock_slew_limit 0.15
set clock_slew_corner typ
set clock_slew_buffer sg13g2_buf_8
set clock_slew_cluster 150

# buffer chains
set chain_buffer_names {^(rebuffer|buffer)[0-9]+$}
set chain_length 3

# hold
# Hold is repaired against the flow constraints, which carry sign-off's
# hold uncertainty of 0.05 ns, with hold_margin on top at every corner. A
# delay cell goes only where it leaves at least hold_setup_reserve ns of
# setup slack.
set hold_delay_cell sg13g2_dlygate4sd3_1
set hold_setup_reserve 1.0

# electrical repair
# The nets that repair edits are estimated from placement. Over all nets the
# estimate is within 6% of the extracted wire capacitance at the median, but
# one net in ten above 50 fF extracts at 1.9 times its estimate or more (a
# bank address net at 3.1 times). Repair therefore works to limits 30% below
# the constraints.
set eco_slew_margin 30
set eco_cap_margin 30

# an input pin left over its slew limit gets this buffer beside it
set eco_pin_buffer sg13g2_buf_4
# a net left over a limit gets this buffer beside its driver
set eco_driver_buffer sg13g2_buf_8

# routing
# The edited nets are routed against the wires of all the others with the
# route stage's congestion passes. Without passes, in run p18e2, 997 gcells
# overflowed, and the detailed router still had 859 Metal4 shorts after 12
# of its passes.
set eco_congestion_iterations $congestion_iterations
set route_attempts 3

# clock balance (flow/clock_balance.tcl)
# Each round inserts or removes at most one delay cell (clock_delay_cell)
# at each balance node and early pin. A node or pin is edited when it is
# more than half of eco_clock_delay_step off its target; an sg13g2_buf_2
# took 0.097 to 0.198 ns at the slow corner on t24's routes, the more the
# larger the cell that it drove. The cells that the clock tree stage put in
# for balance, and those of earlier passes, may be removed again.
set eco_balance_corner slow
set eco_clock_delay_step 0.12
set eco_clock_delay_names {_delay_[0-9]+$|_balance}
set eco_clock_balance_rounds 6
# the sizes that a delay cell may take, from the slowest, and the error
# below which no size is changed
set eco_clock_delay_ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set eco_clock_fine_tolerance 0.02
# an early pin is brought to within its tolerance less this margin
set eco_clock_advance_margin 0.03

# Each level's balance nodes and register mean limit, in ns from the clock
# port. The top's nodes are the trunk's eight taps, and its mean is held
# within its 3.8 ns insertion budget. The partition has none: balanced at
# its three region tops (the open region and the two bank channels) and
# with banks 0 and 1 brought to their advance, its register spread came
# within budget (0.308 ns, run p24), but the path from
# u_threshold_detector.state[5]_reg to bank 0's A_ADDR[7] then missed setup
# by 0.023 ns at sign-off, against p22's worst slack of +0.029 ns, and no
# later pass mended it. Without a balance the partition repeats p22.
set eco_clock_balance_clock clk_core
set eco_clock_balance [dict get {
  ray_engine {}
  renderer {{^clk_core_trunk_[ew]_[ew]_[ew]_1$} 3.76}
} $level]
if {[llength $eco_clock_balance]} {
  lassign $eco_clock_balance eco_clock_balance_nodes eco_clock_mean_limit
}
