Runs p27 and t28: both levels on the mended RTL
=================================================

Runs p27 (partition) and t28 (top) are the first layout of the RTL that
mends three faults of release 1.3: a hit whose six gradient samples all
straddle added 62 cycles, miss reports were still presented and transferred
after ``rst_core_n`` fell, and a packet sent late for a miss report was held
as two frames ahead or applied to a later frame (RTL revisions in
doc/implementation.rst). The partition gained six ports (``fill_miss_data``
of 23 bits) and the top six pins (``fill_miss_data`` of 25 bits).

How it was built
----------------

Every result was built in a clone under /work with its build folder under
/var/cache, starting empty. It took five invocations of ``make signoff``,
because the first four stopped in the partition's flow:

========== ======== ================================================================
Commit     Threads  Outcome
========== ======== ================================================================
88ce9a5    8        synthesis to placement; the clock tree stage stopped at its own
                    check (two clock gate copies at 0.122 and 0.123 ns of estimated
                    slew against 0.120 ns)
96a2326    8        clock tree and route passed; the ECO stage failed among the
                    files of a second flow in the same build folder (below)
a087286    8        stopped by hand in its first minute, to run at 12 threads
a087286    12       clock tree to ECO; the ECO stage kept a pass at -0.001 ns of
                    slow setup (below); stopped by hand
e777ac7    12       the ECO stage with the mended pass rule, both flows, both
                    sign-offs and the own checks
========== ======== ================================================================

The partition's stages up to placement were therefore built at 8 threads
and every later stage at 12 (``make signoff THREADS=12 SIGNOFF_THREADS=3``).
The clock tree and route stages gave the same figures at 8 and 12 threads.

The first invocation's failed flow did not end its script, and its ``make
views`` started the partition's flow again beside the second invocation.
The second invocation's ECO stage then failed with ``child process exited
abnormally``. A pass session run alone on the same routed database ended
normally. ``make signoff`` now ends after a failed flow (a087286), and the
partition's stages from the clock tree on were deleted and built again.

Partition, p27
--------------

The clock gate copies' load budget was lowered from 22 to 20 fF for the
partition (96a2326). With it, the clock tree stage's worst estimated leaf
slew was 0.115 ns. In the ECO stage, pass 2 raised slow setup from +0.002
to +0.033 ns, but the former pass rule stopped it, and the electrical pass
on pass 1 took slow setup to -0.001 ns and was kept. The pass rule now
counts a met slack that fails as a loss and a rise under the guard as a gain
(e777ac7). The stage then kept pass 2's electrical pass::

   eco_pass1: accept (slow setup_wns -0.196 -> 0.002 ns, ... slow slew 17 -> 1, ...)
   eco_pass2: accept (slow setup_wns 0.002 -> 0.033 ns)
   eco_pass2e: accept (slow slew 1 -> 0)
   kept: eco_pass2e

=================== ========== ========== ======= ================== =============
Stage               WNS (ns)   TNS (ns)   Hold    Placed instances   Utilization
=================== ========== ========== ======= ================== =============
placement           -0.071     -0.138     n/a     42,224             59.1%
clock tree          -0.104     -0.110     met     n/a                77%
global route        -0.170     -0.313     met     n/a                n/a
ECO, flow           +0.033     0          met     47,863             n/a
=================== ========== ========== ======= ================== =============

The placement figure is read with the wire models fitted to extraction, as
in runs p20 to p25 (-0.782 ns on the RTL of 20c0a29). Why it moved by
0.71 ns was not traced: the RTL changed, and this machine's OpenROAD is
26Q2, while the version of the earlier runs was not recorded.

The partition's clock budget fails at both corners (scripts/clock_budget.tcl
on the final database)::

   insertion delay         clk_core 5985  mean 1.899, 1.592 to 2.128       mean 2.000      PASS
   register skew           clk_core 5985  0.536                            0.350           FAIL
   advance .../A_CLK       clk_core    4  mean 1.100, 1.050 to 1.156       1.000 +- 0.100  FAIL
   register skew (fast)    clk_core 5985  0.269                            0.200           FAIL

Banks 0 and 1 are now 0.056 and 0.045 ns early where p25's banks 2 and 3
were 0.21 ns late, and the latest register (start_high[75] of the threshold
detector, 2.128 ns) has 0.210 ns of clock slew at the slow corner. Neither
was traced further.

Partition sign-off
------------------

The partition's sign-off, run with ``--record`` beside the top's flow on 3
threads, passed::

   SIGNOFF PASS ray_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.033 ns and hold +0.041 ns, port register skew 0.265 ns, clock
slew 125.7 ps at the typical corner, 26 of 30 mutants, lines 98.77% and
branches 97.30%, IR drop 0.075%. The record check is not judged in a run
that renews the record.

Top, t28
--------

=================== ========== ========== ======= ==================
Stage               WNS (ns)   TNS (ns)   Hold    Placed instances
=================== ========== ========== ======= ==================
placement           -0.683     -4.02      n/a     65,283
clock tree          -0.582     -2.44      met     n/a
global route        met        0          met     n/a
routed, flow        -0.253     -2.60      -0.004  n/a
=================== ========== ========== ======= ==================

The worst paths at placement run into ``u_setup.distance[23]`` in ray
setup, whose RTL did not change (t27 placed at -0.309 ns). Not traced.

The ECO stage's first pass balanced the trunk taps (16 delay cells in,
12 resized) and the partition pins, met setup and cleared the fanout
misses, but lost hold at every corner and was refused. The stage kept the
routed database::

   database   corner     setup  setup TNS            hold  hold TNS        slew  cap fanout  clock  verdict
   route      slow     -0.253     -2.597    21     0.121     0.000     0     5    0     20      0  routed
   route      fast      3.249      0.000     0    -0.004    -0.004     1     0    0     20      0
   eco_pass1  slow      0.087      0.000     0     0.049     0.000     0     1    0      8      0  refuse
   eco_pass1  fast      3.445      0.000     0    -0.015    -0.058     9     0    0      8      0

The balance left ``engine_3``'s clock pin advanced by 1.784 ns against the
partition's mean of 1.899 ns (``engine_0`` to ``engine_2`` within 0.02 ns
of it), and the pass reports no hold delay cell inserted. A probe on the
pass's database at the fast corner found its hold misses at the command
input registers: ``u_decoder.pin_data[5]_reg`` at -0.015 ns and eight more,
whose clock arrives at 1.717 ns against the 1.547 ns from which the port's
budget counts. Why the hold repair inserted no delay cell there was not
traced; its setup reserve of 1.0 ns is the first suspect. The top's sign-off therefore fails
on its slack check alone::

   fail setup/func/slow_1p08V_125C: -0.25304 ns (at least 0), u_packer.head_select[49]_reg/Q to pix_data[4]_reg/D; 21 of 23834 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.004356 ns (at least 0), ray_data[642]_reg/Q to engine_3/ray_data[156]; 1 of 23800 endpoints miss

Own checks
----------

=============================== ===================================================================
Step                            Result
=============================== ===================================================================
views                           pass
flat timing, slow               fail: setup -0.253 ns (21 endpoints), the top's own paths
flat timing, fast               fail: hold -0.045 ns on ``clk_core`` (15 endpoints)
clock budget, partition         fail, above
clock budget, top               fail: spread 0.591 ns slow (``clk_core``), 0.477 ns (``clk_mem``);
                                partition pins advanced by 1.668 to 2.008 ns against 1.899 +- 0.1 ns
scan shift, partition and top   pass
four-state simulation           pass
scripts/check_requirements.py   17 of 18 pass; the die aspect of 3.19:1 fails
=============================== ===================================================================

The top's clock figures are those of its routed database, since the ECO
stage kept no pass. On release 1.3 the same stage's clock balance brought
the spread to 0.293 ns and the partition pins within their advance (t27).

Not run
-------

``make drc-extra-renderer`` was not run on t28's GDS (about 3 h 20 min on
one core). The Murphi models were not run (``rumur`` is not installed on
this machine) and do not model the 8-bit frame number.

Each top ECO pass again left two stray files with garbled names (a control
character, and ``!``) in the clone's root.

Pictures
--------

``make pictures`` on p27's and t28's final databases replaced the pictures
under runs/ (those of t27 and p25 are in the history of release 1.3). The
top's worst setup path (runs/renderer_worst_path.png) runs about 900 um
west from ``u_packer.head_select[49]_reg`` to ``pix_data[4]_reg``, and
its capture clock comes from the trunk's west half while the launch clock
comes from the east half. The trunk taps were left unbalanced, because the
ECO stage kept no pass.
