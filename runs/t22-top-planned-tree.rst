Runs t22a to t22d: the planned tree below the top's trunk taps
===============================================================

The runs took the placed database of run t21 (the top on run p20's
partition views) through the clock tree stage alone, on 4 threads. The
level settings are an input of every stage from synthesis on, so the stage
was started with its own command line (``openroad -no_init -exit -threads
4 ... flow/cts.tcl``) on the copied database. The trials ran on t21's
placement at the clock tree stage, and every figure of t22 up to the
section Routed is an estimate from placement at the end of that stage.
Only t22b was routed, by the route stage alone. The t21 figures come from its clock tree log and reports.

Cause
-----

In t21 the tree builder built the tree below each of the eight taps, and
the gate balance moved and delayed the gates in two rounds. Its gated
trees below single gates came out up to 1.3 ns late before the balance
(``cts_gated_trees_built.rpt``), and at the end of the stage the earliest
registers were ungated ones on the taps:

::

   clk_core register arrival at the slow corner: mean 3.533 ns, earliest 2.978 ns, latest 4.131 ns, spread 1.153 ns, 9308 registers

With ``gated_tree_scope all`` at the top and no change to the stage, the
planned tree was planted from the clock port's net, which after the trunk
holds only the trunk's root. The stage then stopped at its clock check:

::

   planned tree clk_core: 1 ungated registers on 1 leaf buffers, 0 gates copied to 0 leaves
   nets over a limit 444

The planner's regions were also those of the partition's banks. Every x of
the strip but the channels lies within the span of some partition, so the
top's points fell in regions between macros, and the last buffer of each
such region would have been moved past the east end of ``engine_3``.

Fix
---

Below a trunk the stage now plants one tree for each tap. The leaves are
planted once for every load of the trunk's taps, as in the partition: the
ungated registers in clusters on a leaf buffer and the registers of each
gate on copies of that gate. Each leaf then hangs on the tap nearest to it
along x, and each tap's tree is planted from its leaves up to a root that
the tap's net drives. Every tap's tree has as many levels as the deepest
tap needs, and a tap that needs fewer gets single buffers above its own
top level, so every register of ``clk_core`` is reached through the same
number of tree cells below its tap.

The top sets two new level settings, whose defaults give the partition's
behaviour:

======================= ====================== =============================================
Setting                 ``renderer``           Default (``ray_engine``)
======================= ====================== =============================================
``clock_tree_regions``  ``strip``: one region, ``banks``: regions between the banks, last
                        a point over a         buffers at the channels' east end
                        staging buffer moved
                        to its nearest side
                        inside the core
``planned_group_wire``  400 um of star wire    none, a group is limited by its fanout only
                        from a tree buffer to
                        its group, a pair
                        always fits
======================= ====================== =============================================

The top no longer sets ``gate_balance_rounds``, so no gate is moved or
delayed. The early branches to the partition pins, the port delay that
sets their advance and the tap balance are unchanged. The staging buffers'
read clocks hang on leaf buffers among the registers, and their write
clocks on the planted tree of ``clk_mem``.

The partition sets none of the new settings and has no trunk, so its tree
is planted from the port through the same calls in the same order, with
the same instance names, regions and moves as before. That was checked by
reading the stage, and then by running the partition's clock tree stage at
b7d9729 on run p21's placed database on 4 threads: its database was the
same as p21's byte for byte.

Trials
------

Run t22a planted each tap's tree from that tap's own loads, with the
levels limited by fanout alone. The trunk puts a gate on the tap of the
gate's own x, and ``u_gather.u_out_gate`` stood on the tap from x = 4,521
to 5,274 um while its registers lie around x = 2,200 to 2,600 um. That
tap's tree reached them through six buffers that ``repair_clock_nets``
had put on its long wires (72 buffers in 19 nets in all):

::

   4.314 gather_depth[7]_reg/CLK
      u_gather.u_out_gate.u_cell_copy_7 <- clk_core_trunk_e_e_w_1_tree_1_96 <- wire22000 <- wire22001
      <- max_length22003 <- clk_core_trunk_e_e_w_1_tree_2_223 <- wire21995 <- wire21996 <- wire21997
      <- clk_core_trunk_e_e_w_1_tree_3_239 <- clk_core_trunk_e_e_w_1_tree_4_241 <- clk_core_trunk_e_e_w_1_root

Run t22b planted the leaves for the whole trunk and hung each on its
nearest tap, and held each tree buffer's group to 400 um of wire. Its
first start never left the planning, because two points more than 400 um
apart were never joined, and it was stopped. A pair now always fits. The
second start was ended from outside (exit status 143) after its reports
and before its clock check, and it was run again unchanged. Its figures
are those of that third start. ``repair_clock_nets`` then buffered 3 nets
with 15 buffers. Timed again from its database, a gate copy took 0.205 ns
on average from its clock pin to its registers at the slow corner
(0.144 to 0.293 ns), and an sg13g2_buf_8 leaf 0.128 ns, so the ungated
registers came out early in every tap:

::

   clk_core_trunk_e_w_e_1 buf    129 min 3.291 mean 3.395 max 3.445
   clk_core_trunk_e_w_e_1 gate  2095 min 3.340 mean 3.470 max 3.560

With sg13g2_buf_4 in place of 40 of those leaves the step was 0.163 ns
with at most 99 ps of slew. The taps came out between 2.763 and 2.847 ns
before the tap balance and between 2.937 and 3.016 ns after it, since a
delay cell ahead of a tap buffer steps about 0.14 ns against the 0.065 to
0.084 ns by which those taps were early.

Run t22c put the ungated leaves on sg13g2_buf_4 and took a tap's first
delay cell out again when it stepped more than twice the tap's excess.
The spread came within the plan's 0.3 ns at the slow corner. The taps
still ended 0.076 ns apart, because each round delays the taps to the
latest one, which the round before had made late. Setup repair stalled at
-0.994 ns on the enable of ``u_decoder.g_register[19].u_gate.u_cell_copy_6``
and ended at -0.498 ns, on a path from ``u_decoder.read_index_reg`` through
five sg13g2_buf_8 on one long wire to ``u_decoder.pending[6]_reg``. t22b's
repair had started from the same -2.755 ns and ended at -0.100 ns.

Run t22d kept the sg13g2_buf_4 leaves and went back to t22b's tap balance,
whose figures were as good. Its repair stalled on the same enable at
-0.985 ns and setup ended at -0.384 ns. The enables of the
``u_decoder.g_register`` gates are launched by ``u_decoder.read_index_reg``,
an ungated register (t22b's worst path after repair ends at such an
enable). A gate copy's clock pin is reached one leaf earlier than the
registers, so the slower leaf of the launching register is taken from the
enable's time. In two runs the sg13g2_buf_4 leaves gained 0.034 to 0.055 ns
of spread and cost 0.28 to 0.40 ns of setup and about 150 more hold cells,
so they were taken out again. The stage on this branch is that of t22b.

Figures
-------

Register arrival is that of the 9,308 ``clk_core`` registers and the 167
``clk_mem`` registers. The advance is that of the partition pins against
the ``clk_core`` registers' mean, wanted 1.815 ns (slow) and 0.818 ns
(fast). Setup and hold are after the stage's repair, WNS with TNS in
parentheses, in ns.

============================== ============== ============== ============== ============== ===============
Figure                         t21            t22a           t22b           t22c           t22d
============================== ============== ============== ============== ============== ===============
``clk_core`` arrival, slow     2.978 to 4.131 3.198 to 4.314 3.291 to 3.637 3.423 to 3.713 3.318 to 3.629
                               (1.153)        (1.115)        (0.345)        (0.290)        (0.311)
``clk_core`` arrival, fast     1.313 to 1.780 1.408 to 1.880 1.447 to 1.582 1.501 to 1.614 1.457 to 1.578
                               (0.468)        (0.472)        (0.135)        (0.113)        (0.121)
``clk_core`` mean, slow        3.533          3.565          3.464          3.561          3.467
gated registers' means against -0.208 to      -0.181 to      -0.052 to      -0.049 to      -0.060 to
the mean, slow                 +0.386         +0.417         +0.070         +0.070         +0.059
``clk_mem`` arrival, slow      1.073 to 1.159 0.825 to 1.188 1.246 to 1.515 1.264 to 1.559 1.264 to 1.559
                               (0.086)        (0.363)        (0.269)        (0.295)        (0.295)
advance, slow                  1.764 to 1.866 1.784 to 1.852 1.729 to 1.890 1.743 to 1.877 1.732 to 1.785
advance, fast                  0.718 to 0.776 0.764 to 0.818 0.725 to 0.826 0.765 to 0.818 0.726 to 0.810
worst clock slew, typical      108 ps         126 ps         126 ps         126 ps         126 ps
clock nets over a limit        0              0              0              0              0
setup, slow                    -0.154 (-0.44) -0.025 (-0.09) -0.100 (-0.79) -0.498 (-3.85) -0.384 (-11.81)
hold, slow and fast            met, met       met, met       met, met       met, met       met, met
hold cells inserted            1,449          879            63             225            214
clock delay cells              173            56             34             39             35
clock nets                     3,897          5,228          5,306          5,308          5,307
instances                      70,766         72,474         71,891         71,925         71,917
============================== ============== ============== ============== ============== ===============

Every run from t22b on reached each ``clk_core`` register through the same
cells below its tap. The cells from the port differ only by the tap delay
cells (t22b: 25 cells for 6,941 registers and 26 for 2,369). The 179 gates
were copied to 3,674 leaves, and 1,433 ungated registers hang on 449 leaf
buffers.

Routed
------

t22b's clock tree database was then taken through the route stage alone
(``flow/route.tcl`` at b7d9729 on 6 threads), and the sign-off command's
parasitics, clock, slack and electrical checks were run on the route
stage's database with ``--only`` (signoff 1.6d). The global route left no
overflowing edge (t21: 38). Before its repair setup read -0.285 ns and
hold -0.361 ns at the fast corner, and after it both were met at both
corners. Detailed routing ended with no violation, after three antenna
rounds with 247 diodes.

================================ =================== ===================
Figure (sign-off, routed)        t23 before its ECO  t22b, route stage
================================ =================== ===================
port register skew, slow         0.678 ns (fail)     0.111 ns
clock skew, slow                 1.492 ns            0.320 ns
clock slew, typical              under 150 ps        137.3 ps
setup, slow                      -0.582 ns (flow)    -0.194 ns, 13 ep.
hold, fast                       -0.094 ns (flow)    -0.192 ns, 62 ep.
================================ =================== ===================

The t23 column gives the ECO stage's extraction of t23's routed database
for setup and hold, and the sign-off command's figures of t23's final
database for the clock. In t22b the clock check passed at every corner
and mode, with ``cmd_ready_reg`` 0.042 ns from the mean at the fast
corner. The worst setup path is again the pixel packer's
(``u_packer.head_select[16]_reg`` to ``u_packer.skid_data[1]_reg``), and
the worst hold miss runs from ``ray_data[590]_reg`` to ``engine_3``'s
``ray_data[104]`` pin. Both are left to the ECO stage (below).
The parasitics check failed: 32 of 72,896 loaded nets had no or partial
parasitics in the command's extraction of the route stage's database,
among them ``clk_core_trunk_1``, ``clk_core_trunk_2`` and the leaves of
the partition pins' branch (``ray_engine_clk_core_leaf_2`` to ``_4``), so
those nets were timed without their wires and the clock figures above
leave out their delay. That database has not been through the ECO and
final stages, after which the release's databases pass this check.

ECO stage
---------

The route stage's database was then taken through the ECO stage alone
(``flow/eco.tcl`` at b7d9729 on 8 threads). Its own extraction of the
routed database read setup -0.644 ns at the slow corner (45 endpoints)
and hold -0.083 ns (typical) and -0.080 ns (fast), close to t23's routed
-0.582 ns and -0.094 ns. The first pass added 186 cells and resized 192,
and was accepted::

   database   corner     setup  setup TNS            hold  hold TNS        slew  cap fanout  clock  verdict
   route      slow     -0.644     -6.624    45    -0.054    -0.076     2     2    0     26      0  routed
   eco_pass1  slow     -0.180     -0.307     4     0.053     0.000     0     0    0      3      0  accept
   eco_pass1  fast      3.177      0.000     0     0.050     0.000     0     0    0      3      0

In the second pass the repair met setup on its estimate (+0.054 ns at
``pix_data[19]_reg``), and then detailed placement's own check stopped the
pass, and with it the stage::

   [WARNING DPL-0005] Overlap check failed (1).
    wire15365 (sg13g2_buf_8) overlaps u_gather.stage_valid\[2\]_reg (sg13g2_sdfrbpq_2)
   [ERROR DPL-0033] detailed placement checks failed.

The stage ended with an error when a pass failed, rather than keeping the
best pass so far, so t22b has no ECO database. t23's second pass, at the
same point, took setup from -0.170 to +0.031 ns.

Cause of the overlap
~~~~~~~~~~~~~~~~~~~~

The second pass was run again from the first pass's database with the
instances around ``wire15365`` printed before legalization (the pass's own
command line, 8 threads, in a scratch build folder). The overlap was there
before the legalizer ran::

   wire15365                  sg13g2_buf_8    LOCKED  x 4,497.600 to 4,503.840 um
   u_gather.stage_valid[2]_reg sg13g2_sdfrbpq_2 FIRM  x 4,480.800 to 4,498.080 um, same row

``u_gather.stage_valid[2]_reg`` is a boundary register that the top's
floorplan places beside ``engine_2``'s ``hit_ready`` pin and fixes FIRM.
The pass's repair resized it from sg13g2_sdfrbpq_1 (16.80 um) to
sg13g2_sdfrbpq_2 (17.28 um) in place, so that it grew 0.48 um over its
neighbour. The stage locks only the unchanged PLACED instances, but the
legalizer moves no FIRM cell either, so the register stayed where it was
and the legalizer's own check failed.

At c0d8d72 the stage frees a resized FIRM instance for the legalization
and fixes it FIRM again after it, and a pass whose session stops on an
error is refused with that error's line, the best database so far kept.
The same pass rerun with that commit's stage freed one instance, passed
legalization, routed with no router violation after one antenna round (3
diodes), and was extracted by the stage's own per-corner sessions::

   database   corner     setup  setup TNS            hold  hold TNS        slew  cap fanout  clock
   eco_pass2  slow      0.010      0.000     0     0.053     0.000     0     0    0      2      0
   eco_pass2  typ       2.375      0.000     0     0.047     0.000     0     0    0      2      0
   eco_pass2  fast      3.178      0.000     0     0.050     0.000     0     0    0      2      0

It added 16 instances, resized 19 and routed 104 nets again. The stage's
driver, which would have judged the pass, was not run on it, and the
database went through neither the final stage nor the sign-off command.

Not run or not checked
----------------------

Only t22b was routed, and not through the final stage, and the
clock budget check was not run. ``clk_mem`` spreads over 0.27 to 0.30 ns against
t21's 0.086 ns, mostly because one leaf of the east staging buffer's write
data registers was paired with a point about 400 um away and
``repair_clock_nets`` buffered that wire. ``engine_3``'s pin came out 0.086
ns short of its advance at the slow corner in t22b (t21: ``engine_1`` 0.051
ns short), within the stage's 0.1 ns tolerance, and no pin is trimmed at
the fast corner, where three of the four came out 0.004 to 0.093 ns short.
The taps end up to 0.08 ns apart, which the delay cells ahead of the tap
buffers cannot trim more finely. The 3,495 gate copies load every gate's
enable net, which setup repair buffers, and the result of that repair
follows the clock of the launching registers closely (t22b against t22c
and t22d). The gate copies at
the top have not been through equivalence, scan or the gate-level bench.
