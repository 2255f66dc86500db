Runs p14 and t13: ``make signoff`` from an empty build folder
==============================================================

Runs p14 (partition) and t13 (top) are one ``make signoff THREADS=8`` in a
clean clone of the repository with an empty build folder, pinned to 11
cores. It was started at c2dd48e and stopped after 24 minutes, during the
partition's clock tree stage, when 12b5006 changed the antenna rounds of
the route stage; it was then started again in the same clone and build
folder at 12b5006. Since a stage reruns when the content of its inputs
changes, the second start kept synthesis, floorplan, scan and global
placement (whose inputs 12b5006 did not change) and ran every later stage
on the files of 12b5006. The checkout was moved to 1a5f171, which changed
only the pending list and run records, before the top's sign-off began.

The steps and their times, from the script's own lines:

::

   PASS flow_ray_engine (4710 s)
   PASS signoff_ray_engine (1995 s) SIGNOFF OPEN ray_engine (not signed off): 24 passed;
        open: mutants, slack, clocks, electrical, record; not applicable: frozen, rebuilt,
        levels, goals, faults
   PASS flow_renderer (5381 s)

The partition's sign-off ran on 4 cores beside the top's flow.

Run p14: the partition
----------------------

============================== ====================================
Stage                          Figure, setup at the slow corner
============================== ====================================
placement                      -0.969 ns (TNS -90.8), 40,663
                               instances, 57.4%
clock tree                     -1.879 ns (TNS -179.5), 43,875
                               instances, 64.4%
global route, after repair     -2.526 ns (696 endpoints), no overflow
detailed route                 no router marker; 22 faulty antenna
                               pins, then 2 after the first round and
                               none after the second (24 diodes)
final, flow STA                setup -2.417 ns (726), hold -0.147 ns
                               (slow), -0.160 ns (fast, 72)
instances, routed              45,446
============================== ====================================

Up to the global route, p14 repeated p13's figures to the last digit,
although p13 ran those stages on 4 threads and p14 on 8; the route stage
differs only in its antenna rounds, which now place their own diodes
(Antennas in the implementation document). The route stage took 45
minutes, the rounds included.

Its whole sign-off run (``build/signoff/ray_engine``) ended in SIGNOFF OPEN:
every failing check stands in the pending list. It passes DRC with the
kit's extra rules, LVS, antennas, IR drop, crossings, equivalence, the
register comparison with the RTL, the gate-level bench, coverage and the
bench figures, and fails:

- slack: setup -2.4167 ns at the slow corner, from
  ``u_threshold_detector.state[0]_reg`` to bank 0's ``A_ADDR[3]`` (733 of
  11,997 endpoints); hold -0.160 ns at the fast corner (72 endpoints),
  -0.147 at the slow and -0.106 at the typical corner.
- electrical: bank 0's ``A_ADDR[3]`` slew 0.764 ns against 0.595 ns at the
  slow corner, ``A_DOUT[53]`` 73.54 fF against 64 fF.
- clocks: clock slew at the typical corner 740.6 ps on 99 of 5,821 pins;
  scan-shift port register skew 1.283 ns against 1.2 ns.
- mutants: 24 of 30 (80%, 85% needed), the survivors of runs/mutants.rst.
- record: no row in runs/signoff.csv.

Run t13: the top
----------------

============================== ====================================
Stage                          Figure, setup at the slow corner
============================== ====================================
placement                      -0.101 ns (TNS -0.540), 63,595
                               instances, 34.6%
clock tree                     -0.048 ns (TNS -0.053), 69,571
                               instances, 39.3%
global route, before repair    -0.777 ns (254); hold -0.432 ns (slow),
                               -0.213 ns (fast)
global route, after repair     -0.095 ns (16); hold -0.132 ns (slow),
                               -0.041 ns (fast); 2 overflowing edges
                               on Metal5
detailed route                 no router marker; 146 faulty antenna
                               pins on 138 nets
antenna rounds                 7, then 1, then 0 faulty pins (154
                               diodes), no router marker
final, flow STA, slow          setup -1.059 ns (112, TNS -28.97);
                               hold -0.134 ns (61); ``clk_mem`` hold
                               -0.108 ns (6)
final, flow STA, fast          hold -0.056 ns (174); ``clk_mem`` hold
                               -0.090 ns (13)
instances, routed              72,001, with 1,388 diodes beside the
                               partition pins and 154 from the rounds
============================== ====================================

Global placement to the clock tree took 22 minutes, global routing with
its two repairs 12, detailed routing 23 and the three antenna rounds 28
(11, 8.5 and 8.5 minutes).

The rounds cleared the antennas that t12 had left, but setup at the end is
0.225 ns worse than t12's (-1.059 against -0.834 ns) and ``clk_mem`` hold
is new. The worst path now runs from ``ray_data[160]_reg`` through an
``sg13g2_o21ai_1`` that drives 61 fF at a slew of 0.943 ns into a chain of
eleven wire buffers to partition pin ``engine_0/ray_data[98]``. Timing
repair ends before the detailed route, so nets that the rounds reroute or
load with a diode are not repaired again. On t12's routed database the ECO
stage followed by further rounds left setup at -0.304 ns with hold met
(run t12c, runs/t12a-t12b-top-antenna-and-eco.rst).

The top's whole sign-off run (``build/signoff/renderer``, 1,551 s on 8
cores) ended in SIGNOFF OPEN, every failing check standing in the pending
list:

::

   PASS signoff_renderer (1551 s) SIGNOFF OPEN renderer (not signed off): 26 passed;
        open: slack, clocks, electrical, levels, record; not applicable: frozen, rebuilt, faults

It passes DRC (the kit's main rules; the extra rules are left out at the
top, as below), LVS with the partition's own LVS result, antennas (no
faulty net), IR drop (0.082%), crossings, equivalence, the register
comparison with the RTL, the gate-level bench, coverage (99.63% of lines,
98.66% of branches) and mutants (26 of 30), and fails:

- slack: setup -1.0591 ns at the slow corner (115 of 19,745 endpoints,
  -29.06 ns in all), from ``ray_data[160]_reg`` to ``engine_0/ray_data[98]``;
  hold -0.134 ns at the slow corner on a pixel packer scan path
  (``u_packer.entry[482]_reg`` to ``u_packer.entry[1821]_reg/SCD``), and
  -0.095 ns (typical) and -0.090 ns (fast) at staging buffer inputs in
  ``clk_mem`` (``u_staging.write_pointer[4]_reg`` to ``A_ADDR[4]`` of
  staging buffer 1 at the fast corner).
- electrical: ``B_DOUT[17]`` of staging buffer 1 loaded with 80 fF against
  64 fF at the slow corner.
- clocks: clock slew at the typical corner 219.1 ps against 150 ps on 9 of
  9,259 pins (settings registers).
- levels: the partition's own run is OPEN.
- record: no row in runs/signoff.csv.

Extra DRC rules at the top
--------------------------

The top's sign-off configuration leaves out the kit's extra DRC rules from
1a5f171 on, as a release does for a block of over 10,000 cells: in the
whole run of t12 one of their decks had run on one core for over 85 minutes
without ending. They were run on their own instead, on a copy of
``signoff/renderer.toml`` without its ``[decks]`` table and named
``renderer``. ``make drc-extra-renderer``, added after these runs, writes
the same copy and runs the same check:

- on t12's GDS, ``signoff run signoff/renderer.toml --only drc --out
  build/signoff_t12_drc_extra -j 3`` at 0b85e90, before the table was
  added: PASS in 6,318 s, the longest deck (``extra0``) taking 98
  minutes. All nine decks found no marker.
- on t13's GDS, the same on the copy. A first start on 2 cores ran the
  extra rules as one deck on one core; it was stopped after 39 minutes
  and started again at 06:18 with ``-j 10``, which splits them into six
  decks. By 07:05 eight of its nine decks had ended, and one of them
  (``extra5``) had found one marker:

  ::

     Rule M5.d: 1 error(s)
     polygon: (1276.095,1278.8;1276.385,1279,...)   Min. Metal5 area (um2) = 0.144

  The marker is the Metal5 landing pad of a Via4 inside engine_0, 2.4 um
  below the partition's north edge, with an area of 0.058 um2. In the top's
  GDS as the flow wrote it (``build/renderer/final.gds``) and in the
  partition's own checked GDS, the pad lies on a Metal5 wire from x =
  1276.14 to 1285.46 um, and the merged shape has 1.882 um2. That wire is
  missing from the flattened ``checked.gds`` that the sign-off command
  checked at the top, while the Metal4 under the pad there runs on to the
  partition's edge as the top's route does. Which of the two files is
  wrong was not traced. The partition's own run, with the extra rules,
  passed. Deck ``extra0`` had not ended when this record was committed.

Own checks
----------

The script then ran the own checks on p14 and t13:

============================ ======= ==============================================
Check                        Result  Figures
============================ ======= ==============================================
flat timing, slow corner     FAIL    setup -2.410 ns (3,067 endpoints), hold -0.505
                                     ns (87); ``clk_mem`` hold -0.108 ns (6)
flat timing, fast corner     FAIL    hold -0.177 ns (480); ``clk_mem`` hold -0.090
                                     ns (13); setup met
scan shift, partition        PASS    4 of 4 chains
scan shift, top              PASS    24 of 24 chains
four-state simulation        PASS
requirements                 FAIL    11 pass; placed instances 45,446 (partition),
                                     71,997 (top's own) and 253,781 in all fail
                                     against 16,000, 15,000 and 79,000; IR drop
                                     summed 0.141% (VDD) and 0.168% (VSS)
============================ ======= ==============================================

``make signoff`` therefore ended with ``3 steps failed`` and exit 1, as it
must while these misses stand.

Flat timing against the levels' own runs
----------------------------------------

Flat timing's worst hold endpoints at both corners are not where the
levels' own runs find theirs. At the slow corner the worst two are
``u_packer.entry[1391]_reg/SCD`` (-0.505 ns) and
``u_shading.g_light[29].g_half.q[10]_reg/SCD`` (-0.473 ns), and at the fast
corner the latter (-0.177 ns). In t12 the same endpoints had read -0.414
and -0.465 ns. Both are heads of top scan chains, fed from ``scan_in[2]``
and ``scan_in[1]`` through an input buffer. Their paths, read in t12 with
``report_checks -format full_clock_expanded``:

::

   Startpoint: scan_in[1] (input port clocked by clk_core)
   Endpoint: u_shading.g_light[29].g_half.q[10]_reg
     3.637 ^ engine_3/fill_miss_data[10]_reg/CLK (sg13g2_sdfrbpq_1)
     3.637 v input external delay
     4.072 v u_shading.g_light[29].g_half.q[10]_reg/SCD
     4.745 ^ u_shading.g_light[29].g_half.q[10]_reg/CLK
    -0.465   slack (VIOLATED)

The functional constraints give each port a budget counted from the
clock's mean register arrival (``at_mean_arrival``), which picks a
reference register. In the flat design the mean is taken over the four
partitions' registers too, and the reference became
``engine_3/fill_miss_data[10]_reg`` at 3.637 ns. The top's own run takes the
mean over the top's registers alone: in t13 its reference for
``scan_in[1]`` is ``u_miss.g_entry[2].q[15]_reg`` and its mean ``clk_core``
arrival at the slow corner 4.607 ns. The light table register sits behind a
clock gate at 4.745 ns, and the top's run does not list the endpoint among
its hold misses. The two figures
therefore answer different questions: the top's sign-off holds the port to
the budget that the integration notes give, and the flat figure holds it
to a reference 0.3 to 0.4 ns earlier. Register-to-register hold across the
levels agrees with the partition's own run: the next worst flat endpoints
are the partitions' own ``-0.160`` ns (fast) and ``-0.147`` ns (slow) scan
paths. The flat check keeps failing on these ports; it was not changed.
