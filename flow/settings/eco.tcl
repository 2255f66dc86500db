# passes
# A pass is kept when no figure at any corner loses more than
# eco_slack_tolerance ns of slack to below eco_slack_guard ns, or gains a
# violation. The guard lies above the largest difference between estimate
# and extraction that run e1 measured on a worst endpoint (0.32 ns), so a
# slack above it cannot be lost to the next pass's estimates. A partition
# pass takes about half an hour at 4 threads.
set eco_passes 2
set eco_slack_tolerance 0.005
set eco_slack_guard 1.0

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
