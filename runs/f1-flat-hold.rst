Run f1: flat timing's hold miss at the command decoder
======================================================

Flat timing of release 1.0 (scripts/flat_timing.tcl on the final netlists
and parasitics of runs p18 and t19, 20c0a29) misses hold by 0.371 ns at the
slow corner on ``u_decoder.pin_data[2]_reg/D``, a register of the top, where
the top's own sign-off reads +0.139 ns. This run traced the path in both
views and found the cause in the top's clock tree, which clocks the
partitions' registers ahead of the top's own. No layout was rebuilt. The
check was run unchanged in ``sta`` on one thread, with reports added after
it, and the top's own timing was read in ``openroad`` from t19's final
database with the views of p18 and the flow's extracted parasitics, as the
final stage times it.

The path
--------

The endpoint is fed from the port ``cmd_data[2]`` through one input buffer.
The input delay is 0 ns against a reference register that
``at_mean_arrival`` picks nearest the mean ``clk_core`` arrival. The two
reports at the slow corner, clock trees shortened:

::

   top, views of p18
     4.589 ^ u_packer.entry[32]_reg/CLK (sg13g2_sdfrbpq_1)
     4.589 v input external delay
     4.851 v u_decoder.pin_data[2]_reg/D (sg13g2_sdfrbpq_1)
     4.960 ^ u_decoder.pin_data[2]_reg/CLK (sg13g2_sdfrbpq_1)
     4.718   data required time
     0.133   slack (MET)

   flat
     1.381 ^ ray_engine_clk_core_leaf_4/A (sg13g2_buf_8)
     4.085 ^ engine_3/u_brick_cache.g_group[1].g_bank[3].word[59]_reg/CLK (sg13g2_sdfrbpq_1)
     4.085 v input external delay
     4.347 v u_decoder.pin_data[2]_reg/D (sg13g2_sdfrbpq_1)
     4.960 ^ u_decoder.pin_data[2]_reg/CLK (sg13g2_sdfrbpq_1)
     4.718   data required time
    -0.371   slack (VIOLATED)

Sign-off's own run of t19 picks ``u_shading.g_light[13].g_half.q[3]_reg``
(mean 4.837 ns) and reads +0.139 ns. Every part of the path except the
reference is equal to the picosecond:

=============================== ============= ============= ===========
Part (slow corner)              Top, views    Flat          Difference
=============================== ============= ============= ===========
launch reference, early arrival 4.589 ns      4.085 ns      -0.504 ns
port, input7913 and wire        0.262 ns      0.262 ns      0
capture clock at CLK            4.960 ns      4.960 ns      0
uncertainty                     0.050 ns      0.050 ns      0
library hold time               0.293 ns      0.293 ns      0
slack                           +0.133 ns     -0.371 ns     -0.504 ns
=============================== ============= ============= ===========

At the fast corner the same path reads +0.052 ns in the top and -0.140 ns
flat (reference at 1.970 ns against 1.777 ns, the rest equal). It is hidden
there behind the partition's own miss of -0.163 ns. Derates, uncertainty,
parasitics and the views' arcs play no part, since the path lies in the
top and both sessions read the top's SPEF and constraints.

The reference
-------------

In the top's session the partitions are Liberty cells, and the mean is
taken over the top's own registers, as the sign-off command takes it. Flat,
the mean is taken over every register of the die, and 24,132 of the
33,194 clock sinks are the partitions'. Those arrive 0.733 ns before the
top's registers at the slow corner:

=================================== =========== ===========
Mean ``clk_core`` arrival, flat     Slow        Fast
=================================== =========== ===========
top's registers (9,044)             4.833 ns    2.008 ns
partitions' registers (24,132)      4.101 ns    1.820 ns
every sink, as the check takes it   4.300 ns    1.871 ns
partition clock pins, mean          1.338 ns    0.597 ns
=================================== =========== ===========

The die's mean is therefore 0.533 ns (slow) and 0.137 ns (fast) earlier than
the top's, and the registers nearest it, which the check takes as its
reference, lie in the partitions. The 18 SRAM clock pins that the check
counts as well (it has no database to leave macros out by) move the mean by
less than 1 ps.

The partitions run early because the top's clock tree stage advances each
partition pin by the view's rising ``max_clock_tree_path``. That is the
latest register inside the partition, ``fill_data_q[36]_reg``, which the
partition's sign-off finds 0.671 ns after its mean. The partition's mean
register arrival, measured on p18's final database in the abstract's own
session, is 2.720 ns (slow) and 1.212 ns (fast), against 3.391 and 1.477 ns
asked for:

=================================== =========== ===========
Partition clock pin advance         Slow        Fast
=================================== =========== ===========
asked (``max_clock_tree_path``)     3.391 ns    1.477 ns
built, routed (top mean - pin)      3.495 ns    1.411 ns
partition's registers, flat         2.762 ns    1.223 ns
partitions ahead of the top         0.733 ns    0.188 ns
=================================== =========== ===========

Of the 0.733 ns at the slow corner, 0.629 ns is the gap between the view's
latest register and the mean, and 0.104 ns the routed tree's advance over
what it was asked. The partition's registers arrive 0.042 ns later flat
than in the abstract's session, which drives the clock pin ideally, so the
new figure asks for slightly less advance than the flat design needs.

The fast corner
---------------

The worst fast endpoints are the partition's own. Flat timing reads
-0.163 ns on ``u_ray_marcher.floor_position[109]_reg/SCD`` in all four
engines, from ``floor_position[133]_reg``, as the partition's sign-off of
p18 does, and -0.135 ns at the slow corner, again as p18. Flat, the clock
skew of that path is 0.049 ns larger (fast) because the top's tree lies in
it, and the clock reconvergence pessimism removed is 0.048 ns larger, so the
slack is the same. The fast miss is the partition's, and flat timing
cannot pass before the partition does. Beside 857 endpoints in the
partitions (856 in p18's sign-off), 19 of the top miss at the fast corner:
the decoder's 7 command inputs, worst -0.140 ns at ``pin_data[2]``, and 12
register paths down to -0.017 ns (``u_setup.accumulate_sum[15]_reg/SCD``),
which the top's own sign-off finds as well.

Views at the boundary
---------------------

Register-to-register hold through the partition pins was compared for the
worst path of each pin group. Into the partitions the views read more hold
slack than the flat design, and out of them less:

============================= ======= ============= =============
Hold, worst path              Corner  Top, views    Flat
============================= ======= ============= =============
into ``engine_3`` (ray_data)  slow    1.097 ns      1.012 ns
out of ``engine_0``           slow    0.308 ns      0.342 ns
out of ``engine_2``           slow    0.129 ns      0.160 ns
into ``engine_1`` (ray_data)  fast    0.561 ns      0.517 ns
into ``engine_2`` (ray_data)  fast    0.457 ns      0.414 ns
into ``engine_3`` (ray_data)  fast    0.285 ns      0.239 ns
out of ``engine_0``           fast    0.143 ns      0.153 ns
out of ``engine_2``           fast    0.044 ns      0.054 ns
============================= ======= ============= =============

Both signs fit a partition clock that arrives later flat than in the
views. The abstract's session drives the clock pin ideally, and the
partition's mean register arrival is 0.042 ns (slow) and 0.011 ns (fast)
later flat than there. The views' input arcs read up to 0.085 ns more hold
slack than the flat design. No path fails on it in t19, and the cause was
not traced further.

Prototype
---------

The fix was tried in the flat session without rebuilding the top. Before
the constraints are read, each partition's clock input wire was given an
assigned delay (``set_assigned_delay -net``) that brings the mean arrival of
its registers to that of the top's own registers, and the check then ran
unchanged. The wire delays added were 0.966, 0.751, 0.809 and 0.456 ns
(slow) and 0.282, 0.238, 0.224 and 0.026 ns (fast) for ``engine_0`` to
``engine_3``.

=================================== ========== ========== ========== ==========
Flat timing                         Slow,      Slow,      Fast,      Fast,
                                    t19        prototype  t19        prototype
=================================== ========== ========== ========== ==========
mean arrival, every sink            4.300 ns   4.836 ns   1.871 ns   2.010 ns
``u_decoder.pin_data[2]_reg/D``     -0.371 ns  +0.179 ns  -0.140 ns  +0.004 ns
worst hold                          -0.371 ns  -0.135 ns  -0.163 ns  -0.163 ns
hold misses                         71         64         876        869
hold misses outside the partitions  7          0          19         12
worst setup                         -1.173 ns  -1.173 ns  3.440 ns   3.307 ns
worst hold into a partition         1.012 ns   0.356 ns   0.239 ns   0.157 ns
worst hold out of a partition       0.160 ns   0.787 ns   0.054 ns   0.219 ns
=================================== ========== ========== ========== ==========

At the slow corner the 64 misses left are the partition's own 16 in each
engine, as in p18's sign-off. At the fast corner the 7 command inputs pass
and the 12 register paths of the top remain, beside the partitions' 857. The decoder path reads +0.179 ns against the
top's +0.133 ns, the reference now being a partition register close to the
top's mean. Hold into the partitions loses what the early clock gave them,
and the top's hold repair would have to keep it. Setup is unchanged at the
slow corner, where its worst path lies in the top.

Clock tree trial
----------------

The clock tree stage was run on t19's placed database, on one thread, with
a copy of the stage that takes the advance from the new figure and stops
after legalization, ahead of timing repair. Its estimates, against t19's
own stage:

=================================== ================ ================
Partition clock pin advance         t19              trial
=================================== ================ ================
wanted, slow                        3.391 ns         2.720 ns
built, slow, mean (range)           3.319 ns         2.766 ns
                                    (3.008 to 3.465) (2.720 to 2.815)
wanted, fast                        1.477 ns         1.212 ns
built, fast, mean (range)           1.336 ns         1.103 ns
                                    (1.131 to 1.449) (1.005 to 1.174)
clock delay cells                   11               19
=================================== ================ ================

As first built, the trial's pins were 2.243 to 3.224 ns early at the slow
corner, as in t19, and the stage's delay cells brought them within 0.095 ns
of the new figure. The fast corner, which the stage does not trim, came out
0.109 ns short. The trial was not repaired, routed or timed further.

Fix
---

The abstract stage now writes the partition's mean register arrival beside
each Liberty view (Clocks in the Integration notes), 2.720 ns (slow),
1.755 ns (typical) and 1.212 ns (fast) on p18's final database. The
Liberty views and the LEF it writes are unchanged byte for byte. The clock
tree stage is to take the advance of the partition pins from that figure,
the ``clk_core`` line of the corner's file, in place of the rising
``max_clock_tree_path`` of the view, so that the partitions' registers
arrive with the top's and the two means agree. That change to the clock
tree stage (tried above in a copy) and the rebuild of the top from its
clock tree stage were not made in this run.

The check was left as it is. Its port reference differs from sign-off's
only because the two levels are not clocked together, and the
implementation document already asks the design to hold under either
reference.

Not checked
-----------

The top was not rebuilt. The advance after routing and the hold and setup
at the partition boundary after repair are known only from the prototype,
and the trial's estimates stop before timing repair. The prototype moves the partitions' clocks by
an assigned wire delay in the flat session alone, and the top's own timing
was not run with it. The cause of the views' extra hold slack at the
partition inputs was not found.
