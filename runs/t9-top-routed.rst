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

Sign-off
--------

The whole run (``signoff run signoff/renderer.toml -j 12``) was started on
the final database at 15:55. Its groups, in the order they ended:

============ ======== ==========================================================
Group        Result   Figure or cause
============ ======== ==========================================================
bench        pass     15 of 15 items
placement    pass
structure    fail     23 unread command word bits not yet listed (listed since)
antenna      fail     170 nets, ratio up to 444.7 against 200
grid         pass
crossings    fail     104 crossings not yet described (described since)
parasitics   pass
electrical   fail     slew up to 6.488 ns on pixel packer clock gate enables
coverage     pass
slack        fail     setup -3.097 ns, hold -0.383 ns (slow) and -0.099 ns (fast)
corners      pass
macros       pass
equiv        pass     final netlist against the synthesized one
exceptions   pass
clocks       fail     clock slew at the typical corner 347.0 ps on 30 pins
sdc          pass
gatesim      fail     11 of 22 runs, all with start state seed 1
power        pass     each engine counted with 55.81 mW
routing      pass
mutants      pass     26 of 30 at the top
ir           pass     0.082% (VDD), 0.079% (VSS)
rtl          fail     328 of 9,114 registers, 13 macro inputs
lvs          error    11 of 12 items; the partition inside is not shown clean
============ ======== ==========================================================

Later runs with ``--only structure`` and ``--only crossings`` (own output
folders) passed with the unused command bits and the three crossing schemes
described in the configuration.

The gate-level bench fails at the first clock edge (2 ns), in every test
started from random state seed 1, on an assertion inside ``engine_0``:

::

   [2000] %Error: threshold_detector.sv:208: Assertion failed in
   renderer_tb.dut.u_engine_0.u_threshold_detector: crossing queue head
   register differs from the queue entry

The assertion is enabled by the engine's synchronized reset, which is
released from random start values until the top's reset flop of that engine
first changes. The seeds 2 and 3 and the all-ones start pass, and the
synthesized netlist passes every seed. This cause is read from the RTL and
not yet confirmed in a waveform.

The comparison with the RTL leaves the inputs ``fill_abort``,
``fill_header`` and ``rst_core_n`` of engines 1 to 3 without a partner,
while those of ``engine_0`` match, and 119 RTL registers have none either.
This points to synthesis merging the per-engine copies of equal registers,
which the floorplan needs apart, and is not yet confirmed.

Own checks
----------

=============================== ======== ================================================
Check                           Result   Figure
=============================== ======== ================================================
flat timing, slow               fail     setup -2.233 ns (762), hold -0.290 ns (58)
flat timing, fast               fail     hold -0.159 ns (472), setup met
scan shift, top                 pass     24 of 24 chains, 32 partition scan ports
scan shift, partition (p10)     pass     4 of 4 chains
requirements                    fail     placed instances, as listed in signoff/pending
IR drop summed over the levels  pass     VDD 0.161%, VSS 0.221% (with run p10's figures)
channels and die aspect         pass     40 um channels, 3.19:1
=============================== ======== ================================================

Flat timing read both final netlists and each level's SPEF, with the
partition of run p8. The top's scan shift check first failed because it
counted the antenna diodes beside the partition pins as loads of the
scan outputs. The diodes carry no logic, so the check now skips them.
