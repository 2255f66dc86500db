Runs p22 and t24: the release 1.2 run
=====================================

Runs p22 (partition) and t24 (top) are one ``make signoff THREADS=8
SIGNOFF_THREADS=3`` at c0d8d72, from a fresh clone with an empty build
folder, started at 16:17 and ended at 19:43 (205 minutes). The 15 cores
were not pinned. Beside it ran run d2 (the kit's extra DRC rules on
release 1.1's top GDS, one thread) and, in its first 20 minutes, the rerun
of t22b's second ECO pass on 8 threads.

While the top's flow ran, the clone was brought from c0d8d72 to bea66ca,
which changes only the pending list (the top's port register skew row
taken out), a run record, the run index and the implementation notes; no
input of any flow stage or own check changed, and the top's sign-off step
read the pending list of bea66ca.

Steps
-----

============================ ====================================================== =========
Step                         Result                                                 Minutes
============================ ====================================================== =========
flow, partition              pass                                                   61
sign-off, partition          SIGNOFF PASS, 30 checks passed                         47
flow, top                    pass                                                   111
sign-off, top                SIGNOFF OPEN, 30 checks passed, record open            24
views                        pass                                                   2
flat timing, slow and fast   pass                                                   3
clock budget, both levels    fail                                                   1
scan shift, both levels      pass                                                   2
four-state simulation        pass                                                   0
scripts/check_requirements.py 17 of 18 pass, the die aspect of 3.19:1 fails         0
============================ ====================================================== =========

The partition's sign-off ran beside the top's flow.

Partition
---------

p22 repeated p21 (release 1.1), which had repeated p20: the ECO stage's
table is the same line for line, and the final DEF is the same as p21's
apart from its date line. The partition's flow has not changed since
release 1.1 (the ECO stage's new handling of resized FIRM cells freed
none here). Sign-off passed every check with the figures of p20's row in
runs/signoff.csv: setup +0.029 ns, hold +0.042 ns, 26 of 30 mutants caught
on the bench of the release, and the record check.

Top
---

The top read the same partition views as t21 to t23 and repeated t21's
placement (-0.309 ns) and t22b's clock tree stage (registers over 0.345 ns
at the slow corner, setup -0.100 ns, 63 hold cells) and route stage (no
overflow; before repair setup -0.285 ns and hold -0.361 ns fast; no
router violation after three antenna rounds with 247 diodes). The ECO
stage then took two passes, both kept::

   database   corner     setup  setup TNS            hold  hold TNS        slew  cap fanout  clock  verdict
   route      slow     -0.644     -6.624    45    -0.054    -0.076     2     2    0     26      0  routed
   route      typ       2.380      0.000     0    -0.083    -0.184     5     0    0     26      0
   route      fast      3.157      0.000     0    -0.080    -0.453    12     0    0     26      0
   eco_pass1  slow     -0.180     -0.307     4     0.053     0.000     0     0    0      3      0  accept
   eco_pass2  slow      0.010      0.000     0     0.053     0.000     0     0    0      2      0  accept
   eco_pass2  fast      3.178      0.000     0     0.050     0.000     0     0    0      2      0
   kept: eco_pass2

The first pass added 186 cells and resized 192 (786 nets routed again, 27
diodes), the second added 16 and resized 19 (104 nets, 3 diodes), each
with no router violation. The second pass is the one that stopped t22b
(DPL-0033) before c0d8d72. The stage took 39 minutes.

At sign-off the top passed 30 checks; only the record was open, since
runs/signoff.csv had no row for the top:

===================================== ===================== ====================
Figure (sign-off)                     t23 (release 1.1)     t24
===================================== ===================== ====================
setup, slow                           +0.030 ns             +0.010 ns
hold, worst corner                    +0.030 ns (fast)      +0.048 ns (fast)
port register skew, slow              0.678 ns (fail)       0.320 ns
clock skew (command's figure)         1.492 ns              0.720 ns
clock slew, typical                   130.9 ps              137.2 ps
IR drop                               0.148%                0.114%
power                                 307.4 mW              323.1 mW
mutants caught                        26 of 30              26 of 30
===================================== ===================== ====================

The worst setup path runs inside the pixel packer, from
``u_packer.head_select[27]_reg`` to ``u_packer.skid_data[1]_reg``
(runs/renderer_worst_path.png).

Record and final verdict
------------------------

The top's sign-off was then run again on the same databases with
``--record`` (``--out build/signoff/renderer_record``, 4 cores), which
wrote the top's row into runs/signoff.csv. With that row committed and the
record's pending row taken out, the command was run a third time on the
same databases at 5a8e8de (``--out build/signoff/renderer_pass``, 8
cores)::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS renderer: 31 passed; not applicable: frozen, rebuilt, faults

The ``--record`` run itself ended SIGNOFF FAIL on the record's pending row,
which had nothing left under it ("remove the row"), as the command does
for a stale row. A first start of the third run read the checkout before
its update (the clone's regenerated pictures blocked the pull) and was
stopped by its own process id within a minute.

Own checks
----------

Flat timing passed at both corners: slow setup +0.010 ns and hold
+0.211 ns, fast hold +0.053 ns (``clk_core``) and +0.048 ns (``clk_mem``).

The clock budget check failed at both levels. The partition's figures are
p21's (spread 0.454 ns against 0.35 ns slow, 0.204 ns against 0.2 ns fast,
banks 2 and 3 advanced by 0.790 ns against 1.0 +- 0.1 ns). At the top:

::

   insertion delay  clk_core  9308  mean 3.495, 3.146 to 3.866            mean 3.800       PASS
   register skew    clk_core  9308  0.720                                 0.300            FAIL
   register skew    clk_mem    167  0.283                                 0.300            PASS
   advance ray_engine/clk_core   4  mean 1.731, 1.559 to 1.816, off 0.255 1.815 +- 0.100   FAIL
   (fast: clk_core spread 0.322 against 0.300, advance 0.654 to 0.841 against 0.818 +- 0.100)

The clock tree stage had estimated the spread at 0.345 ns. Routed, the
latest registers hang on gate copies (sg13g2_slgcp_1, the kit's only
clock gate with a test enable) whose register groups span up to 96 um,
for instance ``u_packer.entry[1140]_reg`` at 3.866 ns behind
``u_packer.g_entry[35].u_gate.u_cell_copy_3``, with 229 ps of clock slew
at the slow corner; the earliest sit alone on sg13g2_buf_8 leaves, for
instance ``u_fetch.header_stage[0]_reg`` at 3.146 ns on
``clk_core_leaf_39``. ``engine_3``'s pin is 0.255 ns short of its advance.
These were read from the final database and the check's report; no trial
has been made on them.

Not run or not checked
----------------------

The kit's extra DRC rules were not run on t24's GDS (run d2 ran them on
t23's). The two ECO passes each left a file with an unreadable name (one
control character, one ``!``) in the clone's root, each holding a
global router congestion report. Their times match the two passes; which
command wrote them under those names was not traced. They were deleted.
