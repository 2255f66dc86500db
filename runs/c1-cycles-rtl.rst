Run c1: cycle figures of the RTL after the freeze
=================================================

The RTL revisions after the freeze change how the partition grants bank
cycles (S0 selects stored bank word addresses with one-hot grants,
a625651 and dc4691b) and when a waiting header takes its slot (285f35b).
Run c1 checks that the bisection latency and the hit throughput are
unchanged by them.

Run c1 is one ``make cycles`` at 361c799, from an empty ``build/cycles``, on
one core shared with another job (``taskset -c 14``). The RTL, the bench
and the test cases are those of cedbc72. ``scripts/cycles.py`` built the
bench on the RTL with Verilator 5.046, as the sign-off bench check does,
and ran workload, streaming, lights and header_wait (seed 8). The build
took 6.5 minutes and the four runs one minute. No netlist was simulated,
because no final netlist of this RTL exists yet.

::

   cycles: RTL of commit 361c799, simulated by Verilator as the sign-off bench check does; no netlist is simulated
   figure                               run                        case                measured  specification            result
   bisection iteration, cycles          test=workload              workload                   6  at most 7                pass
   bisection iteration, cycles          test=header_wait,seed=8    header_refine              6  at most 7                pass
   cycles added per hit                 test=workload              workload                  51  at most 60               pass
   cycles added per hit                 test=lights                small, lone rays          47  at most 60               pass
   cycles added per hit                 test=header_wait,seed=8    header_refine             49  at most 60               pass
   refinement slot wait, cycles         test=workload              workload                  84  below 255 (saturation)   pass
   refinement slot wait, cycles         test=lights                small, lone rays      5 to 7  below 255 (saturation)   pass
   refinement slot wait, cycles         test=header_wait,seed=8    header_refine            139  below 255 (saturation)   pass
   samples per cycle, bricks resident   test=workload              workload               3.567  at least 3.5             pass
   samples per cycle, streaming         test=streaming             streaming              0.622  reported (above 0)       pass
   cycles: 16 passed, 0 failed

Against the frozen RTL
----------------------

The p14 column was read by ``scripts/cycles.py --logs`` from the sign-off
bench logs of run p14 (3018df3). Those of run t13 give the same figures.

==================================== ================ ========== ==========
Figure                               Case             p14        c1
==================================== ================ ========== ==========
bisection iteration, cycles          workload         6          6
bisection iteration, cycles          streaming        6          6
bisection iteration, cycles          header_refine    not run    6
cycles added per hit                 workload         51         51
cycles added per hit                 streaming        51         51
cycles added per hit                 small, lone rays 47         47
cycles added per hit                 header_refine    not run    49
refinement slot wait, cycles         workload         84         84
refinement slot wait, cycles         small, lone rays 5 to 7     5 to 7
refinement slot wait, cycles         header_refine    not run    139
samples per cycle, bricks resident   workload         3.567      3.567
samples per cycle, streaming         streaming        0.622      0.622
==================================== ================ ========== ==========

Every figure that both runs have is unchanged. The header_wait run came
with 285f35b, so p14's logs lack it and its three lines fail there as
missing. The sign-off's gate-level bench of runs p14 and t13 ran the other
three runs on the final netlists of 3018df3 from four starts each, and
``--logs`` with ``--start`` read the same nine figures from all eight
sets of logs.

The lights run passed with 50 miss reports and 9,957 fill words, where p14's
made none and took 9,427. It refills during rendering, and since 285f35b a
lookup of a slot whose header waits is answered as a miss (Brick residency
in the Specification). That cause was not traced further.

Bad inputs
----------

The script was run with ``--logs`` on copies of c1's logs under ``/tmp``,
and failed, exiting 1, each time:

============================================== ===========================================
Copy                                           Result
============================================== ===========================================
``FIGURE hit_extra_cycles 61`` in workload     cycles added per hit, workload: 61, fail
header_wait log deleted                        run failed as missing, its three lines fail
``FIGURE samples_per_cycle 3.5x67``            samples per cycle: 0 lines match, fail
``BENCH FAIL`` in place of ``BENCH PASS``,     run failed, its two lines fail
lights
============================================== ===========================================

Sign-off of cedbc72
-------------------

The whole ``make signoff`` of main at cedbc72 (started at 14:51 UTC) ran
the partition's sign-off on the same RTL. ``--logs`` read from its bench
logs, and with ``--start`` from its gate-level logs of the partition's
synthesized netlist at all four starts, the same sixteen passing lines as
c1's.

Not run
-------

No final netlist of the current RTL was simulated. In that whole run the
partition's route stage stopped in antenna repair, whose global route
reported congestion (``GRT-0232``), so it wrote no final netlist, its sign-off's gate-level
check of the final netlist failed for the missing database, and the top's
flow did not start.
