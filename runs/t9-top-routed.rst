Run t9: the top routed
======================

Run t9 took the clock tree database of run t8 (56e9c53, die 6,028 x
1,890 um, partition views of run p8) through the route and final stages of
14b781e. Its clock tree stage was not rerun, because the only change to its
inputs since t8, the number of antenna rounds, is read by the route stage
alone.

Incremental routing
-------------------

Run t8 had stopped with GRT-0232 in the incremental global route after
timing repair. With ``-allow_congestion`` added there (run t9a), the
incremental route passed, and the stage then stood in its first antenna
round. The incremental route had been called without
``-congestion_iterations``, and the router then takes its default of 50
passes for it and for the antenna repair after it. With the level's 15
passes (run t9b) the first antenna round had still not ended after 28
minutes. A stack sample showed it in the maze router, called from the
antenna repair's update of the changed nets:

::

   grt::FastRouteCore::mazeRouteMSMD(...)
   grt::GlobalRouter::updateDirtyRoutes(bool)
   grt::GlobalRouter::repairAntennas(...)

The top is therefore routed without antenna repair (run t9), and its
antenna faults are left to an engineering change.

Results
-------

Global routing left the 280 overflowing edges of t8 (Metal5 216, Metal3
62). Detailed routing took 62 minutes on 8 threads and converged in 16
passes:

::

   Number of violations = 40294, 8498, 7185, 834, 365, 165, 122, 111, 49, 15, 7, 7, 1, 1, 1, 0
   [INFO ANT-0002] Found 170 net violations.
   [INFO ANT-0001] Found 193 pin violations.

======================================== ============== =============
Figure                                   global route   final, flow STA
======================================== ============== =============
setup, slow, before repair               -0.572 ns      n/a
setup, slow                              -0.570 ns (7)  -2.233 ns (74)
setup TNS, slow                          -1.36 ns       -29.44 ns
hold, slow                               -0.118 ns      -0.290 ns
hold, fast                               -0.061 ns      -0.134 ns
router violations                        n/a            0
instances                                n/a            72,253
======================================== ============== =============

The worst setup path after extraction runs from the pixel packer's read
pointer (``u_packer.head[2]_reg``) to ``pix_data[14]_reg`` at the south
edge. Its fanout tree of sg13g2_buf_1 cells carries long routed wires, one
of them 0.237 pF with a slew of 1.23 ns. The global route had estimated
these nets shorter, and the repair on their routes that the route stage
now makes (c2d505d) was not yet part of this run.

The top's VSS straps still end 0.63 um beyond the die's north edge
(GRT-0041 on each such shape).
