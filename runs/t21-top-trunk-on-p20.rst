Run t21: the top's clock trunk on run p20's partition views
============================================================

Run t21 took the top from synthesis to its clock tree stage at 4ec5e23,
with the partition views that run p20 wrote. It is the first top run with
the fitted wire models, the trunk of eight taps (Top trunk in the
implementation document) and the partition pins advanced by the
partitions' mean register arrival (run f1). Synthesis ran with
``make synth-renderer THREADS=3`` and the later stages with
``make -o build/ray_engine/abstract.stamp cts-renderer THREADS=4``, which
holds the partition's stamps as p20 left them. The route stage was started
at f85ed83, whose changes touch no input of the top's stages before ECO,
and stopped after its global route (below).

Placement
---------

Setup at placement was -0.309 ns (TNS -6.30 ns) on 65,091 instances at
35.8% of the strip, against t19's -0.178 ns on 63,960. As at the
partition, the fitted models no longer underestimate the long strip nets.

Clock tree stage
----------------

======================================== ================== ================== ==================
Figure                                   t19                t20d (t19's place) t21
======================================== ================== ================== ==================
partition views' advance wanted, slow    3.391 ns (max)     3.391 ns (max)     1.815 ns (mean)
partition pins' advance built, slow      3.008 to 3.465 ns  3.433 to 3.554 ns  1.764 to 1.866 ns
partition pins' advance built, fast      1.131 to 1.449 ns  1.454 to 1.558 ns  0.718 to 0.776 ns
                                         (1.477 wanted)     (1.477 wanted)     (0.818 wanted)
register arrival, slow                   4.313 to 5.078 ns  4.926 to 7.576 ns  2.978 to 4.131 ns
                                                                               (mean 3.533 ns)
register arrival, fast                   1.861 to 2.254 ns  2.170 to 3.431 ns  1.313 to 1.780 ns
worst estimated clock slew               141 ps             108 ps             108 ps
setup after repair                       -0.765 ns          -0.257 ns          -0.154 ns (3 ep.)
hold after repair                        met                met                met
hold buffers                             2,756              3,050              1,449
======================================== ================== ================== ==================

The trunk's root stands at the clock port, and the taps received 14 to 413
loads each. The gate balance moved 56 and then 102 gates and delayed 31
early ones with 138 delay cells, after which every gate's registers lay
within -0.208 and +0.386 ns of the clock's mean (``cts_gated_trees.rpt``),
against t20d's gate 1.755 ns late. The spread of 1.153 ns at the slow
corner is still far over the plan's 0.3 ns, and the earliest registers
are ungated ones on the taps. The partition pins came out 0.1 ns short of
their advance at the fast corner, which the stage does not trim.

Global route
------------

The route stage's first global route left 38 overflowing edges (11 on
Metal3 and 27 on Metal5), against t19's 14. Before repair setup was
-0.514 ns (22 endpoints) and hold -0.324 ns slow and -0.277 ns fast. After
the stage's repair setup met at both corners, and hold missed by 0.003 ns
at the slow corner (1 endpoint) and 0.064 ns at the fast corner (33
endpoints), which the ECO stage repairs on the extracted design. The stage
was stopped at 09:32 in its second repair, before detailed routing,
because it could not have been taken through ECO and final in the time
left.

Not run or not checked
----------------------

The stage's figures are placement estimates. The route stage was judged at
global route only and stopped before detailed routing, so the top has no
routed, extracted or signed-off database on main, and the clock budget
check could not be run on it. Flat timing was not run.
