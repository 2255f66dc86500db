Runs p16 and t16: ``make signoff`` on the RTL after freeze
==========================================================

Runs p16 (partition) and t16 (top) were one ``make signoff THREADS=8``
pinned to 8 cores, in a clean worktree with an empty build folder, on the
RTL of main with the three revisions made after freeze (header-wait bound,
S0 restructure, top boundary registers) and the clock tree stage that
rebuilds every gated clock tree (run p14c).
It was started at cedbc72. The partition's route stage stopped on
``GRT-0232`` in the antenna repair:

::

   [WARNING GRT-0115] Global routing finished with congestion.
   [INFO GRT-0015] Inserted 50 diodes.
   [ERROR GRT-0232] Routing congestion too high.
   FAIL flow_ray_engine (2523 s)

The second repair splits long nets with wire buffers, and the incremental
route that follows cannot move other nets aside. Two such nets in the bank
data columns (``net30424`` and ``net35086``, from channel A to channel B at
x = 35 to 45 um) were routed straight over banks 1 and 2, where no vertical
track is free, so each left 54 overflowing cells at zero capacity, and the
antenna repair's own incremental route refused them. On the global route
database of that attempt, a whole route from scratch left no overflow and
the antenna repair finished, but setup read -2.00 ns, because the whole
route takes those nets around the banks. Sizing alone, which moves no net,
then gave -0.32 ns, and an incremental route after it -0.54 ns with no
overflow. The route stage now does exactly that (031fd85): the second
repair is followed by a whole route, a sizing-only setup repair and an
incremental route of the resized cells' nets.

The run was started again in the same worktree and build folder at 031fd85.
Since a stage reruns when the content of its inputs changes, synthesis to
the clock tree stage were kept from the first start and every later stage
ran on the files of 031fd85.

::

   PASS flow_ray_engine (2742 s)
   PASS signoff_ray_engine (2146 s) SIGNOFF OPEN ray_engine (not signed off): 25 passed;
        open: mutants, slack, clocks, electrical, record; not applicable: frozen, rebuilt,
        levels, faults

Run p16: the partition
----------------------

============================== ==================================== ====================================
Stage                          p14 (RTL of 3018df3)                 p16
============================== ==================================== ====================================
placement                      -0.969 ns (TNS -90.8), 40,663         -0.746 ns (TNS -20.9), 41,458
                               instances                            instances, 58.1%
clock tree                     -1.879 ns (TNS -179.5), 43,875       -0.676 ns (TNS -14.3, 69 endpoints),
                               instances                            46,924 instances, 1,249 hold buffers
clock check                    not made                             3,819 clock nets, worst estimated
                                                                    slew 119 ps, none over a limit
global route, after repair     -2.526 ns (696), no overflow         -1.252 ns (17), hold -0.095 ns
                                                                    (fast), no overflow at the end
detailed route                 no router marker, 24 diodes          no router marker, 13 diodes in
                                                                    one antenna round
final, flow STA                setup -2.417 ns (726)                setup -2.286 ns (151, TNS -60.4),
                                                                    hold -0.207 (slow), -0.249 (fast),
                                                                    -0.248 ns (typical)
instances, routed              45,446                               48,078
============================== ==================================== ====================================

The route stage took 42 minutes on its second start.

Its whole sign-off run passes DRC with the kit's extra rules, LVS,
antennas, IR drop, crossings, equivalence, the register comparison with the
RTL, the gate-level bench, coverage, the bench figures (3.567, 6, 51, 84 and
0.622) and the die area goal, and fails:

- slack: setup -2.286 ns at the slow corner (151 of 12,273 endpoints, -60.38
  ns in all), from ``u_brick_cache.s2_z_select[5]_reg`` to
  ``u_trilinear_interpolator.s3_column[34]_reg``. On that path the select
  register drives a 520 fF wire buffer and a 444 fF net to reach both bank
  channels (``wire33185`` 0.239 ns, ``fanout33183`` 1.048 ns, ``_57699_``
  1.468 ns at a slew of 2.17 ns). The per-channel select copies of
  ef0bfe0 answer it, placed in run p15d and not yet routed. Hold -0.249 ns
  at the fast corner (486 endpoints), -0.248 ns at the typical (184) and
  -0.207 ns at the slow (19), worst from ``u_ray_marcher.floor_position[9]``
  to ``floor_position[105]`` on the scan path.
- electrical: ``A_WEN`` of banks 0 and 1 at 0.932 ns of slew against 0.595
  ns at the slow corner; ``A_DOUT[58]`` and ``A_DOUT[62]`` of bank 0 at
  74.69 and 72.35 fF against 64 fF (5 pins). Placement now buffers bank pins
  estimated near their limits (run p15b), not yet routed.
- clocks: ``clk_core`` port register skew 1.002 ns against 0.5 ns at
  ``u_brick_cache.g_group[2].g_bank[1].word[4]_reg`` (3.742 ns against a
  mean of 2.74 ns), a register below a clock gate whose rebuilt tree is
  deeper than the main tree was balanced for. Clock slew at the typical
  corner and the scan-shift skew, which p14 failed, now pass.
- mutants: 25 of 30 (26 needed); runs/mutants.rst.
- record: no row in runs/signoff.csv.

Against p14, the failing endpoints fell from 733 to 151 and the total
negative slack from -550 to -60 ns. The bank address paths, p14's worst,
are at -0.56 ns. Hold is worse than p14's, on scan paths between registers
of the ray marcher's contexts, whose clocks come through the rebuilt gated
trees. This was not traced further. The ECO stage, which repairs hold on
the routed design, is not yet on the way to the final stage.

Run t16: the top
----------------

The top's flow started on p16's views and was stopped in its detailed
route, which was not converging in the time left: 169,102 router
violations after the first pass and 96,762 after the second, where t13 had
36,631 and 7,425. No final database, sign-off, views or own checks exist
for it.

============================== ==================================== ====================================
Stage                          t13 (RTL of 3018df3)                 t16
============================== ==================================== ====================================
placement                      -0.101 ns (TNS -0.540), 63,595       -0.178 ns (TNS -3.09)
                               instances
clock tree                     -0.048 ns (TNS -0.053), 69,571       -1.851 ns (TNS -67.5, 213 endpoints),
                               instances, 2,184 hold buffers        81,262 instances, 10,078 hold buffers
global route, first pass       26.3% usage, 2 overflowing edges     33.4% usage, 14,320 overflowing edges
global route, after repair     -0.095 ns (16)                       -2.259 ns (74)
detailed route                 0 markers after 7 passes             96,762 markers after 2 passes, stopped
============================== ==================================== ====================================

Placement is close to t13's, so the brick fetch registers fixed below the
staging gap (4d02828) took away the -1.111 ns of run t14p. The loss comes at
the clock tree stage. Its gated trees, rebuilt below every clock gate as on
the partition, put the top's ``clk_core`` registers between 4.443 and 6.349
ns at the slow corner (mean 5.475 ns, against 4.607 ns in t13). Setup before
repair read -3.851 ns and hold -1.641 ns on 2,499 endpoints, and hold repair
then inserted 10,078 delay cells, which crowd the strip and account for
the route's overflow. The worst setup path after repair runs from
``u_packer.head_select[42]_reg`` (clock at 5.727 ns) through a hold delay
cell on its shared segment to ``pix_data[14]_reg`` (clock at 4.918 ns).
Balancing the gates against their clocks (runs p17a to t17b,
runs/p17-t17-gated-tree-balance.rst) brought every top gate within 0.25 ns
of its clock's mean but left the spread at 1.84 ns, which comes from the
main tree's own slew rounds. That is the next change at the top.
