Run cb2: where the register spread of release 1.2 comes from
=============================================================

Run cb2 traced the clock trees of release 1.2 (runs p22 and t24) from
every leaf driver back to the clock port, on the final databases with the
slow-corner SPEF and the func constraints without the port drive model,
set up as ``scripts/clock_budget.tcl`` sets up its sessions, and on the
clock tree stage's databases with the stage's own estimate (flow
constraints, the level's fitted wire models). The probes were scratch
scripts run beside the repository and are not part of it; their output was
read as summarised here. Arrivals are the rising clock edge midway between
early and late paths, in ns, at the slow corner.

Leaf stage
----------

From a leaf driver's input to its registers:

========== ============== ======== ================= ======================
Level      Leaf driver    Registers Stage delay (ns)  Driver inputs reached
========== ============== ======== ================= ======================
renderer   sg13g2_buf_8   1,431    0.100 to 0.154    3.040 to 3.613
renderer   sg13g2_slgcp_1 7,877    0.136 to 0.296    3.019 to 3.612
ray_engine sg13g2_buf_8   1,428    0.102 to 0.154    1.466 to 1.741
ray_engine sg13g2_slgcp_1 4,539    0.136 to 0.291    1.463 to 1.750
========== ============== ======== ================= ======================

The gate copies are slower than the leaf buffers by 0.05 to 0.15 ns, but
most of the spread is already there at the leaf drivers' inputs: 0.59 ns at
the top and 0.29 ns in the partition. The register arrivals at the top
fall into two groups, 3.15 to 3.40 ns (about 4,200 registers) and 3.45 to
3.87 ns (about 5,000).

Top: the trunk's taps
---------------------

Grouped by the trunk tap above them, with the tap's input reached as
extracted and as the clock tree stage estimated it:

========================= ========= ============ ============ ===================
Tap                       Registers Tap, routed  Tap, estimate Registers (routed)
========================= ========= ============ ============ ===================
clk_core_trunk_w_w_e_1    1,424     1.952        2.144        3.146 to 3.379
clk_core_trunk_w_w_w_1    445       2.038        2.241        3.196 to 3.353
clk_core_trunk_w_e_e_1    1,806     1.983        2.147        3.149 to 3.413
clk_core_trunk_w_e_w_1    572       2.080        2.247        3.225 to 3.441
clk_core_trunk_e_e_e_1    334       2.292        2.244        3.415 to 3.580
clk_core_trunk_e_e_w_1    1,017     2.299        2.248        3.461 to 3.660
clk_core_trunk_e_w_e_1    2,224     2.359        2.149        3.533 to 3.797
clk_core_trunk_e_w_w_1    1,486     2.376        2.149        3.607 to 3.866
========================= ========= ============ ============ ===================

The estimate had the taps within 0.104 ns; extracted they lie 0.424 ns
apart, the western taps early and the eastern ones late, and below any one
tap the registers spread over 0.157 to 0.264 ns. Along the trunk each
segment of about 377 um took 0.13 to 0.17 ns in the west and 0.18 to
0.23 ns in the east. The final database's wires of the trunk nets show why:
the western segments (``clk_core_trunk_w_1`` to ``_w_3``,
``clk_core_trunk_w_w_1``) are single straight runs on Metal5, while the
eastern ones run in steps on Metal2, Metal3 and Metal4
(``clk_core_trunk_e_1``: 21 Metal2, 12 Metal3, 12 Metal4 and 3 Metal5
segments; ``clk_core_trunk_e_w_2``: 35 Metal4 and 9 Metal5 segments). The
estimate knows one clock wire figure and no layer.

Shifting each tap's registers so that the taps' midpoints meet would leave
a spread of 0.264 ns at this corner, within the 0.3 ns budget.

Partition: the region tops
--------------------------

========================= ========= ================== =========
Region top                Registers Registers (routed) Mean
========================= ========= ================== =========
clk_core_tree_4_810       688       1.571 to 1.752     1.671
clk_core_tree_4_811       1,112     1.638 to 1.811     1.729
clk_core_tree_4_812       4,167     1.754 to 2.025     1.862
========================= ========= ================== =========

``clk_core_tree_4_812`` is the open region's top, whose four level-3
buffers carry the most load; the two others are the bank channels'. With
their means shifted together the spread would be 0.271 ns, within the
0.35 ns budget. The banks' clock pins are reached at 0.771 ns (banks 0 and
1, each behind one sg13g2_buf_2 delay cell of the clock tree stage) and
1.025 ns (banks 2 and 3, behind one more repeater that ``repair_clock_nets``
put on the branch and no delay cell), so the register mean must reach
1.925 ns for banks 2 and 3 to be advanced by 0.9 ns.

What followed
-------------

The ECO stage's clock balance (Clock balance in the implementation
document) acts on these nodes after routing. Its first trials, sessions of
the balance alone on release 1.2's routed databases timed on the route
stage's SPEF with the edited nets estimated, are given there; its runs are
p23 and t25.
