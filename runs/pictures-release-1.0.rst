Layout pictures of release 1.0
==============================

The pictures below were drawn by one ``make pictures`` at dc49fc9 on the final
databases and slow-corner SPEF of runs p18 (partition) and t19 (top), the
``make signoff`` of release 1.0 at 20c0a29. For each level
``scripts/picture_data.tcl`` reads ``final.odb`` in OpenROAD and writes the
cells, macros, small nets, clock flylines and worst setup path to
``build/pictures/LEVEL.txt``, and ``scripts/layout_picture.py`` draws them
with KLayout's Python module. The whole target took 1 min 59 s on one core
(``taskset -c 12``, ``THREADS=1``). Six of the pictures had been drawn
before from an earlier dump, and the two drawings are byte-identical.

================================== ===== ================================= ==================================================
Picture                            Run   Drawn from                        Contents
================================== ===== ================================= ==================================================
``renderer_place_units.png``       t19   renderer ``final.odb``            whole die, cells by unit, partitions and staging
                                                                           buffers as outlines
``renderer_place_units_strip.png`` t19   renderer ``final.odb``            north strip at twice the scale, west half above
                                                                           the east half
``renderer_clock_tree.png``        t19   renderer ``final.odb``            clock flylines and clock cells of the north strip
                                                                           by depth, in the same two halves
``renderer_worst_path.png``        t19   renderer ``final.odb``,           worst setup path with its launch and capture
                                         ``final_slow.spef``               clock paths
``ray_engine_place_units.png``     p18   ray_engine ``final.odb``          cells by unit, the four banks as outlines
``ray_engine_clock_tree.png``      p18   ray_engine ``final.odb``          clock flylines and clock cells by depth
``ray_engine_worst_path.png``      p18   ray_engine ``final.odb``,         worst setup path with its launch and capture
                                         ``final_slow.spef``               clock paths
================================== ===== ================================= ==================================================

Units
-----

Synthesis flattens each level, so only register names keep the hierarchy
(``u_packer.head_select[44]_reg``), and the top-level unit is the name's
first part. Registers of the level's own module are drawn as its top
module. Every other cell (``_147631_``, repair and hold buffers) takes the
unit that most of its neighbours already hold, over nets of 2 to 32 pins,
in waves until no cell changes. Clock, supply and wider nets are left out,
and buffers and gates of the clock tree form a class of their own. Units of
fewer than 20 cells (the reset and activity synchronizers) are drawn
together as other units.

================================ ========= ================ ========= ================
Unit                             t19 cells t19 named        p18 cells p18 named
================================ ========= ================ ========= ================
``u_shading``                    20,161    2,764
``u_setup``                      15,807    3,413
top module                       10,863    1,813            9,581     1,067
``u_packer``                     10,376    4,453
``u_staging``                    2,984     1,402
``u_dispatch``                   2,330     872
``u_gather``                     2,245     693
``u_decoder``                    1,015     268
``u_miss``                       948       324
``u_fetch``                      624       180
``u_ray_marcher``                                           14,208    2,275
``u_threshold_detector``                                    9,450     1,050
``u_brick_cache``                                           6,155     1,968
``u_trilinear_interpolator``                                2,177     98
``u_gradient_unit``                                         1,734     290
``u_brick_tags``                                            182       46
other units                      10        6                2         2
clock tree                       4,069                      4,278
unassigned                       228                        0
================================ ========= ================ ========= ================

The 228 unassigned cells of the top are 196 ``wire`` buffers and 32 port
buffers whose small nets lead to no cell with a unit. Which unit a numbered
cell is given is an inference from its neighbours. It was not compared with
a netlist that keeps the hierarchy, and none was written.

Clock trees and worst paths
---------------------------

A net's depth is the number of buffers, inverters and clock gates between
it and its clock port. The partition's deepest net is at depth 28 and most
of its flylines are at depth 17. The top's deepest net is at depth 38, with
most flylines at depth 36. In the top's worst path the launch and capture
clocks pass 16 cells together near the port (five ``clk_core_tree_delay``
buffers, nine ``delaybuf`` cells, ``clkbuf_regs_0_clk_core`` and
``clkbuf_0_clk_core_regs``) before they part.
The partitions' own trees are not in the top's database, and each partition
is drawn there only as its clock pin.

The worst setup path of each level was timed in OpenROAD as the final stage
times the slow corner, and it is the path that the sign-off command reports
for its setup check:

=========== ========= =========================================== =============================================== ======================
Level       Slack     Startpoint                                  Endpoint                                        Capture clock earlier
=========== ========= =========================================== =============================================== ======================
ray_engine  -0.930 ns ``u_ray_marcher.e2_unclamped[14]_reg/Q``    ``u_ray_marcher.context_request[140]_reg/D``    0.675 ns
renderer    -1.173 ns ``u_packer.head_select[44]_reg/Q``          ``pix_data[21]_reg/D``                          0.939 ns
=========== ========= =========================================== =============================================== ======================

The last column comes from the sign-off command's setup report at the slow
corner, from the clock arrival at the capturing register against that at
the launching one:

::

   5.3262 ^ u_packer.head_select[44]_reg/CLK (sg13g2_sdfrbpq_1)
   12.9345 ^ pix_data[21]_reg/CLK (sg13g2_sdfrbpq_2)
   -1.1730   slack (VIOLATED)

At the top the two registers stand about 300 um apart, but the launch clock leaves
the root eastwards through the ``clkbuf_1_1`` chain as far as x = 4,520 um,
at the channel between ``engine_2`` and ``engine_3``, before it returns to
the register at x = 3,358 um. The capture clock runs west through the
``clkbuf_1_0`` chain to x = 1,905 um. In the partition the launch clock
passes the ``u_ray_marcher.u_step_gate`` clock gate and the capture clock
the gate of ``g_context[3]``.

Not checked
-----------

Each path is drawn through the pin locations as straight lines, not along
its routes. Where the capture clock path shares the launch path from the
port, it is drawn under it. KLayout's text generator writes capitals only,
so names in the pictures are in capitals. ``make signoff`` does not make
the pictures, which must be made by ``make pictures`` after a run.
