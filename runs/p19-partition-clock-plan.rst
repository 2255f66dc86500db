Runs p19a to p19e: the partition's clock tree planned and rebuilt
=================================================================

The runs took the placed database of release 1.0's partition (run p18, at
20c0a29) through the clock tree stage alone, on 4 threads, with the tree
planned under Partition tree in the implementation document. Run p19e is
``make cts-ray_engine`` at the commit that builds the plan, and its
database was then routed by ``make route-ray_engine``. Runs p19b and p19d
ran the stage's script from a scratch copy that only wrote the database
before the stage's own checks, so that a failed tree could be read.

Cause
-----

In run p18 the registers were reached through 10 to 28 cells and arrived
between 1.665 and 3.380 ns at the slow corner. The tree builder built the
main tree, the stage built every gated tree again below its gate, and then
moved gates and added delay cells to bring the gated trees back to the
main one. Most gates do not lie near their registers: each ray marcher
context gates 160 registers spread over 1.4 x 1.1 mm, so a gate at the
centre of its registers needs a tree of its own across the partition.
After the balance the gated registers still came out between -0.113 and
0.256 ns against the mean, and the worst setup path of p18's sign-off lost
0.68 ns to the tree.

Fix
---

The stage now builds the whole tree itself (commit "Clock tree stage: the
partition's tree built as planned"). The registers are grouped in leaf
clusters of at most 8 in their own region (channel A, channel B, the open
area), and each cluster gets its own driver: an sg13g2_buf_8 for ungated
registers and a copy of the clock gate for gated ones, with the leaf's
load held to 22 fF so that the sg13g2_slgcp_1 keeps its slew. Four levels
of buffers in each region and a root above them give every register the
same depth. The top keeps the tree builder (``gated_tree_scope none``) and
none of its steps changed. The gate balance and the slew rounds, which no
level uses any more, were removed from the stage.

The trials found two wires that ``repair_clock_nets`` buffered in a
straight line across a bank, after which an entry buffer led them around
it:

========= =======================================================================
Run       Change and result
========= =======================================================================
p19a      first build, root midway between the regions' last buffers. Channel B
          registers 0.5 ns late (entry buffers at x = 801 um, y = 431 and
          333 um), 15 clock nets over the slew limit (120 ps on every load,
          gate copy leaves at 25 fF up to 124 ps). The stage stopped at its
          check.
p19b      leaf load 22 fF, slew held at register and gate clock pins. Check
          passed, worst 113 ps. Channel B still late.
p19c      last buffer of each channel at its east end. Tree wires left
          alone, but the banks' early branch, one net to all four banks,
          was buffered across bank 1, and banks 2 and 3 were reached 0.54 ns
          after banks 0 and 1. The stage stopped in ``report_checks`` with
          ``invalid command name "findInst"``.
p19d      the early branch with a buffer at each channel's east end. Passed,
          with the figures of p19e.
p19e      p19d's tree with both corners and the depth in the clock check
          report, run by make. The database is byte for byte that of p19d.
========= =======================================================================

The error of p19c did not come back in p19d or p19e, and its cause was
not found.

Figures
-------

Clock tree stage, with parasitics estimated from placement, p18 from its
log and reports and from the stage's database measured with the same
walk and ``clock_arrival::measure`` as p19e's report:

======================================= ========================== ==========================
Figure, clock tree stage                p18                        p19e
======================================= ========================== ==========================
tree buffers                            2,583 sg13g2_buf_8,        782 sg13g2_buf_8,
                                        1,330 sg13g2_buf_16,       72 sg13g2_buf_16
                                        287 inverters
clock gates                             51                         51 and 2,318 copies
sg13g2_buf_2 in the tree                27, 26 of them delay cells 6, all delay cells
cells from the port to a register       10 to 28                   11 for every register
register arrival, slow                  1.665 to 3.380 ns          1.951 to 2.249 ns
                                        (1.715), mean 2.605 ns     (0.298), mean 2.119 ns
register arrival, fast                  0.754 to 1.512 ns          0.900 to 1.052 ns
                                        (0.758), mean 1.177 ns     (0.151), mean 0.973 ns
gated registers against the mean, slow  -0.113 to 0.256 ns         -0.072 to 0.050 ns
bank clock advance, slow                1.034 to 1.082 ns          0.927 to 1.045 ns
worst estimated clock slew, typical     118 ps (every load)        113 ps (register and gate
                                                                   clock pins)
setup before repair                     -0.809 (-36.55), 199       -3.666 (-1,086.3), 1,084
hold before repair, slow and fast       -0.598, 95 and -0.339, 309 met
setup after repair                      -0.538 (-2.33), 16         -0.304 (-0.87), 6
hold after repair                       met                        met
hold buffers inserted                   872                        7
instances, utilization                  46,888, 70.2%              45,816, 67.0%
======================================= ========================== ==========================

Setup is WNS in ns with TNS in parentheses and the number of endpoints,
hold is WNS in ns with the number of endpoints. Before repair, p19e's
worst paths end at the gate copies' enables (``GATE``), whose nets the
stage buffers for fanout but which now reach copies across the partition.
Repair took them out, and the paths left after it end at bank 0's
``A_ADDR`` as in p18. From the report of each gate against the mean
(``cts_gated_trees.rpt``)::

  clk_core register mean 2.119 ns at the slow corner, 51 gates on 2369 leaves,
  gated registers' means against it from -0.072 to 0.050 ns, registers from 1.977 to 2.249 ns

From the clock check (``cts_clock_check.rpt``)::

  clock nets 3230, fanout limit 8, slew limit 0.120 ns at the typ corner on leaves loads
  worst slew 0.113 ns on u_ray_marcher.g_context\[3\].u_gate.u_cell_copy_72_clock
  clk_core register arrival at the slow corner: mean 2.119 ns, earliest 1.951 ns, latest 2.249 ns, spread 0.298 ns, 5967 registers
  clk_core register arrival at the fast corner: mean 0.973 ns, earliest 0.900 ns, latest 1.052 ns, spread 0.151 ns, 5967 registers
  cells from a clock port to a sink, with the number of sinks: 5 4 11 5967

Every budget of the plan holds at the stage but the mean arrival, 2.119 ns
against 2.0 ns. The bank branch reaches banks 2 and 3 in 1.252 ns, and the
tree waits for them behind four delay cells at the port.

Sign-off's equivalence check passed (6 of 6 items) on a copy of p19e's
database in which the nets named like their driver were renamed, as the
final stage does, so the gate copies are proved equal to their gates. The
same check failed (5 of 6, ``u_ray_marcher.floor_position[151]_reg``) on a
copy of p19b's database in which that register was moved to a copy of
another context's gate, and passed on p19b's database as built.

The scan shift simulation (``scripts/scan_shift_sim.sh``) on p19e's
database passed all four chains (1,492, 1,492, 1,492 and 1,491 flops),
so the gate copies pass the shift clock.

The top's clock tree stage was run with the new script on t19's placed
database, outside make and on 4 threads. Its database is byte for byte
that of t19, and its reports are t19's apart from the lines that the
clock check now adds and the columns of ``cts_gated_trees.rpt``.

Routed
------

``make route-ray_engine`` took p19e's database through global routing
(no overflow), detailed routing (no router violation) and three antenna
rounds (25 diodes, no faulty pin left). The routed database was then
timed in one session for each corner from a scratch script with the
final stage's extraction (the kit's rules scaled to the corner's RC) and
the func constraints, since the final stage was not run. p18's figures
are those of its final stage:

======================================= ========================== ==========================
Figure                                  p18                        p19e
======================================= ========================== ==========================
setup, global route after repair        -0.285 (-1.07), 8          -0.455 (-1.38), 12
hold fast, global route after repair    -0.060, 39                 met
setup slow, routed, scratch timing      -0.930 (-32.29), 160       -1.071 (-45.95), 178
hold slow, routed, scratch timing       -0.135, 16                 met
hold fast, routed, scratch timing       -0.163, 217                -0.061, 65
register arrival, slow, routed          not measured               1.963 to 2.449 ns
                                                                   (0.486), mean 2.229 ns
register arrival, fast, routed          not measured               0.833 to 1.099 ns
                                                                   (0.266), mean 0.984 ns
instances                               47,910                     46,747
======================================= ========================== ==========================

Sign-off's slack check, run alone on the same copy as its clock check,
gives the same setup (-1.072 ns, 176 endpoints, -44.25 ns in all) but
misses hold at the inputs of bank 2 by up to 0.134 ns at the slow corner
(44 endpoints), 0.136 ns at the typical corner (99) and 0.133 ns at the
fast corner (117), where the scratch timing read met and -0.061 ns. The
difference between the two was not traced. p18's sign-off missed hold by
0.135 ns (slow) and 0.163 ns (fast). In sign-off's worst hold path the
bank branch reaches bank 2's ``A_CLK`` at 1.571 ns against 1.252 ns at
the clock tree stage. Its second ``repair_clock_nets`` buffer, an
sg13g2_buf_8, drives 255 fF once routed (0.504 ns), and the channel B
buffer 111 fF (0.375 ns), so bank 2 is clocked only 0.66 ns ahead of the
registers' mean of 2.229 ns::

  u_brick_cache.g_group[1].g_bank[2].word[8]_reg/Q to u_brick_cache.g_bank[2].u_bank.u_macro/A_DIN[8]
  wire36085/X (sg13g2_buf_8)                      255.26 fF  0.5040 ns  1.0358 ns
  RM_IHPSG13_1P_512x64_c2_bm_bist_A_CLK_between_1  110.89 fF  0.3754 ns  1.4111 ns
  A_CLK 1.5711 ns, hold time 0.9628 ns, slack -0.1337 ns

Hold is better than p18's in the scratch timing, but setup is worse, and
the spread of
the routed arrivals (0.486 ns at the slow corner) is over the 0.35 ns
that the plan holds the estimate to. The worst path is the march step
writeback again::

  u_ray_marcher.e1_context[0]_reg/CLK  launch 2.348 ns  (region top clk_core_tree_4_843, 4 loads, 404 fF)
  u_ray_marcher.e2_base[11]_reg/CLK    capture 1.982 ns (region top clk_core_tree_4_841, 1 load, 100 fF)
  _67506_/Y (sg13g2_nor2b_2)           0.344 pF, slew 2.216 ns, delay 1.617 ns
  slack -1.071 ns

It loses 0.366 ns to the tree, less 0.106 ns of reconvergence credit,
against 0.68 ns in p18, but one routed net of its data path carries
344 fF from a drive-2 gate. The ten worst paths all launch from
registers of the open region (2.35 to 2.42 ns) and capture in registers
reached through a channel's single top buffer (1.98 to 2.17 ns). The
levels are equal in number but not in load: the open region's top buffer
drives four buffers of level 3 over 404 fF and each channel's drives one.

Sign-off's clock check, run alone on a copy of the routed database
(with the nets renamed as above), passed 10 of 10 items. Release 1.0
failed its port register skew:

======================================= ========================== ==========================
Sign-off clock check (func mode)        p18                        p19e, routed
======================================= ========================== ==========================
port register skew, slow                0.671 ns, 9 of 366 over    0.230 ns, none over
port register skew, typical and fast    0.393 and 0.265 ns         0.165 and 0.124 ns
clock slew, typical                     84.7 ps                    125.1 ps (limit 150 ps)
mean register arrival, slow             2.813 ns                   2.229 ns
register clock skew                     1.619 ns                   0.486 ns
======================================= ========================== ==========================

Unchecked
---------

Neither the ECO nor the final stage was run, so no sign-off of p19
exists. The sign-off command judged only the equivalence of the clock
tree stage's database and the clocks and slack of the route stage's
database, each check alone. The electrical, DRC, LVS and other checks
were not run on p19.
