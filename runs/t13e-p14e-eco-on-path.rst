Runs t13e and p14e: the ECO stage on the way to the final stage
===============================================================

Runs t13e (top) and p14e (partition) took the routed databases of runs t13
and p14 (``route.odb``, copied from their build folder) through the ECO
stage of 832f65b, which put it between the route and final stages. That
commit was not kept on main, because of the partition's result below. Each was started by
hand as ``openroad ... flow/eco.tcl`` with ``THREADS=4``, pinned to four
cores. t13e started at 09:23 and p14e at 10:07, and the two shared those
four cores from then on. Neither database went through the final stage or
the sign-off command.

Run t13e: the top
-----------------

The stage made two passes and ended at 11:50 with no router violation.

============ ======================================== ===================
Pass         Edits                                    Antenna rounds
============ ======================================== ===================
1            4 clock buffers, 278 buffers and 240      44, then 1, then 0
             resizes by ``repair_design``, 9 buffers   faulty pins (45
             and 123 resizes by setup repair, 33 hold  diodes)
             buffers, 1,600 nets routed again
2            1 clock buffer, 37 buffers and 35         9, then 0 (9
             resizes, 2 buffers and 61 resizes, 28     diodes)
             hold buffers, 291 nets routed again
============ ======================================== ===================

The figures are the stage's own, on the flow constraints, with each
corner extracted by the kit's rules. On t13's routed database they agree
with t13's sign-off on setup, hold and the staging buffer load.

============================== ==================== ==================== ====================
Figure                         t13, routed          after pass 1         t13e, after pass 2
============================== ==================== ==================== ====================
setup, slow                    -1.059 ns (112,      -1.714 ns (141,      -1.123 ns (21,
                               TNS -28.98)          TNS -61.13)          TNS -1.98)
hold, slow                     -0.134 ns (61)       -0.248 ns            +0.128 ns
hold, typical                  -0.095 ns            -0.274 ns            +0.083 ns
hold, fast                     -0.090 ns            -0.273 ns            +0.050 ns
``B_DOUT[17]`` load            80 fF                met                  met
clock pins over 150 ps, typ.   10 (worst 351 ps)    2 (703 ps)           none
pins over the flow's 1 ns slew 231                  not counted          17
instances                      72,001               not counted          72,839
router markers                 0                    0                    0
faulty antenna pins            0                    0                    0
============================== ==================== ==================== ====================

Hold, the staging buffer load and the clock slew were cleared, and setup
TNS fell from -28.98 to -1.98 ns, but the worst setup path is 0.064 ns
worse than before. It is the path of t13 from ``ray_data[160]_reg`` to
``engine_0/ray_data[111]``:

::

     1    0.048    0.753    0.668    7.799 ^ _101241_/Y (sg13g2_o21ai_1)
     1    0.558    0.234    0.432    8.230 ^ wire9661/X (sg13g2_buf_8)
     1    0.082    0.122    1.051    9.282 ^ wire9660/X (sg13g2_buf_8)
   ...
                                    -1.123   slack (VIOLATED)

Cause
-----

Pass 1 resized ``wire9660``, so its input net ``net9653`` was routed again.
Its two pins are 205 um apart, and in t13 its detailed route was 208 um
long with 47 fF of wire. After pass 1 the route was 2,584 um long with
552 fF. Its global route guides run north to the die's edge (y = 1,821 to
1,890 um) and east to x = 3,729 um before coming back. The settings
registers' clock leaf ``net19318``, which was also routed again, went from
671 to 2,365 um, and its two far pins read 703 ps of clock slew. Repair
had timed both nets on placement estimates. Pass 2 repaired on the new
extraction, which cleared hold and the clock slew, but it cannot shorten a
route, and ``net9653`` still carries 558 fF after it.

Why the incremental global route sends these nets around the strip was
not found. The ECO's incremental route now keeps the first global route's
overflow (``-allow_congestion`` with 15 passes), which the stage of run
t12b did not. A trial that routed the three nets again alone on t13's
database was inconclusive, since the guides read back afterwards were the
same with and without that flag.

Run p14e: the partition
-----------------------

Pass 1 took 48 clock buffers, 16 buffer chains, 158 buffers and 192
resizes by ``repair_design``, 522 buffers and 461 resizes by setup repair
and 173 hold buffers, and routed 2,063 nets again with no router marker.
The antenna rounds then found 22 faulty pins and placed 23 diodes in two
rounds. On the new extraction:

============================== ==================== ====================
Figure                         p14, routed          p14e, after pass 1
============================== ==================== ====================
setup, slow                    -2.417 ns (726,      -6.125 ns (675,
                               TNS -549.8)          TNS -798.1)
setup, typical                 met                  -0.271 ns (3)
hold, slow                     -0.147 ns (1)        -0.530 ns (19)
hold, typical                  -0.106 ns (18)       -0.610 ns (34)
hold, fast                     -0.160 ns (72)       -0.573 ns (50)
clock pins over 150 ps, typ.   98                   7
============================== ==================== ====================

Pass 2 repaired on that extraction (146 hold buffers, 546 buffers and 407
resizes by setup repair) and destroyed the wires of 1,150 nets, and
OpenROAD then stopped with signal 11 in the incremental global route
(``Signal 11 received`` at 11:47). No ``eco.stamp`` was written, so
``make`` would stop at the partition's ECO stage. Its ``eco.odb`` is the
database of pass 1.

What was not run
----------------

Neither level went through the final stage or
``signoff run ... --only slack,electrical,clocks,antenna``, so there are
no sign-off figures for t13e or p14e. The partition's worst pass-1 paths
were not traced. The route stage with the shared antenna rounds was not
run; its rounds were exercised only inside the ECO. The NULL check on
``odb::dbInst_create`` was seen to stop a round on p14's detailed-route
database when the call was made to return NULL, and the check on the
router's report was seen to count two markers in a report that held two.

With the stage on the way to the final stage, the top ends with hold and
clock slew met and setup slightly worse than before, and the partition
cannot be built. The partition's crash must be resolved before the stage
can go on its path, so main keeps the route stage's own antenna rounds and
the final stage on the routed database.
