Runs p12 and p13: the partition on the frozen RTL
=================================================

Both runs built the partition from a clean build folder on the RTL frozen
at 3018df3, with the fixed outline of 1,472 x 1,281.42 um and the slow and
fast corners timed at maximum and minimum RC (Timing corners in the
implementation document). Run p12 used the flow of 67c0685 on 8 threads.
Run p13 took p12's global placement (the same up to that stage) through the
later stages on 4 threads: placement and clock tree with the scripts of
68ada34, routing and finishing with those of 96c6d18, which leave the
earlier stages' scripts as they were. Run p13's partition is
the one inside the top of run t12.

Placement
---------

In run p12 setup repair at placement strung a chain of over 60
``rebuffer`` cells after the threshold detector's state register
(``u_threshold_detector.state[5]_reg`` to ``state[4]_reg``), and after
legalization the partition read -6.695 ns. The same stage with the kit's
nominal capacitance read -1.911 ns on the same global placement. The chains
were not removed at placement, only in the clock tree stage. From 68ada34
the placement stage removes them after its repair and repairs again; run
p13 removed 373 and then 273 cells there.

Antennas
--------

Run p12 ended with 12 nets over the antenna ratio after three rounds of
repair on the global routes. A trial on a copy of its routed database placed
diodes on the detailed routes (``repair_antennas`` after
``detailed_route``) and routed again only what changed: 20 s of repair and
507 s of detailed routing on 3 threads left no antenna fault and no router
violation. From 96c6d18 the route stage makes up to three such rounds. Run
p13 needed two (21, 2, then 0 nets).

Figures
-------

Flow figures are setup at the slow corner and hold at the fast corner, as the
flow's reports give them; the final row is the extracted database timed one
corner per session.

====================================== ======================== ========================
Figure                                 p12                      p13
====================================== ======================== ========================
starting utilization                   51.8%                    51.8%
placement, after legalization          -6.695 ns (TNS -672.6)   -0.969 ns (TNS -90.8)
clock tree stage                       -2.154 ns (TNS -437.7)   -1.879 ns (TNS -179.5)
global route, after repair             -2.106 ns (TNS -576.7)   -2.526 ns (TNS -673.7)
final, setup, slow                     -2.937 ns (811)          -2.408 ns (726)
final, hold, fast                      -0.187 ns (158)          -0.187 ns (158)
router violations                      0                        0
antenna nets, flow check               12                       0
instances, routed                      45,394                   45,448
stage times                            50 min on 8 threads,     about 100 min on 4
                                       synthesis to views       threads, placement to
                                                                views
====================================== ======================== ========================

The gain at placement did not last: after the clock tree stage the two runs
differ by 0.28 ns, and at global route p13 is the worse. The final setup
path of p12 runs from ``u_threshold_detector.state[0]_reg`` through about
40 cells to ``A_ADDR[8]`` of banks 0 and 1, whose clock the tree advances
by 1.475 ns for their input hold (Bank hold in the implementation
document). Its last net, after a ``sg13g2_buf_16``, carries 0.472 pF and
reaches the pins with a slew of 1.224 ns.

Sign-off of p12
---------------

``signoff run signoff/ray_engine.toml -j 3`` (whole, signoff 1.6d) on run
p12 ended SIGNOFF OPEN with 23 groups passed, among them drc, lvs, rtl,
gatesim, equiv, crossings, ir and bench. Open, each with its pending entry
at the time:

=========== ==================================================================
Group       Figure
=========== ==================================================================
slack       setup -2.9373 ns at the slow corner (817 of 11,997 endpoints,
            -573.5 ns in all); hold -0.18681 ns at the fast corner (158
            endpoints), worst from ``g_context[6].unclamped_q[23]_reg`` to
            ``g_context[5].unclamped_q[23]_reg/SCD``
electrical  slew at the banks' ``A_ADDR[8]`` 1.224 ns against 0.5952 ns (8
            pins at the slow corner); ``A_DOUT[57]`` of bank 0 at 74.71 fF
            against 64 fF
clocks      clock slew 497.28 ps against 150 ps at the typical corner (78 of
            5,821 pins); scan_shift port register skew 1.2677 ns against 1.2 ns
antenna     12 nets, ratio up to 263.71 against 200
mutants     24 of 30 caught (26 needed)
record      no passing whole run to record
=========== ==================================================================

The scan shift simulation of p12's final netlist (scripts/scan_shift_sim.sh)
flushed all four chains (1,456, 1,455, 1,455 and 1,455 flops), each bit
out after exactly its chain's length.

Sign-off of p13
---------------

``signoff run signoff/ray_engine.toml -j 4`` (whole, signoff 1.6d) on run
p13 passed 23 groups, drc, lvs, rtl, gatesim, equiv, crossings, ir and bench
among them, and now antenna too. It ended SIGNOFF FAIL only because the
pending entry for antennas no longer had anything under it. With the entry
removed, ``--only antenna,slack,electrical,clocks`` (its own output folder)
gave antenna PASS and the other three OPEN.

=========== ==================================================================
Group       Figure
=========== ==================================================================
slack       setup -2.4083 ns at the slow corner (733 of 11,997 endpoints,
            -550.5 ns in all), from ``u_threshold_detector.state[0]_reg`` to
            bank 0's ``A_ADDR[3]``; hold -0.16135 ns at the fast corner (72
            endpoints), -0.14706 ns at the slow corner (1) and -0.1061 ns at
            the typical corner (18), each worst on a scan path into a
            ``u_ray_marcher.g_context`` register
electrical  slew at bank 0's ``A_ADDR[3]`` 0.758 ns and ``A_MEN`` 0.6734 ns
            against 0.5952 ns (3 pins at the slow corner, 4 at the fast);
            bank 0's ``A_DOUT[53]`` at 73.54 fF against 64 fF (3 pins)
clocks      clock slew 742.63 ps against 150 ps at the typical corner (98 of
            5,821 pins); scan_shift port register skew 1.2834 ns against
            1.2 ns at one register
mutants     24 of 30 caught (26 needed), the same survivors as before
record      no passing whole run to record
=========== ==================================================================

The partition's worst setup misses are on the bank address paths. In p13
the worst one's data path takes 9.24 ns at the slow corner from the launch
clock, and the bank clock arrives 1.436 ns before the launch register's, so
the path would miss even without the bank's setup time and the clock
uncertainty. Mending them needs either a register stage ahead of
the bank pins or a smaller bank clock advance with its input hold met in
another way; neither was tried in these runs.
