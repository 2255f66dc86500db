Run c2: cycle figures of release 1.0
====================================

Run c2 is one ``make cycles`` at afbed78 on four cores (``taskset -c
7-10``), with the RTL of 20c0a29, which adds the S2 select copies
(ef0bfe0) to the RTL of run c1, and the bench of e604dce, whose
header_blocked case sends the marching ray seventh in three more passes.
``scripts/cycles.py`` built the bench on the RTL with Verilator, as the
sign-off bench check does, and ran workload, streaming, lights and
header_wait (seed 8) in 88 s in all. No netlist was simulated. Every figure
equals that of run c1 and of the sign-off bench of run p18.

::

   figure                               run                        case                measured  specification            result
   bisection iteration, cycles          test=workload              workload                   6  at most 7                pass
   bisection iteration, cycles          test=streaming             streaming                  6  at most 7                pass
   bisection iteration, cycles          test=header_wait,seed=8    header_refine              6  at most 7                pass
   cycles added per hit                 test=workload              workload                  51  at most 60               pass
   cycles added per hit                 test=streaming             streaming                 51  at most 60               pass
   cycles added per hit                 test=lights                small, lone rays          47  at most 60               pass
   cycles added per hit                 test=header_wait,seed=8    header_refine             49  at most 60               pass
   refinement slot wait, cycles         test=workload              workload                  84  below 255 (saturation)   pass
   refinement slot wait, cycles         test=lights                small, lone rays      5 to 7  below 255 (saturation)   pass
   refinement slot wait, cycles         test=header_wait,seed=8    header_refine            139  below 255 (saturation)   pass
   samples per cycle, bricks resident   test=workload              workload               3.567  at least 3.5             pass
   samples per cycle, streaming         test=streaming             streaming              0.622  reported (above 0)       pass

   cycles: 16 passed, 0 failed
