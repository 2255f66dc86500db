Runs p17a, p17b, t17a and t17b: gated trees balanced against the main tree
==========================================================================

The four runs took the placed databases of the whole run on 031fd85 (p16
for the partition, t16 for the top, with the partition views of p16)
through the clock tree stage alone, on 2 threads. None was routed, so every
figure is from the clock tree stage with parasitics estimated from
placement. The stage of 031fd85 was repeated on the same databases and
threads as the reference, and it gave exactly the figures of p16 and t16,
which had run on 8 threads.

Cause
-----

The stage rebuilds the tree below every clock gate (Clocks in the
implementation document), and those trees are deeper than the ones the
tree builder balanced its main trees for. Before anything moved, the
gated registers of the top came out between -0.413 and +0.733 ns against
the mean of ``clk_core`` (118 of 179 gates beyond 0.1 ns), and those of
the partition between -0.166 and +0.783 ns (26 of 51). The latest gate of
the partition, ``u_brick_cache.g_group[2].g_bank[1].u_gate``, is the one
above the register with the port register skew at p16's sign-off.

Fix
---

After the trees and their slew repair, a gate whose registers are more
than 0.1 ns late is moved to an earlier net of the main tree, chosen for
its arrival and its distance, and this is done twice. A gate more than
0.1 ns early gets delay cells ahead of its clock pin. Runs p17a and t17a
put the entry buffer beside the gate. That hung a far load on upper nets
of the main tree, the slew repair put up to four buffers in series on
them, and in p17a the registers of
``u_brick_cache.g_group[1].g_bank[0].u_gate``, which had not moved, went
from -0.042 to +1.053 ns. Runs p17b and t17b put the entry buffer beside
the driver of the chosen net, so the long wire belongs to the moved gate
alone. After these runs the search for an earlier net was narrowed to
nets driven through buffers alone, so that no gate is moved below an
inverter. Neither level has an inverter in its clock trees, so the runs
are not affected.

Figures
-------

Register arrival is for ``clk_core`` at the slow corner. Gated registers
are the mean of each gate's registers against that of the clock, at the
end of the stage.

============================ ================ ================ ================ ================
Figure, clock tree stage     p16 (2 threads)  p17b             t16 (2 threads)  t17b
============================ ================ ================ ================ ================
arrival mean                 2.546 ns         2.598 ns         5.475 ns         5.366 ns
arrival earliest, latest     1.595, 3.353 ns  1.714, 3.227 ns  4.443, 6.349 ns  4.508, 6.346 ns
arrival spread               1.758 ns         1.512 ns         1.906 ns         1.838 ns
gated registers              not reported     -0.110 to 0.240  not reported     -0.158 to 0.247
gates beyond 0.1 ns          not reported     12 of 51         not reported     31 of 179
setup before repair          -2.318 (-188.6)  -2.318 (-194.1)  -3.851 (-424.3)  -4.371 (-459.1)
hold slow before repair      -0.809, 208      -0.441, 117      -1.641, 2,499    -1.992, 1,889
hold fast before repair      -0.438, 753      -0.255, 483      -1.516, 5,845    -1.652, 6,301
setup after repair           -0.676 (-14.28)  -0.563 (-10.93)  -1.851 (-67.54)  -1.831 (-96.79)
hold after repair            met              met              -0.114, 95 fast  met
hold buffers inserted        1,249            1,019            10,078           9,428
instances                    46,924           46,756           81,262           80,706
clock nets over a limit      0 of 3,819       0 of 3,870       0 of 6,943       0 of 7,001
worst clock slew, typical    119 ps           119 ps           117 ps           117 ps
============================ ================ ================ ================ ================

Setup is WNS in ns with TNS in parentheses, hold is WNS in ns with the
number of endpoints. The spread of the reference runs is taken from their
printed earliest and latest arrival, since their report gave no spread. Runs p17a and t17a ended at 2.301 and 1.814 ns of
arrival spread, -0.753 and -2.042 ns of setup after repair, and 1,021 and
9,550 hold buffers.

In p17b four gates of ``u_ray_marcher`` (``g_context[0]``, ``[2]``, ``[3]``
and ``[4]``) found no earlier net with a free load within the target and
stayed up to 0.240 ns late, and some bank gates were still late after the
second move. The partition's bank clock advance held at 1.037 to
1.075 ns. At the top the partition pins are still 2.764 ns early against
3.646 ns wanted (2.869 ns in t16).

Open
----

At the top the gated means now agree with the clock's, but the spread of
``clk_core`` is almost unchanged. Timed again from t17b's database, 6,039
of the 9,308 registers arrive between 5.2 and 5.4 ns, and the tails have
two causes:

::

   4.508 ns  u_staging.buffer[109]_reg   gated_tree_177_1_26, _3_6, _root
   4.561 ns  u_staging.buffer[226]_reg   gated_tree_179_1_24, _3_5, _4_2, _6_1, ...
   6.337 ns  u_decoder.queue[44]_reg     clkbuf_leaf_13_clk_core_regs, then four
                                         slew buffers in series on net19417
   6.346 ns  u_decoder.pin_data[63]_reg  clkbuf_leaf_54_clk_core_regs, the same

The late registers are not gated. They sit below a main tree net on which
each of the four slew rounds put another buffer in series. The early ones
are gated, and their paths skip the levels where a lone point keeps its
place, so one gated tree spans several levels while its mean is near the
clock's. Setup before repair is 0.52 ns worse and TNS after repair is
higher. The fast-corner hold endpoints before repair
rose from 5,845 to 6,301 although their TNS fell. The port register skew
and the hold of the partition at sign-off were not checked, since neither
level was routed or signed off. Faster diameter growth of the gated trees
was not tried, and no delay cells were put ahead of ungated leaves.
