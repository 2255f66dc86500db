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
