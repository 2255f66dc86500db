Runs t12a to t12c: antenna rounds and the ECO stage on the routed top
======================================================================

Run t12 left the top with 138 nets over the antenna ratio (149 gate pins,
ratios up to 241.4 against 200), since the top had no antenna repair: one
round of ``repair_antennas`` on the global routes had not ended after 28
minutes (run t9b), and in run t11 the detailed router refused the guides
that ``repair_antennas`` had updated on the detailed routes:

::

   [INFO GRT-0012] Found 125 antenna violations.
   [ERROR DRT-0352] Input route guides are congested.

Diagnosis
---------

``repair_antennas`` runs its own incremental global route after placing its
diodes. The top's global routes keep a few overflowing edges, which the
route stage accepts with ``-allow_congestion``; the repair's own route has
no such flag, so the updated guides carry the router's congestion mark and
the detailed router stops on them. The diodes themselves were not at fault.

Trial
-----

Run t12a took t12's routed database (``route.odb``, 07b9634) through a
trial script on 4 threads. Each round read the faulty gate pins from
``check_antennas``'s report, put one ``sg13g2_antennanp`` at each faulty
pin's instance, legalized only the diodes with every other instance
locked, took out the wires of their nets, and routed those nets again with
``global_route -start_incremental`` / ``-end_incremental -allow_congestion``
and ``detailed_route``.

============ ============== ============== ================ =========
Round        Faulty pins    Diodes placed  Router markers   Ended
             after          in all         after            (UTC)
============ ============== ============== ================ =========
before       149 (138 nets) 0              0                02:19
1            8 (7 nets)     149            0                02:36
2            0              157            0                02:51
============ ============== ============== ================ =========

::

   [INFO ANT-0002] Found 7 net violations.
   [INFO ANT-0001] Found 8 pin violations.
   ...
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The largest diode move in legalization was 52.8 um. The detailed router
needed about 10 minutes for round 1 and 6.5 for round 2, most of it in its
first passes over the whole design.

What followed
-------------

From 12b5006 the route stage makes these rounds itself at both levels, up
to three (Antennas in the implementation document), in place of
``repair_antennas`` on the detailed routes. The one difference from the
trial is that each diode starts at the faulty pin's shape rather than at its
instance's origin, so that a pin on a partition or SRAM edge gets its diode
beside the pin. t12a was not taken through the final stage or sign-off.

Run t12b: the ECO stage on t12a
-------------------------------

Run t12b took t12a's database through the ECO stage of 12b5006
(``flow/eco.tcl``, Engineering change in the implementation document) on 4
threads, from 02:58 to 03:29. The stage is not on the way to the final
stage; t12c below took its database further by hand. Its figures are the
stage's own, on the flow constraints with the routed database
extracted by the kit's rules before and after:

============================== ==================== ====================
Figure                         Before the ECO       After the ECO
============================== ==================== ====================
setup, slow                    -0.833 ns (78)       -0.328 ns (20)
hold, slow                     -0.147 ns (47)       met
hold, typical                  -0.084 ns (47)       met
hold, fast                     -0.064 ns (77)       met
``clk_mem`` hold               -0.016 ns (1)        met
clock pins over 150 ps, typ.   9                    2
router markers                 0                    0
nets over the antenna ratio    0                    29
instances                      72,015               72,626
============================== ==================== ====================

The stage found no rebuffer chain, put 3 clock buffers on the settings
registers' leaf nets, and then ``repair_design`` (279 buffers, 238
resizes), setup repair (5 buffers, 60 resizes) and hold repair (324
buffers) ran on the flow constraints. It routed 1,395 nets again in one
detailed route, without the DRT-1231 retry. The rerouted nets broke the
antenna rule again on 29 nets, since the stage has no antenna repair.

On the partition (run p8e) the same stage had left setup and hold worse,
because its long bank address nets extracted far above their estimates. The
top's repaired nets are short ones in the strip, and here the extraction
after the ECO bears the repair out. A trial of the antenna rounds on t12b's
database first stopped on a name clash: the trial script named its diodes
as in t12a, and ``odb::dbInst_create`` returns NULL for a name that exists.
The route stage's own diodes (``routed_antenna_N``) are made once per
database, but a stage that repeats the rounds after the ECO needs names of
its own.

Run t12c: antenna rounds after the ECO, and sign-off
----------------------------------------------------

Run t12c ran the trial antenna rounds on t12b's database with diodes of
their own names (3 threads, 04:00 to 04:38): 32 faulty pins on 29 nets, then
1 after the first round and none after the second, 33 diodes, no router
marker. The database then went through the final stage of 12b5006 by hand
(``flow/finish.tcl`` and its three corner sessions, 3 threads) and through
``signoff run signoff/renderer.toml --only slack,electrical,clocks,antenna
--out build/signoff_t12c -j 3``, with the partition views of run p13:

================================ =========================================
Sign-off group                   Result
================================ =========================================
antenna                          no faulty net; failed only on the pending
                                 row of t12, under which nothing failed
electrical                       no pin over a limit; failed only on the
                                 pending row of t12
slack                            setup -0.304 ns at the slow corner (23 of
                                 19,745 endpoints, -1.86 ns in all), from
                                 ``ray_data[160]_reg`` to partition pin
                                 ``engine_0/ray_data[111]``; hold met at
                                 every corner in both modes (+0.047 ns at
                                 the fast corner)
clocks                           clock slew at the typical corner 183.9 ps
                                 on 2 of 9,259 pins (``u_setup`` beat
                                 registers), against 260.3 ps on 9 in t12
================================ =========================================

Against t12's whole run, the ECO and the rounds after it cleared hold,
the two staging buffer loads and the antennas, cut setup from -0.834 to
-0.304 ns and left two clock pins over the slew limit. t12c was not run
through DRC, LVS or the rest of sign-off, and its partition views are
p13's. Putting the ECO stage, with antenna rounds of its own, on the top's
way to the final stage is the next change to the top's flow. It is not in
the flow of runs p14 and t13 (runs/p14-t13-make-signoff.rst), whose top
does not pass through the stage.
