Run p8e: the first ECO round on the routed partition
====================================================

The ECO stage (flow/eco.tcl) was run once on the routed database of run p8
at 4 threads, and the finish stage's per-corner timing was run on its
result. The stage took 36.8 minutes, of which detailed routing took 22.1,
and the router ended with no violation.

============================== ============================ ============================
Figure (flow constraints)      p8, routed                   p8e, after the ECO
============================== ============================ ============================
setup, slow                    -1.221 ns, 168 endpoints     -1.304 ns, 293 endpoints
hold, fast                     -0.159 ns, 161 endpoints     -0.418 ns, 269 endpoints
hold, slow / typical           -0.040 / -0.095 ns           -0.221 / -0.338 ns
slew over the Liberty limit    5 pins (A_ADDR[3] 0.92 ns)   4 pins (A_WEN 0.95 ns)
capacitance / fanout misses    5 / 2                        0 / 0
clock slew over 150 ps, typ    40 pins, worst 0.412 ns      none
nets over the antenna ratio    9                            22
instances                      44,640                       45,086
============================== ============================ ============================

The stage added 578 cells, resized 342 and removed 132 buffers of 12 chains,
and 19 of the new cells are clock buffers for the pins over the clock slew
limit. 1,492 nets were routed again.

The worst hold path now captures at ``e2_unclamped[45]_reg``, whose clock
net ``clknet_5_2_0_u_ray_marcher.step_clk`` extracts at 514 fF. The wire into
its new clock buffer adds 0.565 ns at the fast corner, and hold repair saw
that net through placement estimates. The worst setup path still ends at
``A_ADDR[6]``, where a nor2_2 now drives 207 fF at 1.34 ns of slew. Among
nets above 50 fF one in ten extracts at 1.9 times its placement estimate or
more. A first round without a parasitic source for the new nets read -3.9 ns.
Estimates from global routing tracked extraction more closely (-1.37 against
-1.30 ns) but crashed this OpenROAD build once a buffer was inserted after
them (signals 11 and 8).

The stage is therefore kept off the way to the final stage. The next round
should repair setup and hold again on a second extraction after the edits
are routed, repair antennas on the detailed routes, and fix the detouring
clock leaves in the clock tree stage. The hold delay-cell fallback and the
retry on DRT-1231 never triggered and are untested. No sign-off run was
made on the result.
