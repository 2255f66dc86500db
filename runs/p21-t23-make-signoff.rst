Runs p21 and t23: the release 1.1 run
=====================================

Runs p21 (partition) and t23 (top) are one ``make signoff THREADS=8
SIGNOFF_THREADS=3`` at 5a8bf10, from a fresh clone with an empty build
folder, started at 10:28 and ended at 14:46 (258 minutes). The 15 cores
were not pinned, and other runs of up to ten threads in all ran beside it
(run d1, the clock tree trials of t22, the routing of t22b and a repeat of
the partition's clock tree stage).

Steps
-----

============================ ====================================================== =========
Step                         Result                                                 Minutes
============================ ====================================================== =========
flow, partition              pass                                                   80
sign-off, partition          SIGNOFF PASS, 30 checks passed                         59
flow, top                    pass                                                   149
sign-off, top                SIGNOFF FAIL, 27 passed, slack and electrical failed   21
                             on their stale pending rows, clocks and record open
views                        pass                                                   2
flat timing, slow            pass                                                   1
flat timing, fast            fail, removal -0.117 ns at ``engine_3``'s reset        1
                             synchronizer
clock budget, both levels    fail                                                   1
scan shift, both levels      pass                                                   2
four-state simulation        pass                                                   0
scripts/check_requirements.py 17 of 18 pass, the die aspect of 3.19:1 fails         0
============================ ====================================================== =========

The partition's sign-off ran beside the top's flow.

Partition
---------

Every stage of p21 repeated run p20 exactly: the placement, clock tree and
global-route reports are the same files, and the ECO stage's table is the
same line for line::

   database   corner     setup  setup TNS            hold  hold TNS        slew  cap fanout  clock  verdict
   route      slow     -0.056     -0.056     1     0.250     0.000     0    34    0      8      0  routed
   eco_pass1  slow      0.029      0.000     0     0.250     0.000     0    10    0      2      0  accept
   eco_pass2  slow     -0.102     -0.270    12     0.250     0.000     0    10    0      0      0  refuse
   eco_pass1e slow     -0.613    -26.102    75     0.253     0.000     0     0    0      0      0  refuse
   kept: eco_pass1

Sign-off passed every check, with setup +0.029 ns and hold +0.042 ns
(scan shift, fast corner), the port registers within 0.244 ns of the mean,
26 of 30 mutants caught and 0.091% of IR drop. Its figures equal p20's
row in runs/signoff.csv, so its record check passed.

Top
---

The top repeated run t21 up to its global route (placement -0.309 ns,
clock tree stage -0.154 ns with hold met, 38 overflowing edges, setup met
and hold -0.064 ns fast after repair). Detailed routing ended with no
violation, and the ECO stage then took three passes::

   database   corner     setup  setup TNS            hold  hold TNS        slew  cap fanout  clock  verdict
   route      slow     -0.582     -6.854    34    -0.057    -0.166     6     9    0      8      0  routed
   route      fast      3.172      0.000     0    -0.094    -0.719    37     0    0      8      0
   eco_pass1  slow     -0.170     -0.595     5     0.006     0.000     0     1    0      2      0  accept
   eco_pass2  slow      0.031      0.000     0     0.078     0.000     0     1    0      1      0  accept
   eco_pass2e slow      0.030      0.000     0     0.078     0.000     0     0    0      1      0  accept
   kept: eco_pass2e

The routed database's worst path ran from ``u_packer.head_select[17]_reg``
to ``u_packer.skid_data[1]_reg``, launched at 4.223 ns and captured at
3.318 ns, the same spread of the top's tree that set release 1.0's worst
path. The first pass added 441 cells and resized 103, the second 41 and
20, and the electrical pass buffered one pin. Each pass routed with no
violation and no antenna left.

At sign-off the top met setup (+0.030 ns, slow), hold (+0.030 ns, fast),
electrical, clock slew (the ``u_setup.issue_y`` registers of release 1.0
included), DRC without the kit's extra rules, LVS, equivalence, the
gate-level bench, mutants (26 of 30) and levels. The pending rows of slack
and electrical had nothing left under them, which the command counts as a
failure. One item of the clock check failed::

   fail port_skew/func/slow_1p08V_125C/clk_core: 0.67794 ns (at most 0.5),
     cmd_ready_reg/CLK at 3.043, mean 3.721; 1 of 129 port registers over

The top's registers spread over 1.492 ns at the slow corner (clock budget
check), and ``cmd_ready_reg`` is one of the early ones. No whole run of the
top has passed, so it has no row in runs/signoff.csv.

Own checks
----------

Flat timing passed at the slow corner (setup +0.029 ns, hold +0.041 ns)
and failed at the fast corner on two removal checks::

   engine_3/reset_released_reg/RESET_B (sg13g2_sdfrbpq_1)    1.810    1.693   -0.117 (VIOLATED)
   engine_3/u_reset_sync.stage1_reg/RESET_B (sg13g2_sdfrbpq_1)    1.810    1.693   -0.117 (VIOLATED)

These are the stages of the partition's reset synchronizer, which the
partition's constraints take out of hold timing at its ``rst_core_n`` pin.
The flat script read only the top's constraints. At 1aecbd7 it applies the
same exception at the partition pins, and on t23's databases flat timing
then passed at both corners (slow: setup +0.029 ns, hold +0.078 ns; fast:
setup +3.246 ns, hold +0.007 ns).

The clock budget check of the run (at 5a8bf10) failed at both levels. At
053c437 the check leaves out the SDC's port drive model, as the abstract
does, and gives on the same databases:

============================ ================ ================= =================
Figure                       Budget           p21               t23
============================ ================ ================= =================
mean arrival, slow           2.0 / 3.8 ns     1.815 ns          3.721 ns
spread, slow                 0.35 / 0.3 ns    0.454 ns          1.492 ns
spread, fast                 0.2 / 0.3 ns     0.204 ns          0.603 ns
bank advance, slow           1.0 +- 0.1 ns    0.790 to 1.044 ns n/a
partition pin advance, slow  1.815 +- 0.1 ns  n/a               1.639 to 1.978 ns
============================ ================ ================= =================

At 5a8bf10 the partition's mean read 2.048 ns, 0.233 ns of which was the
sg13g2_buf_4 drive model on ``clk_core``. The scan shift simulations, the
four-state simulation and every requirement but the die aspect passed.

Pictures
--------

``make pictures`` at c81657c on the run's final databases drew the
pictures under runs/ (``ray_engine_*`` and ``renderer_*``, without a run
suffix), which replace those of release 1.0. Its worst setup paths match
sign-off's: +0.029 ns in the partition, from
``u_ray_marcher.staged_step[1]_reg`` to the enable of a gate copy
(``u_ray_marcher.g_context[6].u_gate.u_cell_copy_26``), and +0.030 ns at
the top, from ``u_packer.head_select[17]_reg`` to
``u_packer.skid_data[1]_reg``. The top's clock tree picture shows the
tree builder's trees below the taps, with most registers 20 to 27 cells
from the port at the clock tree stage.

Not run
-------

The kit's extra DRC rules were not run on t23's GDS (run d1). The top was
not recorded with ``--record``, since it did not pass.
