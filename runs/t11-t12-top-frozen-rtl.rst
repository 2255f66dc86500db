Runs t11 and t12: the top on the frozen RTL
===========================================

Both runs built the top from a clean build folder on the RTL frozen at
3018df3, with the fixed die of 6,028 x 1,890 um, the slow and fast corners
at maximum and minimum RC, and the placement stage that removes rebuffer
chains (68ada34).

Run t11
-------

Run t11 carried the views of partition run p12 and ran on 8 threads. Its
figures, setup at the slow corner:

============================== ====================================
Stage                          Figure
============================== ====================================
placement                      -0.079 ns (TNS -0.449), 63,562
                               instances, 34.6%
clock tree                     -0.060 ns (TNS -0.130), 69,519
                               instances, 39.3%
global route, before repair    -1.039 ns; hold -0.406 ns (slow),
                               -0.212 ns (fast)
global route, after repair     -0.176 ns (25 endpoints); hold
                               -0.155 ns (slow), -0.081 ns (fast)
detailed route                 no violation; 125 nets over the
                               antenna ratio
============================== ====================================

Its route stage then made one antenna round on the detailed routes (from
96c6d18). The repair placed diodes on the 125 nets and updated their global
routes, and the detailed router refused the updated guides as congested:

::

   [INFO GRT-0012] Found 125 antenna violations.
   [ERROR DRT-0352] Input route guides are congested.

The top's global routes keep some overflow, which the first detailed route
accepts because the global route was run with ``-allow_congestion``. The
stage ended there, and its detailed routes were lost, since the stage
wrote no database before the round. From 07b9634 the top makes no antenna
rounds, and the route stage saves its detailed routes before any round.
The run was not taken further: partition run p13 had ended by then with
better setup and no antenna fault, so the top was built again around it.

Run t12
-------

Run t12 carried the views and layout of partition run p13 and ran the whole
top flow of 07b9634, floorplan to GDS, on 11 threads in about an hour
(detailed routing 16 minutes). Its placement and clock tree scripts are
those of t11; the partition views and the route stage's antenna setting
differ.

============================== ====================================
Stage                          Figure
============================== ====================================
placement                      -0.101 ns (TNS -0.537), 63,597
                               instances, 34.6%
clock tree                     -0.061 ns (TNS -0.067), 69,572
                               instances, 39.3%
global route, before repair    -0.774 ns (251 endpoints); hold
                               -0.479 ns (slow), -0.195 ns (fast)
global route, after repair     -0.332 ns (15 endpoints), hold met;
                               3 overflowing edges
detailed route                 no violation; 138 nets over the
                               antenna ratio (flow check)
final, flow STA, slow          setup -0.834 ns (77, TNS -16.56),
                               hold -0.142 ns (44)
final, flow STA, fast          hold -0.062 ns (73); ``clk_mem``
                               hold -0.016 ns (1)
instances, routed              71,858, with 1,388 antenna diodes
                               beside the partition pins
============================== ====================================

The global route's overflow fell from the 280 edges of run t9 to 3, and
setup after extraction from -2.233 ns (t9, flow) to -0.834 ns. The worst
path still runs from the pixel packer's read side to ``pix_data``, now from
the one-hot ``u_packer.head_select[37]_reg`` of 3018df3 to
``pix_data[12]_reg``; the next ones end at the packer's skid and done
registers and at the partitions' ray inputs (``ray_data[160]_reg`` to
``engine_0``, -0.551 ns).

Sign-off of t12
---------------

``signoff run signoff/renderer.toml -j 14`` (whole, signoff 1.6d) on run
t12, with run p13's sign-off in build/signoff/ray_engine:

============ ======== ==========================================================
Group        Result   Figure or cause
============ ======== ==========================================================
slack        open     setup -0.83363 ns at the slow corner (77 of 19,745
                      endpoints, -16.56 ns in all), ``u_packer.head_select[37]``
                      to ``pix_data[12]``; hold -0.14242 ns (slow, 45
                      endpoints), -0.080917 ns (typical, 48), -0.062119 ns
                      (fast, 74), on pixel packer scan paths
electrical   open     ``B_DOUT[17]`` of staging buffer 1 at 72.61 fF against
                      64 fF (2 pins at the slow corner)
clocks       open     clock slew 260.26 ps against 150 ps at the typical
                      corner on 9 of 9,259 pins (``settings`` registers)
antenna      open     138 nets, ratio up to 241.37 against 200; no antenna
                      repair at the top
rtl          pass     after the pending entry of run t9 was removed
                      (``--only rtl,gatesim``, own output folder)
gatesim      pass     22 of 22 bench runs on the final netlist, as above
lvs          pass     with the partition as a black box passed by its own
                      run; as above, with ``--only lvs``
mutants      pass     26 of 30, control draw 16 of 20
ir           pass     VSS 0.962 mV (0.08%), VDD 0.791 mV (0.07%)
============ ======== ==========================================================

The other groups that had ended passed: lock, design, size, bench,
placement, structure, grid, parasitics, crossings, corners, equiv, macros,
coverage, exceptions, constrained, sdc, power and routing. The rtl,
gatesim and lvs groups failed in the whole run only because the pending
list still held entries of run t9 under which nothing failed any more.

Own checks
----------

=============================== ======== ================================================
Check                           Result   Figure
=============================== ======== ================================================
flat timing, slow               fail     setup -2.402 ns (3,017 endpoints), worst at the
                                         partitions' bank 0 ``A_ADDR[3]``; hold -0.465 ns
                                         (75), worst at a light table scan input;
                                         ``clk_mem`` hold -0.014 ns (1)
flat timing, fast               fail     hold -0.178 ns (387); ``clk_mem`` hold -0.016 ns
                                         at a staging buffer data input; setup met
scan shift, top                 pass     24 of 24 chains, 32 partition scan ports
scan shift, partition (p13)     pass     4 of 4 chains (1,456, 1,455, 1,455, 1,455)
four-state simulation           pass     5 pixels, 2 miss reports, 513 fill words
placed instances                fail     45,448 per engine, 71,854 of the top's own,
                                         253,646 in all
withdrawn SRAM                  pass     in neither level's synthesized or final
                                         netlist, nor in either GDS
starting utilization            pass     51.6% (partition)
channels and die aspect         pass     40 um channels, 3.19:1
IR drop summed over the levels  pass     VDD 0.142%, VSS 0.166%, with the top's figures
                                         from ``--only ir`` in its own output folder
=============================== ======== ================================================

Flat timing (scripts/flat_timing.tcl in sta, both final netlists and each
level's SPEF, one corner a session) found 1,990 drivers without parasitics,
all of which drive nothing. Its worst slow-corner hold endpoint,
``u_shading.g_light[29].g_half.q[10]_reg/SCD`` at -0.465 ns, lies in the
top and reads -0.142 ns or better in the top's own sign-off. The cause of
that difference was not traced in this run.

The drc group had not ended when this record was committed (02:01). Eight
of its nine rule decks had finished; the ninth (``extra0``) had run
single-threaded for 85 minutes. The top's DRC verdict on run t12 is
therefore not known, and the whole run has no final line.
