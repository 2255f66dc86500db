Run p20: the partition with fitted wire models, the equal-depth tree and the ECO stage
=====================================================================================

Run p20 took the partition from synthesis to its views with three changes
since release 1.0 together: the wire models fitted to release 1.0's
extraction (run e1), the equal-depth clock tree with gate copies at the
leaves (Partition tree in the implementation document, run p19) and the
ECO stage on the way to the final stage (runs p18e1 to p18e3).

The stages ran in an integration worktree with a build folder of its own,
pinned to cores. Synthesis to placement ran at 56f9d1a with
``make place-ray_engine THREADS=2``, and the clock tree and route stages at
the partition's clock tree of 9715aaa with ``THREADS=2``. The ECO, final
and abstract stages ran at 4ec5e23 with
``make -o build/ray_engine/route.stamp eco-ray_engine final-ray_engine
abstract-ray_engine THREADS=6``. Between those commits ``flow/cts.tcl``
changed for the top alone. The clock tree stage of 4ec5e23 on p20's
placement gave a database byte for byte equal to p20's, at 2 threads and
at 4, so the route stamp was held with ``-o`` rather than routing again.
The sign-off command ran on the final database at 4ec5e23 (``signoff run
signoff/ray_engine.toml -j 4``).

Stages
------

============================== ====================== ===================== ==================
Stage                          Setup WNS (slow)       Hold WNS              Instances
============================== ====================== ===================== ==================
placement, estimate            -0.782 ns (TNS -2.80)  n/a                   41,917 (58.9%)
clock tree, estimate           -0.929 ns (20 ep.)     met                   76% utilization
global route, after repair     -0.167 ns (4 ep.)      met                   555 hold buffers
routed, ECO stage extraction   -0.056 ns (1 ep.)      +0.250 / +0.138 /     47,198
                                                      +0.031 ns
ECO pass 1, kept               +0.029 ns              +0.250 / +0.138 /     47,230
                                                      +0.027 ns
sign-off                       met                    met                   47,230
============================== ====================== ===================== ==================

The placement and clock tree figures read worse than p18's (-0.294 and
-0.538 ns) because the fitted models no longer underestimate long nets.
The worst endpoints at the clock tree stage are the bank address inputs,
which have 1.0 ns less time for the bank clock advance. Global routing had
no overflow, and detailed routing ended with no violation after two
antenna rounds (13 diodes).

The tree at the clock tree stage put 11 cells between the port and every
register. The registers arrived between 1.908 and 2.238 ns at the slow
corner (mean 2.084 ns, spread 0.330 ns) and between 0.863 and 1.001 ns at
the fast corner, against p18's 1.665 to 3.380 ns. The stage added 12 hold
buffers, against p18's 872.

ECO stage
---------

::

   database   corner     setup  setup TNS            hold  hold TNS        slew  cap fanout  clock  verdict
   route      slow     -0.056     -0.056     1     0.250     0.000     0    34    0      8      0  routed
   route      typ       1.309      0.000     0     0.138     0.000     0    15    0      8      0
   route      fast      2.080      0.000     0     0.031     0.000     0     0    0      8      0
   eco_pass1  slow      0.029      0.000     0     0.250     0.000     0    10    0      2      0  accept
   eco_pass1  typ       1.312      0.000     0     0.138     0.000     0     3    0      2      0
   eco_pass1  fast      2.080      0.000     0     0.027     0.000     0     0    0      2      0
   eco_pass2  slow     -0.102     -0.270    12     0.250     0.000     0    10    0      0      0  refuse
   eco_pass2  typ       1.311      0.000     0     0.138     0.000     0     3    0      0      0
   eco_pass2  fast      2.080      0.000     0     0.027     0.000     0     0    0      0      0

   kept: eco_pass1

The slew figures are the flow's own count, against the flow constraints'
1.0 ns on every cell input. Sign-off's electrical check passed all 19
items on the kept database.

The stage at 4ec5e23 had no electrical pass on the kept database. One was
tried afterwards on a copy of ``eco_pass1`` with the code of the next
commit, which buffers each net still over a limit beside its driver. It
cleared every slew and fanout miss at all three corners but left setup at
-0.613 ns on 75 endpoints, on an enable path of the ray marcher's gate
copies (``u_ray_marcher.g_context[6].u_gate.u_cell_copy_26/GATE``), so the
stop rule would refuse it and keep ``eco_pass1``.

Sign-off
--------

Setup and hold met at every corner, and the clock check passed every item
including the port register skew that p18 failed (0.671 ns). Both checks
failed only on their pending rows, which no longer had anything under them,
and the rows were removed. Electrical, equivalence, LVS, antennas, routing,
IR drop, the bench and coverage passed as well.

The project's clock budget check (``make clock-budget-ray_engine``) failed
on three figures at the slow corner and one at the fast corner:

=============================== ============== ============== ================
Figure                          Slow           Fast           Budget (slow, fast)
=============================== ============== ============== ================
register mean                   2.048 ns       0.892 ns       2.0, 0.95 ns
register spread                 0.454 ns       0.204 ns       0.35, 0.2 ns
bank advance, banks 0 and 1     1.037 ns       0.475 ns       1.0 ns +- 0.1
bank advance, banks 2 and 3     0.783 ns       0.298 ns       1.0 ns +- 0.1
worst clock pin slew            217 ps         77 ps          informative
=============================== ============== ============== ================

Banks 2 and 3 are reached 0.25 ns later than banks 0 and 1 on their
routes, as in run p19e, and their input hold still met at sign-off.

The abstract wrote mean register arrivals of 1.815, 1.178 and 0.818 ns
(slow, typical, fast) beside the views, while the clock budget check reads
2.048 ns at the slow corner on the same database. The two sessions load the
clock differently (the abstract's clock pin is driven ideally), and the
difference was not traced. The top balances its partition pins to the
abstract's figure.

Pictures
--------

``runs/ray_engine_clock_tree_p20.png`` and ``runs/ray_engine_worst_path_p20.png``
were drawn from p20's final database by ``scripts/picture_data.tcl`` and
``scripts/layout_picture.py`` (the ``clock`` and ``path`` drawings of ``make
pictures``), beside the release's p18 pictures. Every register's flyline is
drawn at depth 10, against depths up to 29 in p18's picture.

The first sign-off run at 4ec5e23 ended SIGNOFF FAIL with 27 checks
passed, failing only on the two stale rows, with the record open. DRC with
the kit's extra rules and the mutation check passed in it. A second run at
f85ed83 with ``--record`` wrote ``runs/signoff.csv`` (29 passed, the
record failing only on its stale row). With that row removed, a third run
at f2dd734 (``signoff run signoff/ray_engine.toml -j 8``) ended SIGNOFF
PASS with 30 checks passed, setup +0.029 ns and hold +0.042 ns. Its check
lines are in ``runs/p20-signoff-ray_engine.txt``.

Not run or not checked
----------------------

The run is not one ``make signoff`` from a clean checkout. Its stages ran
at three commits, as above, and a release run must repeat it. The top
was not taken past its global route on p20's views (run t21).
