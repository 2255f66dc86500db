Implementation
==============

The renderer is built in two levels. The partition ``ray_engine`` is
hardened once and placed four times along the south edge of the die, as
``engine_0`` to ``engine_3`` from west to east. The top level ``renderer``
fills a north strip above the partitions with its own logic and the two
staging buffers. Commands enter on the west edge, bricks and both clocks in
the middle of the north edge between the staging buffers, and pixels leave
on the south edge in the channel between ``engine_1`` and ``engine_2``.
Every partition port lies on the partition's north edge, so rays, fill data
and hit records pass between the strip and a partition through that edge
alone. Fill and ray dispatch have one register stage above each partition,
and hit records return the same way, so the outer engines see the same
number of cycles as the inner ones.

Positions, pins, the power grid and the clock trees below are read from the
databases of runs p16 and t16 (``make signoff`` at 031fd85). The top of
that run stopped in its detailed route, so its figures are those of its
placement, clock tree and global route. The floorplan, pin and power grid
scripts of both levels are unchanged since. Release 1.0 was built by runs
p18 and t19 at 20c0a29, with the top's own clock tree settings (Clocks),
and their routed figures are given in their run record. A figure from any
other run names that run, and every run is listed in the Runs document.

Top level
---------

Outline
~~~~~~~

The die is 6,028 x 1,890 um (11.393 mm2) and was fixed at RTL freeze (RTL
freeze in the Specification). Its width is set by the partitions. Four
partitions of 1,472 um with a channel of 40 um between each pair and a
margin of 10 um at each end give 2 x 10 + 4 x 1,472 + 3 x 40 = 6,028 um.
The partition pitch of 1,512 um is exactly 20 pitches of the TopMetal1
supply straps (75.6 um), so every partition falls on the top's strap grid
(Power grid). Its height is the partition's 1,281.42 um and the north
strip's 608.58 um.

Partitions and staging buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan stage places the partitions and the staging buffers at fixed
locations (run t16):

=========================== ======================= ======================= ===========
Instance                    x (um)                  y (um)                  Orientation
=========================== ======================= ======================= ===========
``engine_0``                10.00 to 1,482.00       0 to 1,281.42           R0
``engine_1``                1,522.00 to 2,994.00    0 to 1,281.42           R0
``engine_2``                3,034.00 to 4,506.00    0 to 1,281.42           R0
``engine_3``                4,546.00 to 6,018.00    0 to 1,281.42           R0
west staging buffer         1,522.08 to 2,207.57    1,670.23 to 1,890.00    R0
(``u_staging.g_ram[0]``)
east staging buffer         3,034.08 to 3,719.57    1,670.23 to 1,890.00    R0
(``u_staging.g_ram[1]``)
=========================== ======================= ======================= ===========

The staging buffers (RM_IHPSG13_2P_512x32, 685.49 x 219.77 um) touch the
north edge and stand above the bank columns of ``engine_1`` and
``engine_2``, so no partition's port column lies under a macro. Their
signal pins are on their south edge (y = 1,670.36 um). Every macro and
partition has a halo of 10 um in which no row is kept.

North strip
~~~~~~~~~~~

The strip carries every bus between the partitions along its length, so
its height is set by the demand on its horizontal layers (Metal3 and
Metal5) rather than by its cells. The floorplan stage derives it from the
top's cell area, with every flop counted as its scan version and every tied
pin as a tie cell:

   strip height = 10 um + (cell area / 0.30 + 2 x (685.49 um + 20 um) x (219.77 um + 10 um)) / 6,028 um

The second term is the area that the two staging buffers and their halos
take from the strip's rows, 324,200 um2. The starting utilization of 30%
comes from the top's routing runs. At 52% (run t6, strip of 382 um) global
routing needed 89% of the strip's horizontal capacity and did not converge.
At 40% (run t7, 473 um) 15 passes left 14,894 overflowing edges, most of
them in the band below the east staging buffer and half of them on strip
nets that the router had sent across ``engine_2``. With the 985,100 um2 of
cells of run t8, 30% gave a die of 6,028 x 1,890 um, the height rounded up
to whole rows of 3.78 um. That outline routed in run t9 and is the one
fixed at RTL freeze.

The stage still prints the outline that the formula gives and then uses
the fixed one. With the 1,005,147 um2 of run t16 the formula asks for a
die height of 1,901.34 um, and the fixed strip starts at 30.7% (1,005,089
um2 of cells over 3,274,896 um2 of rows after global placement, against
30.1% in run t13).

The strip's rows start at y = 1,292.76 um, the first row above the
partitions' halo. In run t16 they are arranged as follows:

========================== ======================= ======= ====================================
Band                       y (um)                  Rows    x (um)
========================== ======================= ======= ====================================
below the buffers' halos   1,292.76 to 1,659.42    97      0 to 6,027.84
beside the buffers         1,659.42 to 1,890.00    61      0 to 1,512.00, 2,217.60 to 3,024.00
                                                           and 3,729.60 to 6,027.84
========================== ======================= ======= ====================================

The rows that fall in the channels between the partitions below the strip
are removed, since what is left of them beside the halos is 20 um wide,
less than the strap pitch, and rails there would meet only one of the two
supplies. The channels carry wires only. Each holds one VDD strap of the
top's grid, and the channel between ``engine_1`` and ``engine_2`` also
holds the pixel pins.

Timing-driven global placement is off at the top, because its trial
buffering of every long strip net ran for over 15 minutes without
finishing (run t2). Routability-driven placement is on. The placer is therefore
free to spread each unit along the strip, and in run t16 the units' registers
lie as follows:

==================== ========== =========================== ==================
Unit                 Registers  x, median and middle 80%     y, median (um)
                                (um)
==================== ========== =========================== ==================
command decoder      145        547 (490 to 2,534)          1,414
shading              1,880      1,200 (693 to 2,499)        1,554
fill staging         506        2,327 (1,734 to 3,691)      1,648
hit gather           350        2,969 (1,371 to 5,929)      1,308
pixel packer         2,324      3,517 (2,792 to 4,096)      1,569
ray dispatch         440        3,731 (2,540 to 4,608)      1,372
ray setup            1,717      4,449 (2,912 to 4,975)      1,652
==================== ========== =========================== ==================

Pins
~~~~

The top's 241 signal pins are placed in groups on three edges. The east
edge has none. Each port's position is listed under Pins in the
Integration notes.

====== ====================================== ======== ====== ============================ ============
Edge   Ports                                  Layer    Pins   Span (run t16)               Spacing
====== ====================================== ======== ====== ============================ ============
north  fill, miss reports, clocks, resets     Metal4   91     x 2,221.92 to 3,019.68 um    about 8.8 um
south  pixels                                 Metal4   34     x 2,996.64 to 3,031.68 um    about 1.06 um
west   commands, scan                         Metal3   116    y 1,294.02 to 1,877.40 um    about 5.0 um
====== ====================================== ======== ====== ============================ ============

The north pins lie between the halos of the two staging buffers, and the
middle of the die (x = 3,014 um) falls in the channel between ``engine_1``
and ``engine_2``, so the clock entry and the pixel bus share one line. The pixel pins take the channel less 2 um at each side, 36 um for
34 pins, and each is rounded to a Metal4 track (0.48 um), so neighbours
stand 0.96 or 1.44 um apart. The command and scan pins lie on the west
edge above ``engine_0``.

Boundary registers
~~~~~~~~~~~~~~~~~~

The last register before every partition input and the first register
after every partition output are placed by the floorplan stage in the
strip's rows just above the partition's pin, and fixed there. Each is found
from the pin's net, as the driver of an input or a load of an output. The
handshake registers (``u_gather.stage_valid``, ``u_miss.stage_valid`` and
``engine_reset_q``), which reach their pins through one gate, are found by
name. The outputs ``ray_ready``, ``hit_valid`` and ``fill_miss_valid`` feed
those same registers. The stage stops if any other pin is reached through
logic. That makes 333 registers for each partition:

==================================================== =========
Pins                                                 Registers
==================================================== =========
``ray_data``, ``ray_valid``                          163
``fill_data``, ``fill_valid``, ``fill_header``,      67
``fill_abort``
``fill_accept``, ``fill_credit``                     2
``hit_data``                                         81
``fill_miss_data``                                   17
``hit_ready``, ``fill_miss_ready``, ``rst_core_n``   3
==================================================== =========

Each register takes the free place nearest its pin within 60 um of the
partition's edge, nearest row first, and keeps room for the widest drive
strength of its master, because placement repair resizes fixed cells in
place. At 17.28 um for an sg13g2_sdfrbpq_2 the 333 registers need 5,754 um
of row above the 665 um of pins, so at least nine rows (34 um). In run t16
they lie at most 27.9 um along from their pins and in rows up to 41.6 um
above the partition's edge.

The read data of each staging buffer leave it on one register for each
``B_DOUT`` pin, and those 32 registers are fixed in the rows below the
buffer's halo in the same way, so that each pin drives a short wire
(Staging buffer hold). In run t16 they lie at most 0.2 um along from their
pins and 4.6 um below the halo. The send valid register of brick fetch for each engine feeds only
that engine's fill stage, and global placement had drawn it to the engine
and left the long wire behind the fetch logic (-1.111 ns at placement in
run t14p). The four are fixed below the gap between the staging buffers,
15.9 um below the buffers' halo in run t16.

The scan stage recreates every flop that it swaps for its scan twin, and
the new flop has no location. The floorplan stage therefore swaps the flops
that it places itself, with the scan enable connected, so that the scan
stage passes over them.

Partition
---------

Outline and banks
~~~~~~~~~~~~~~~~~

The partition is 1,472 x 1,281.42 um and was fixed at RTL freeze. Its core
runs from (5.28, 7.56) to (1,466.88, 1,273.86) um and holds 335 rows. The
floorplan stage sizes an outline from the synthesized cell area, with scan
flops and tie cells counted as they will stand after global placement:

   core area = cell area / 0.52 + (784.48 + 10 + 0.48) um x (4 x 191.34 + 4 x 10 + 4 x 3.78) um

The second term is the area that the banks and their halos take from the
rows, with one more row lost at each halo edge. The sizing takes the core's
aspect as 1,300:1,080, the die width is rounded to whole strap pitches less one
channel (20 x 75.6 - 40 = 1,472 um), and the height then gives 52%
starting utilization. With the 621,403 um2 of cells of the frozen RTL (run
p14) that gives exactly 1,472 x 1,281.42 um, the outline fixed at RTL
freeze. With the 635,856 um2 of run p16 the stage asks for 1,547.60 x 1,236.06 um and uses
the fixed outline, which starts at 53.1% (635,827 um2 over 1,198,422 um2
of rows, against 51.8% in run p14). Starting utilization is the
standard-cell area after global placement, before timing repair and the
clock tree, over the rows outside the macros and their halos.

The four banks (RM_IHPSG13_1P_512x64, 784.48 x 191.34 um) stand at the west
edge of the core, one above the other, in two facing pairs (run p16):

======= =========== ======================= ===================== ===========================
Bank    Orientation x (um)                  y (um)                Pins face
======= =========== ======================= ===================== ===========================
bank 0  R0          5.70 to 790.18          1,081.08 to 1,272.42  south, channel A
bank 1  MX          5.70 to 790.18          638.82 to 830.16      north, channel A
bank 2  R0          5.70 to 790.18          442.26 to 633.60      south, channel B
bank 3  MX          5.70 to 790.18          7.56 to 198.90        north, channel B
======= =========== ======================= ===================== ===========================

The macro's signal pins lie on Metal2 along one long edge, so the mirrored
pairs bring the pins of two banks onto one channel. Bank ``x[0] + 2 y[0]``
holds one parity of voxel columns, so channel A carries both x parities of
one y parity and channel B those of the other. Each x lerp therefore takes
both of its inputs from one channel, and the y lerps join the two
channels' results.

Banks 1 and 2 stand back to back. The banks' wells reach their edges, so
the two must stand at least 1.8 um apart (NW.b1, PWell width between NWells
of different nets), which the rows' grid makes 5.22 um.

Channels and logic column
~~~~~~~~~~~~~~~~~~~~~~~~~

The two channels share what the banks leave of the core height,
(1,266.30 - 4 x 191.34) / 2 = 250.47 um each before the banks snap to rows.
As built (run p16):

============ ==================== =========== ==================== ======
Channel      Between banks (um)   Height      Rows (um)            Rows
============ ==================== =========== ==================== ======
A            830.16 to 1,081.08   250.92 um   842.94 to 1,069.74   60
B            198.90 to 442.26     243.36 um   211.68 to 430.92     58
============ ==================== =========== ==================== ======

The channel rows run the full core width. Each channel holds the write
data and read capture registers of its two banks (table below) and the S2
z-pair select, of which main has a copy in each channel (RTL revisions). Over the
banks only Metal5 is free, and it runs east-west, so each channel reaches
the logic column along its length.

The logic column lies east of the banks' halo. Its rows run from x =
800.64 to 1,466.88 um (666.24 um) over the full height, 217 rows beside the
banks as well as the channels' rows. Global placement puts the units'
registers as follows (run p16). Only the channels have rows west of x =
800 um.

========================= ========== ==================== =========================
Registers                 Count      x, median (um)       y, median and middle
                                                          80% (um)
========================= ========== ==================== =========================
brick cache words         768        415                  in the channels
brick cache capture       257        330                  in the channels
straddle hold             32         347                  in the channels
ray ports (``ray_data``)  162        1,099                1,236 (1,187 to 1,266)
hit ports (``hit_data``)  81         1,381                1,240 (1,142 to 1,266)
gradient unit             290        1,351                1,104 (987 to 1,202)
ray marcher               2,275      1,020                911 (140 to 1,115)
threshold detector        1,050      1,123                552 (382 to 820)
trilinear interpolator    98         583                  291 (64 to 359)
========================= ========== ==================== =========================

Pins
~~~~

The partition has 353 ports, all on the north edge above the logic column
on Metal4, in groups from west to east (run p27). Within a group the pins
stand 1.92 um apart (four Metal4 tracks), at times 1.44 um where rounding
to the track falls short, and a gap of four tracks separates the groups.

========================= ======= ==========================
Group                     Pins    x (um)
========================= ======= ==========================
fill and miss reports     94      800.64 to 974.40
rays                      164     978.24 to 1,282.56
``clk_core``,             2       1,286.40, 1,288.32
``rst_core_n``
hits                      83      1,292.16 to 1,445.28
scan                      10      1,449.12 to 1,465.92
========================= ======= ==========================

Of the 341 signal ports besides the clock, reset and scan ports, 67 (fill
data, valid, header and abort) could be shared by all four partitions. At
the top each partition's ports have registers of their own (Boundary
registers).

Routing layers
--------------

============== ======================= =============================== ================================
Level          Signal and clock        Pins                            Other layers
============== ======================= =============================== ================================
``ray_engine`` Metal2 to Metal5        Metal4, north edge              TopMetal1 supply straps only
``renderer``   Metal2 to TopMetal1     Metal4 north and south,         TopMetal2 left to chip power
                                       Metal3 west
============== ======================= =============================== ================================

Metal1, Metal3 and Metal5 run east-west, Metal2, Metal4 and TopMetal1
north-south. The kit's own tracks miss the cell pins, so the floorplan
stage lays Metal1 to Metal5 on the cell grid, 0.48 um apart along x and
0.42 um along y from the origin, TopMetal1 on 2.28 um from 1.46 um and
TopMetal2 on 4.0 um from 2.0 um. The partition's abstract leaves TopMetal1
unobstructed, so the top's straps can run over the partitions and join
theirs (Power grid).

Global routing takes a share of each layer's capacity off, most from the
lower layers, which carry most of the pin access:

============== ======== ======== ======== ======== ==========
Level          Metal2   Metal3   Metal4   Metal5   TopMetal1
============== ======== ======== ======== ======== ==========
``ray_engine`` 0.65     0.5      0.15     0.15     not used
``renderer``   0.5      0.3      0.1      0.1      0.1
============== ======== ======== ======== ======== ==========

Power grid
----------

Each level has one supply pair (``VDD``, ``VSS``). The SRAMs' supply pins
``VDD!``, ``VDDARRAY!`` and ``VSS!`` are upright Metal4 shapes and are
connected to ``VDD`` and ``VSS``. The grid of both levels is built from
the same three kinds of shape (runs p16 and t16):

============== ================= ======== ============== ==========================================
Level          Layer             Width    Pitch          Shapes
============== ================= ======== ============== ==========================================
``ray_engine`` Metal1 rails      0.44 um  every row      on the cell rows
``ray_engine`` Metal5 straps     2.0 um   37.8 um        5 ``VDD`` and 5 ``VSS`` across each bank,
                                                         x = 9.96 to 785.92 um
``ray_engine`` TopMetal1 straps  2.2 um   75.6 um        20 ``VSS`` from x = 13.6 um and 19 ``VDD``
                                                         from x = 51.4 um, full height
``renderer``   Metal1 rails      0.44 um  every row      on the strip's rows
``renderer``   Metal5 straps     2.0 um   37.8 um        6 ``VDD`` and 6 ``VSS`` across each
                                                         staging buffer
``renderer``   TopMetal1 straps  2.2 um   75.6 um        80 ``VSS`` from x = 23.6 um and 79 ``VDD``
                                                         from x = 61.4 um, full height
============== ================= ======== ============== ==========================================

The pitch is that of one net, and ``VDD`` and ``VSS`` straps alternate
37.8 um apart on TopMetal1 and 18.9 um apart on Metal5. The rails join the
TopMetal1 straps through via stacks at every crossing. The Metal5 straps
cross the SRAMs' Metal4 supply pins and join both those pins and the
TopMetal1 straps above them.

The partition's TopMetal1 straps are its supply pins. They run from its
south to its north edge, and its abstract carries them as pins with no
TopMetal1 obstruction. The top's grid is built with the same width, pitch
and offset counted from ``engine_0``'s origin (x = 10 um), so its straps
fall on the partitions' own. The power grid stage draws a TopMetal1 strap
over each partition supply pin for the full height of the die, and its own
straps in the strip run from y = 1,284.70 um to the north edge, so every
strap over a partition runs the full height of the die.
Of the 79 ``VDD`` straps, 76 lie over the partitions and three in the
channels (x = 1,497.8, 3,009.8 and 4,521.8 um), which reach the south
edge on the top's grid alone. TopMetal2 belongs to chip power and is not
drawn.

The static IR-drop limit is shared as 2% inside a partition and 1% in the
top (Power in the Integration notes). Sign-off measured 0.115% in the
partition (run p16) and 0.082% in the top (run t13).

Clocks
------

``clk_core`` (8.547 ns) drives every register of the partitions and all of
the top's logic except the fill input side. ``clk_mem`` (10.0 ns) drives the
fill input registers, the write ports of both staging buffers, the write
pointer and word counter, the output side of the miss report FIFO and scan
chain 7. The two are asynchronous, and every crossing is bounded by a
maximum delay of one launching period in the constraints. Both ports enter
in the middle of the north edge (x = 2,993.28 and 3,001.92 um). In the
scan_shift mode both carry the 40 ns shift clock through the same trees.

The clock gates are sg13g2_slgcp_1 behind the ``clock_gate`` wrapper, 51 in
a partition (run p16) and 179 at the top (run t16). The capture and
straddle-hold registers of each bank have gates of their own. With one gate
for all four banks, whose registers lie in both channels 830 um apart, a
clock tree trial before run p8 clocked the 32 straddle-hold registers about
4.8 ns after the edge at global route, against about 2.4 ns for the rest of
the tree.

The top's tree starts from the tree builder: buffers sg13g2_buf_2,
sg13g2_buf_4 and sg13g2_buf_8, an sg13g2_buf_16 root, leaf clusters of at
most 8 sinks within 60 um, a buffer every 150 um and no non-default rule.
While the trees are built, every macro and partition with its halo is
blocked, with touching blockages merged. Otherwise the tree builder, which
keeps its buffers off the macros but not off their halos, puts the centre
of each partition-wide tree in the seam between banks 1 and 2, and
legalization moved those buffers up to 215 um into the channels (run p9).
The partition's tree is built by the clock tree stage itself (Partition
tree).

The steps of the clock tree stage are level settings, with the partition's
values as defaults:

======================== ================================= =================================
Step                     ``ray_engine``                    ``renderer``
======================== ================================= =================================
tree                     built by the stage, gates copied  built by the stage below each
                         to the leaves (``all``)           tap of the clock trunk (``all``)
tree regions             between the banks                 the strip as one (``strip``)
tree buffer groups       within the fanout limit           also within 400 um of wire
gate balance             none                              none (2 rounds in release 1.1)
slew limit on the        120 ps at the typical corner, on  150 ps at the typical corner, on
placement estimate       every clock load                  register and macro clock pins
early branches           bank clock pins, 1.0 ns           partition clock pins, the
                                                           partition's insertion delay
clock trunk              none                              eight taps (Top trunk)
clock wires buffered at  600 um                            400 um
======================== ================================= =================================

Partition tree
~~~~~~~~~~~~~~

The partition's tree is built by the clock tree stage itself rather than by
the tree builder, as a tree of equal depth. Every register is reached from
the clock pin through the same cells: a trunk from the port to a root
sg13g2_buf_16 near the middle of the partition, four levels of tree
buffers and one leaf driver. Each leaf driver serves a cluster of at most
8 registers. A cluster of ungated registers is driven by an sg13g2_buf_8,
and a cluster of registers behind a clock gate by a copy of that gate, so
that the gate is the leaf driver and adds no level of its own.

The gates are copied down to the leaves because their registers do not lie
together. Each of the eight ray marcher contexts gates 160 registers spread
over 1.4 x 1.1 mm, the start gate of the threshold detector 169 registers
over 0.8 x 0.3 mm, and a bank's capture gate 64 registers along 0.5 mm of
its channel (run p18's placement). A gate at the centre of its registers
needs a tree of its own below it, as wide as its registers and as deep as
their number, and the main tree must then make up the difference from gate
to gate. Release 1.0 did that by moving gates and adding delay cells, and
its registers still arrived between 1.67 and 3.38 ns at the slow corner
through 10 to 28 cells (run p18). A copy of the gate at every cluster
puts each register in the one tree. The copies share the gate's enable and
scan enable nets, which timing repair buffers like any other net, and
sign-off proves a gate copy equal to its gate, since clock gates are
proved as enables. The first cluster of each gate keeps the synthesized
gate instance, and every other cluster gets a copy named after it.

Over the banks only Metal5 is free, and it runs east-west, so a clock wire
between points on either side of a bank is routed around the bank's east
end (p14 extracted such leaf wires at several times their estimate). The
tree therefore never groups points of different regions. The regions are
channel A, channel B and the open area east of the banks, and every buffer
stands at the centre of its group, inside its group's region. A region
that has one point left before the others is carried down by single
buffers, so that every register keeps the same depth. The last buffer of
each channel stands at the channel's east end (x = 801.18 um), and the
root midway between the regions' last buffers, so that no wire of the
upper levels is longer than the 600 um at which ``repair_clock_nets``
buffers it. That repair buffers along a straight line, which crossed bank
2 on the way to channel B, and the entry buffer that led the wire around
the bank made channel B's registers 0.5 ns late (run p19a).

=========== ===================== ================================ =================
Level       Cell                  Loads                            Wire
=========== ===================== ================================ =================
root        sg13g2_buf_16 midway  the last buffer of each region   Metal2 to Metal5
            between the regions
4           sg13g2_buf_16, at the the region's buffers of level 3  Metal2 to Metal5
            east end of a channel
2 and 3     sg13g2_buf_16         at most 8 buffers of the level   Metal2 to Metal5
                                  below, in one region
1           sg13g2_buf_8          at most 8 leaf drivers in one    Metal2 to Metal5
                                  region
leaf        sg13g2_slgcp_1 (gate  at most 8 register clock pins,   Metal2 to Metal5
            copy) or              load within 22 fF (gate copy) or
            sg13g2_buf_8          within 60 um (sg13g2_buf_8)
=========== ===================== ================================ =================

A leaf cluster is halved along its longer side until it holds at most 8
registers and fits its limit. A gate copy is an sg13g2_slgcp_1, the only
gate that the library has, whose output slew at the typical corner is
about 100 ps at 22 fF. Its cluster's load is estimated as the clock pins
at 3 fF each plus a star wire from the cluster's centre at the kit's clock
wire figure (0.145 fF/um). At 25 fF five leaf nets came out between 121
and 124 ps (run p19a). No level has a non-default rule,
because with the wider spacing the global router once detoured a gated net
through the crowded bank channels (GRT-0273 on
``u_brick_cache.hold_clk``), which clocked its registers 3 ns late. Each
level is routed on Metal2 to Metal5 as the router chooses.

The banks keep their early branch (Bank hold), with a buffer at the east
end of each channel between the branch's root and the two banks' leaves.
Without it, ``repair_clock_nets`` buffered the branch across bank 1 and
banks 2 and 3 were reached 0.54 ns after banks 0 and 1 (run p19c). When
the bank pins come out later than the 1.0 ns advance allows, delay cells
at the clock port delay the whole tree. Those cells lie on the path that
every register shares, so they add to the insertion delay but not to the
skew.

The tree is held to these budgets at the end of the clock tree stage, on
estimated parasitics:

=============================== ================== ===========================================
Figure                          Budget             Reason
=============================== ================== ===========================================
cells from clock pin to         6 for every        equal depth, so that launch and capture
register                        register, and      share all but their last levels
                                the shared delay
                                cells at the port
mean register arrival, slow     at most 2.0 ns     the bank branch's own delay plus the 1.0 ns
                                                   advance sets the least, and the tree's six
                                                   levels need about 1.2 ns
register arrival spread (latest at most 0.35 ns    sign-off holds the port registers within
less earliest), slow                               0.5 ns of the mean, and routing has moved
                                                   single arrivals by up to 0.2 ns (p16)
register arrival spread, fast   at most 0.2 ns     the fast corner's delays are about half
                                                   the slow corner's
bank clock advance, slow        1.0 ns within      the bank input hold (Bank hold)
                                0.1 ns
clock slew, typical corner      at most 120 ps     sign-off's 150 ps, since routed clock slew
                                at every           came out at up to 1.16 times the estimate
                                register and       on nets that cross no bank (p14)
                                gate copy
clock net fanout                at most 8          the library's fanout limit
=============================== ================== ===========================================

Under the 5% derates every ns of clock path that launch and capture do not
share costs about 0.1 ns. Registers whose clocks part at the root share
only the root, so a path between them loses about 0.12 ns to the 1.2 ns of
the levels below it, on top of their skew.

The stage stops with an error if a clock net drives more than 8 loads,
reaches a load across a bank, or has an estimated slew above 120 ps at a
register or gate copy. ``cts_clock_check.rpt`` gives the mean, earliest,
latest and spread of the register arrival at the slow and fast corners and
the number of cells from the port to each sink, and ``cts_gated_trees.rpt``
gives the mean arrival of each gate's registers against the mean of every
register, with the number of copies of each gate.

The tree of run p19e, built on the placement of release 1.0 (run p18),
holds every budget but the insertion delay:

================================================ =====================================
Figure (run p19e, clock tree stage)              Value
================================================ =====================================
registers                                        5,967
leaf drivers                                     355 sg13g2_buf_8 (1,428 ungated
                                                 registers), 2,369 sg13g2_slgcp_1 (51
                                                 gates and 2,318 copies)
tree buffers, levels 1 to 4                      422 sg13g2_buf_8, 56, 7 and 3
                                                 sg13g2_buf_16
shared cells ahead of the root                   4 delay cells, 1 trunk buffer
cells from the port to a register                11 for every register
worst estimated slew, typical corner             113 ps, at a gate copy's registers
register arrival, slow corner, estimated         1.951 to 2.249 ns (0.298 ns), mean 2.119 ns
register arrival, fast corner, estimated         0.900 to 1.052 ns (0.151 ns), mean 0.973 ns
gated registers' means against the mean, slow    -0.072 to 0.050 ns
bank clock advance, slow corner                  0.927 to 1.045 ns
================================================ =====================================

The mean arrival is 0.119 ns over its budget. The branch reaches banks 2
and 3 in 1.252 ns at the slow corner, where the plan had taken it at about
0.8 ns, and the trim then delays the whole tree by four delay cells, so
that the registers' mean lies 0.927 ns after those banks.

Routed and timed with extracted parasitics, p19e's registers arrive
between 1.963 and 2.449 ns at the slow corner (0.486 ns, mean 2.229 ns)
and between 0.833 and 1.099 ns at the fast corner (0.266 ns), which is
over the spread budget. The levels are equal in number but not in load.
The open region's top buffer drives four buffers of level 3 over 404 fF
and each channel's top buffer drives one, so the open region's registers
come out late against the channels'. Sign-off's clock check passes on
that database, with the port registers within 0.230 ns of the mean at the
slow corner and a clock slew of at most 125 ps at the typical corner.
Its slack check misses hold at the inputs of bank 2 by up to 0.136 ns,
because the routed branch reaches bank 2 at 1.571 ns against 1.252 ns
estimated, which leaves it only 0.66 ns ahead of the registers. The
branch's second buffer from ``repair_clock_nets``, an sg13g2_buf_8, drives
255 fF once routed.

Top tree
~~~~~~~~

``clk_core`` reaches the four partition clock pins from the north edge.
Each partition's pin sits in its port column (x = 1,293.52, 2,805.52,
4,317.52 and 5,829.52 um, y = 1,280.92 um), so its branch runs 0.2 mm
(``engine_1``), 1.3 mm (``engine_2``), 1.7 mm (``engine_0``) or 2.8 mm
(``engine_3``) along the strip and 0.6 mm down it.

Inside a partition the tree adds an insertion delay from the clock pin to
the registers, which the partition's Liberty views give as the rising
``max_clock_tree_path`` of ``clk_core``. The top's tree reaches each
partition pin earlier than the top's registers by that delay, so that the
top's dispatch stages and the partitions' port registers see one clock.
The clock tree stage takes the four pins off the tree and gives them a
branch of their own, in the same way as the banks in the partition (Bank
hold): a root sg13g2_buf_16 at the clock port and an sg13g2_buf_8 leaf
38 um above each partition pin (y = 1,319.22 um in run t16).

The ``max_clock_tree_path`` is the partition's latest register, not its
mean. Routed in run t19, the partitions' registers arrive 0.733 ns (slow)
and 0.188 ns (fast) before the top's own, so the mean over the whole die
lies 0.533 ns (slow) ahead of the top's, and flat timing misses hold on the
command inputs against it (run f1). The abstract writes the partition's
mean register arrival beside each view (Clocks in the Integration notes),
and the advance is to be taken from that figure.

============================ ============== ==============
Partition pins' advance      Slow           Fast
============================ ============== ==============
wanted, p16's views          3.646 ns       1.647 ns
built in run t16, mean       2.869 ns       1.202 ns
built in run t16, range      2.367 to       0.927 to
                             3.372 ns       1.478 ns
============================ ============== ==============

The figures are estimates at the end of the clock tree stage. Run t16
built its tree with the partition's settings, which the top no longer
uses (below), so only its branches and pins describe main. Since the
pins came out later than their advance allows, the stage delayed the rest
of the tree by seven delay cells at the port, and the advance still fell
short. It fell short in run t13 as well (3.199 ns against 3.548 ns) and in
every run of t18 (2.24 to 3.22 ns). In run t19 the branch to ``engine_3``
took 1.754 ns at the slow corner, so the top's registers had to be reached
at 5.15 ns, and the tree builder's tree reached them 1.148 ns too soon. The
port delay that was to make this up was sized from the step of its first
cell, which drove the whole tree (0.311 ns), while each of the four cells
put ahead of it drove one cell input (0.10 ns). The five cells gave
0.74 ns of the 1.148 ns, and ``engine_3`` ended 0.38 ns short (3.008 ns).
Behind them the tree builder's latency balancing puts 9 sg13g2_buf_16
(``delaybuf``) ahead of the tree of the registers that no gate clocks, to
match the deepest gated tree, and its tree cuts each long segment of its
H-tree along the strip every 150 um, which makes the chains of fanout 1
(a 1,260 um segment in 9 buffers).

The top keeps the tree builder's own gated trees and runs no slew rounds.
Until run t20 it moved and delayed no gate either. Its clock slew limit is sign-off's 150 ps on the
estimate, held at the registers' and macros' clock pins only. The reasons
come from the top's own runs. Rebuilt as in the partition, its gated trees
spread the registers from 4.44 to 6.35 ns (run t16). The estimate of its
long main tree nets was up to 2.5 times their routed slew in run t13, and
held to 120 ps it made the slew rounds put up to four buffers in series on
long gated-tree wires, which delayed those registers by up to 0.43 ns
(runs t18c to t18e). With these settings the registers of run t18f arrive
between 4.41 and 5.17 ns, the worst estimated register slew is 141 ps, and
setup after repair is -0.765 ns against t16's -1.851 ns. The routed clock
of these settings has not been measured. The last routed top, run t13,
reached its port registers at a mean of 4.607 ns at the slow corner
(Clocks in the Integration notes).

The staging buffers' clock pins have no early branch. In run t16 the read
clocks (``B_CLK``, ``clk_core``) hang on the tree builder's tree behind its
macro delay buffers, and the write clocks (``A_CLK``, ``clk_mem``) sit at
the same depth of the ``clk_mem`` tree as its registers. On t16's
estimates the write clocks arrive 0.031 ns (slow) and 0.017 ns (fast)
before the mean of the ``clk_mem`` registers. The read clocks arrive
0.347 ns before (west buffer) and 0.265 ns after (east buffer) the mean of
the ``clk_core`` registers at the slow corner. The write ports' hold is left
to delay cells (Staging buffer hold).

``clk_mem`` has a tree of its own, not balanced to ``clk_core``. In run t16
it has 59 nets and 169 sinks, 167 registers and the two ``A_CLK`` pins,
between x = 1,522 and 3,392 um and y = 1,618 and 1,882 um, and its
registers arrive between 1.035 and 1.120 ns at the slow corner (mean
1.059 ns, estimated).

Top trunk
~~~~~~~~~

``clk_core`` at the top is distributed by a trunk along the strip. A root
sg13g2_buf_16 stands beside the port, two rows inside the north edge, and
the trunk drops from it to the middle of the die at y = 1,480 um, which is
mid-height of the band of rows below the staging buffers' halos (1,292.76
to 1,659.42 um). From there it halves three times along x, so that eight
taps of equal wire length and equal buffer count each serve one eighth of
the die's width (753.48 um). Every load of the clock port except the
partition pins hangs on the tap of its own eighth: registers, clock gates
and the staging buffers' read clocks. The tree builder then builds one
tree below each tap, with the settings of both levels, and the gated trees
below the gates of that tap.

Every trunk wire is cut into equal steps of at most 400 um with an
sg13g2_buf_16 at the end of each step. The steps of one level have the
same length on every branch, so the trunk itself adds no skew between
taps:

======== ============================== ============ ======= ===============
Level    Wire                           Length       Steps   Planned layers
======== ============================== ============ ======= ===============
root     beside the port                none         1       none
drop     root to x = 3,013.92 um        423 um       2       Metal4, Metal5
first    to x = 1,506.96, 4,520.88 um   1,506.96 um  4       Metal5
second   to the four quarters           753.48 um    2       Metal5
taps     to the eight taps              376.74 um    1       Metal5
======== ============================== ============ ======= ===============

The taps stand at x = 376.74 + 753.48 k um (k = 0 to 7). A tap buffer
drives the root of its tap's tree, and every trunk buffer drives two
branches at most, well within the fanout limit of 8. The trunk's
horizontal wires are planned on Metal5, which at 0.68 ohm/um has less than
half the resistance of Metal3. The flow assigns no layer to them, and the
global router puts long horizontal runs on Metal3 or Metal5, so the routed
layers are checked after the route stage. After the trees are built,
every clock wire at the top (trunk, tap trees and partition branches) is
buffered at 400 um at most (``clock_wire_length``), because a longer leaf
wire can be detoured by the router (Clock slew at the top, below).

Below the taps the stage plants the partition's tree (Partition tree)
rather than leaving the gated trees to the tree builder, whose trees under
single gates came out up to 1.3 ns late and spread the registers over
1.153 ns after two rounds of gate balance (run t21). The leaves are planted
once for all of the trunk's loads, the ungated registers in clusters on an
sg13g2_buf_8 and each gate's registers on copies of the gate. Each leaf
hangs on the tap nearest to it along x, and each tap's tree is planted up
to a root that the tap buffer drives. Every tap's tree has as many levels
as the deepest one (seven in run t22b), and a tap that needs fewer gets
single buffers above its own top level. The strip is one region of the
planted tree (``clock_tree_regions strip``), and a point over a staging
buffer is moved to the buffer's nearest side. Each tree buffer's group is
held to 400 um of wire (``planned_group_wire``), the length at which every
clock wire of the top is buffered. No gate balance runs at the top. The
taps still differ in their mean, so the stage then measures the mean
register arrival below each tap at the slow corner and delays every tap
that is more than 0.05 ns early by sg13g2_buf_2 cells ahead of its buffer,
in up to three rounds, because the first cell steps further than those
put ahead of it.

Release 1.1 (run t23) was built with the tree builder's trees below the
taps and the gate balance, and its registers spread over 1.492 ns at the
slow corner once routed. The planted tree of run t22b spread them over
0.345 ns at the clock tree stage and 0.320 ns once routed, against the
budget of 0.3 ns. It comes about 0.08 ns from the gate copies, which are
slower than the sg13g2_buf_8 leaves, and about 0.08 ns from the taps,
which one delay cell cannot balance more finely. It has not yet been
through a whole run.

Partition branches
''''''''''''''''''

The four partition pins keep their own branch from the port, with a root
sg13g2_buf_16 at the port and an sg13g2_buf_8 leaf above each pin. Each
pin must be reached earlier than the top's registers by the partition's
insertion delay, which is read from the rising ``max_clock_tree_path`` of
the partition's views at the slow and fast corners (3.391 and 1.477 ns with
the views of run p18). The partition's tree is being made shorter, so the
trunk is planned for any such delay, and the delay is never a setting.

The register arrival at the top is set by the slowest branch. If the
longest branch (``engine_3``, 2.8 mm along the strip and 0.6 mm down it)
takes B ns and the partition's insertion delay is D ns, the top's
registers must be reached at D + B ns at least. When the trunk and tap
trees reach the registers earlier than that, sg13g2_buf_2 cells are put
ahead of the trunk's root, where every register shares them, so they add
latency but no skew between the top's registers. The nearer pins then get
cells ahead of their leaves until each is within 0.1 ns of its advance.
The port cells are measured again after they are added, and added again up
to three times, because the step of the first cell need not hold for the
others.

The advance is trimmed at the slow corner only. At the fast corner the
branches and the registers' trees shrink in about the same proportion as
the partition's own tree, so the fast advance follows. It is reported but
not trimmed.

Budgets
'''''''

The figures below are the targets for the clock tree stage on estimated
parasitics, at the slow corner unless stated otherwise:

============================== ================ =========================================
Figure                         Budget           Reason
============================== ================ =========================================
trunk, root to each tap        about 1.4 ns     10 sg13g2_buf_16 stages of about 0.12 ns
                                                and 3,060 um of wire
tap trees to the registers     about 1.5 ns     the tree builder's tap trees with the
                                                gated trees below them
register arrival               D + B, at least  about 3 ns with a partition of
                               3 ns             D = 1.5 ns
spread of the top's registers  0.3 ns           taps balanced to 0.05 ns, the rest from
                                                the tree builder's tap trees
partition pins' advance        D to D + 0.1 ns  the early clock tolerance, never short
port registers against the     within 0.15 ns   half of sign-off's 300 ps, to leave room
mean                                            for routing
clock slew, typical corner     150 ps           sign-off's limit, held on the estimate at
                                                every register and macro clock pin
============================== ================ =========================================

The pixel packer's output registers and the dispatch stages above each
partition time their ports against the mean arrival of all registers, so
neither may be clocked late against it. The packer lies in the taps beside
the pixel pins and each dispatch stage in the tap above its partition, and
no tap carries a delay of its own beyond the balancing.

In run t20d, at the clock tree stage on t19's placement, the taps were
balanced to 3.575 to 3.650 ns before the port delay, the partition pins
came out 3.433 to 3.554 ns early at the slow corner and 1.454 to 1.558 ns
at the fast corner, and the worst register clock slew was 108 ps. The
registers arrived from 4.926 to 7.576 ns (mean 5.367 ns) at the slow
corner, far beyond the 0.3 ns budget, because one gate
(``u_gather.u_out_gate``) found no earlier net and stayed 1.755 ns late.
The packer's output registers came within +0.006 to +0.137 ns of the mean
and the dispatch registers within -0.419 to +0.401 ns, so the dispatch
stages are not yet within their budget.

Clock slew at the top
'''''''''''''''''''''

In run t19 the worst register over the limit, ``u_setup.issue_y[5]``
(292.7 ps), hangs with three other ``u_setup.issue`` registers on a net of
``u_setup.issue_clk`` whose buffer the clock net repair left 430 um east
of them, under the east staging buffer's halo. The router took that net
down to y = 1,288 um and back up in the gap beside the buffer. Routed, it
runs 1.28 mm on Metal2 to Metal4 and loads its sg13g2_buf_16 with 257 fF. With every clock wire buffered at 400 um, no
single leaf wire of that length is left to detour.

Bank hold
---------

The bank inputs need a long hold. OpenSTA gives these figures from the
SRAMs' Liberty views at a clock slew of 0.1 ns and a data slew of
0.05 ns, the larger of rise and fall:

========= ========== ============== ============== ============================
Corner    ``A_ADDR`` ``A_DIN``,     ``A_DIN``,     ``A_MEN``, ``A_WEN``,
                     bank           staging buffer ``A_REN``
========= ========== ============== ============== ============================
slow      0.89 ns    1.04 ns        1.03 ns        0.42 to 0.46 ns
typical   0.56 ns    0.62 ns        0.61 ns        0.29 to 0.31 ns
fast      0.38 ns    0.39 ns        0.38 ns        0.22 to 0.23 ns
========= ========== ============== ============== ============================

They grow with the clock slew, to 1.05 ns on ``A_ADDR`` at the slow corner
and 0.52 ns at the fast corner for a clock slew of 0.27 ns. The address
setup is negative (-0.64 ns at the slow corner). Of the pins of a bank, 76
are timed (``A_ADDR`` 9, ``A_DIN`` 64, ``A_MEN``, ``A_WEN``, ``A_REN``),
which makes 304 in each partition. The tied pins carry no timing.

The banks are clocked early instead of being held by delay cells, which
would take one or two sg13g2_dlygate4sd3_1 at each of the 304 inputs.
Early clocking costs few cells and gives the read path the same time. The
S0 path from the bank-cycle grant to the address pins loses it, but since
the address setup is negative it keeps nearly the time of a path ending at
a flip-flop (Bank stage budgets).

The clock tree stage takes the banks' clock pins off the tree before it is
built and gives them a branch of their own from the clock port, with a
root sg13g2_buf_16 beside the port and a leaf sg13g2_buf_8 beside each
bank's ``A_CLK``, with a buffer at the east end of each channel between the
root and that channel's two leaves (Partition tree). Its long wires are
buffered at most every 600 um.
sg13g2_buf_2 delay cells ahead of each leaf then trim every bank to 1.0 ns
ahead of the mean arrival at the partition's registers at the slow corner,
within 0.1 ns. A pin that comes out later than its advance allows delays
the rest of the tree at the port instead. The offset shrinks with the tree
delays at the fast corner, so hold at the bank inputs is checked at both
corners. In run p16 the root stands at (1,275.36, 1,270.08) um beside the
clock port, and the leaves at mid-length of each bank in the channel
beside its pins:

======= ====================== ====== ========== ========== ========== ==========
Bank    Leaf buffer (um)       Delay  Slow,      Slow,      Fast,      Fast,
                               cells  estimated  routed     estimated  routed
======= ====================== ====== ========== ========== ========== ==========
bank 0  (392.16, 1,065.96)     7      1.022 ns   1.224 ns   0.451 ns   0.563 ns
bank 1  (391.20, 842.94)       6      1.089 ns   1.279 ns   0.474 ns   0.588 ns
bank 2  (392.16, 423.36)       0      0.999 ns   1.240 ns   0.384 ns   0.543 ns
bank 3  (392.16, 211.68)       0      0.984 ns   1.236 ns   0.371 ns   0.539 ns
======= ====================== ====== ========== ========== ========== ==========

The advance is that of each bank's ``A_CLK`` against the registers' mean
arrival. The estimated figures are those of the clock tree stage's early
clock report, and one more delay cell at the port delays the rest of the
tree. The routed figures come from p16's final database with its extracted
parasitics. Routing made the registers' mean about 0.19 ns later at the
slow corner while the branch kept its delay, so the routed advance is
larger than the one that the stage trimmed to.

=========================== =============== ============== ==============
Bank inputs (run p16)       Clock tree      Routed, slow   Routed, fast
                            stage, slow
=========================== =============== ============== ==============
worst hold slack            0.237 ns        0.690 ns       0.231 ns
worst setup slack           -0.266 ns       -0.562 ns      4.555 ns
=========================== =============== ============== ==============

The fast corner's worst hold slack at the clock tree stage was 0.086 ns.
The routed worst hold is on ``A_ADDR[0]`` of bank 3 from
``u_brick_cache.write_count[6]_reg``, and the routed worst setup on
``A_ADDR[7]`` of bank 0 from ``u_threshold_detector.state[3]_reg``.

Before the tree exists, the flow constraints give the bank clock pins the
same advance as an ideal clock latency, read from the clock tree stage's
own setting, so that global placement and the placement stage's repair
time S0 against the time that it will have. The latency is removed when
the constraints are read on a built tree, since a pin latency would replace
the propagated arrival. The fast corner's advance is not known before the
tree, so the slow corner's is used at both corners up to then. Without the
advance, placement stopped at zero slack at the bank pins with S0 paths of
up to 8.76 ns from the clock edge, -0.986 ns once the advance was applied
(run p15s). Run p16 was placed before the constraints carried the
advance.

Bank pin limits
---------------

The bank inputs allow at most 0.595 ns of slew and the read data pins
(``A_DOUT``) drive at most 64 fF. In run p14 the routed slew at bank inputs
came out up to 1.62 times its placement estimate (``A_MEN`` of bank 0), and
the routed load of the read data pins up to 1.25 times (``A_DOUT[53]``).
The constraints cannot set a limit on a macro pin, so the placement stage
puts an sg13g2_buf_4 just outside the halo of every bank input whose
estimated slew is over 0.36 ns and every read data pin whose load is over
45 fF, after the first electrical repair, after each setup repair and on
the legal placement. In run p15b that gave 167 buffers, and the worst
estimates after legalization were 0.358 ns and 44.7 fF.

Run p16 was placed without these buffers. Its sign-off found ``A_WEN`` of
banks 0 and 1 at 0.932 ns of slew at the slow corner and five ``A_DOUT``
pins over 64 fF, the worst ``A_DOUT[58]`` of bank 0 at 74.69 fF.

Staging buffer hold
-------------------

The write port of each staging buffer is clocked by ``clk_mem`` and takes
its inputs from ``clk_mem`` registers: ``A_ADDR`` (9), ``A_DIN`` (32),
``A_MEN`` and ``A_WEN``, which makes 43 timed pins per buffer and 86 in
all. The other write port pins are tied. Their hold figures are those of
the banks (Bank hold), but the staging buffers are held by delay cells
rather than an early clock. The early clock settings are shared with the
partition, whose stages would all run again for a change to them, while
the delay cells come from the top's own hold repair.

In run t13 the repair put one sg13g2_dlygate4sd3_1 (0.26 ns at the fast
corner) on each write input, and after routing the inputs still missed
hold by up to 0.108 ns (slow), 0.095 ns (typical) and 0.090 ns (fast). The
tree builder had given the macros a branch of their own, which reached
``A_CLK`` 0.14 ns after the write registers at the fast corner, and the
repair kept only 0.05 ns of margin. ``A_CLK`` of buffer 1 had a routed slew
of 0.27 ns, at which the fast corner's ``A_ADDR`` hold is 0.52 ns. The flow
constraints therefore give the two ``A_CLK`` pins 0.3 ns of hold
uncertainty, 0.25 ns more than sign-off. That is about one more delay cell
per input, some 86 cells and 1,400 um2 at 16.3 um2 each. No routed run has
measured it yet.

The read data pins (``B_DOUT``) may drive at most 64 fF. Each drives one
capture register, and in run t13 global placement put those registers
well away from the buffer (``capture_data[31]`` 273 um below its pin), so
that ``B_DOUT[17]`` of buffer 1 carried 80 fF once routed. The floorplan
stage now fixes each capture register in the rows below its pin (Boundary
registers under Top level), which took the largest estimated ``B_DOUT``
load from 62.9 fF to 6.4 fF (run t14p).

Bank stage budgets
------------------

The S0 and S1 stages of the sample pipeline end and begin at the banks
(Sample pipeline in the Specification). The table below gives the worst
path of each at placement, made by ``scripts/bank_stage_budget.tcl`` from
run p16's placement database with estimated parasitics and ideal clocks.
The bank clock pins are advanced by the setting's 1.0 ns at the slow
corner and by the 0.420 ns that p16's clock tree stage built at the fast
corner. Launch
is the clock-to-output delay of the start point, which for S1 includes the
advance and the SRAM access. Wire is the delay of the wires and of the
buffers that repair placed.

===== ====== ===== ======== ======= ======= ============= ========
Stage Corner Check Launch   Logic   Wire    Setup or hold Slack
===== ====== ===== ======== ======= ======= ============= ========
S0    slow   setup 0.405    3.978   4.618   -0.600        -1.112
S0    slow   hold  0.292    0.194   0.000   0.963         0.473
S0    fast   setup 0.173    1.781   1.451   -0.191        4.656
S0    fast   hold  0.124    0.075   0.000   0.377         0.192
S1    slow   setup 5.858    0.000   0.280   0.356         1.796
S1    slow   hold  5.005    0.000   0.000   -0.246        5.201
S1    fast   setup 2.090    0.000   0.108   0.137         5.954
S1    fast   hold  1.784    0.000   0.000   -0.098        1.833
===== ====== ===== ======== ======= ======= ============= ========

All figures are in ns. S1 has the period less the setup uncertainty,
8.547 - 0.257 = 8.290 ns, and 1.796 ns of it is left after the advanced
access, the capture wire and the setup. The worst S0 setup path runs from
``u_threshold_detector.state[3]_reg`` through the grant to ``A_ADDR[6]``
of bank 0, and the S0 hold paths end at ``A_DIN``. Run p16 was placed
before the flow constraints timed the bank pins with their advance, so its
placement repair did not work on S0 and the path reads -1.112 ns here. Run
p15b, placed with the advance, read 0.041 ns on the same stage (Sample
pipeline in the Specification). After routing, p16's worst bank address
path read -0.562 ns (Bank hold).

The bisection loop of S2 cannot be pipelined further, because each midpoint
depends on the previous compare.

Scan chains
-----------

The scan stage swaps every flop for its scan twin before the power grid is
built, and the chains are stitched by location after global placement.
The flops of each clock are laid out in a serpentine over bands of 10
rows and cut into chains of equal length, so each chain covers one compact
area. A chain that would end on a synchronizer's first stage has that flop
moved up one place, so that the shift out of it is not timed as a crossing.

=============== ======== ============ ============================== ==============================
Level           Chains   Clock        Lengths, run p16 or t16        Lengths, run p14 or t13
=============== ======== ============ ============================== ==============================
``ray_engine``  0 to 3   clk_core     1,490, 1,490, 1,490, 1,489     1,456, 1,455, 1,455, 1,455
``renderer``    0 to 6   clk_core     1,330 (0 to 4), 1,329 (5, 6)   1,299 (0 to 5), 1,298 (6)
``renderer``    7        clk_mem      167                            167
=============== ======== ============ ============================== ==============================

At the top the partitions' chains are chains 8 to 23 (Scan in the
Integration notes). The flow constraints leave ``scan_en`` and
``scan_mode`` free, so the shift paths are repaired together with the
functional ones, and hold the heads of the top's ``clk_core`` chains
against a scan input 1.2 ns earlier than the sign-off budget. Flat timing
takes the clock's mean arrival over the partitions' registers as well,
which at the slow corner was 0.97 ns ahead of the top's own mean in run
t13, and the heads must hold under either reference.

Timing corners
--------------

The flow times three corners: slow (1.08 V, 125 C) with maximum RC, fast
(1.32 V, -40 C) with minimum RC, and typical (1.20 V, 25 C). The kit's wire
figures and its extraction rules are nominal, and the maximum and minimum RC
corners take their capacitance times 1.12 and 0.88, as sign-off does
(``rc_capacitance_factor`` in the flow settings). Placement, clock tree and
routing estimates and each corner's extracted SPEF carry that factor. The
SRAMs' fast views are characterized at -55 C. Up to run p10 every stage
timed the slow corner with nominal capacitance, and that partition's final
slow setup read -1.320 ns in the flow against -1.964 ns at sign-off.

With the maximum RC, setup repair in the placement stage strung a chain of
over 60 rebuffer cells on the threshold detector's state register, and the
placed partition read -6.695 ns after legalization (run p12). The placement
stage now removes such chains after its setup repair and repairs again. A
trial of that on p12's global placement read -0.969 ns after legalization,
and run p13 is the partition's first run with it.

Repair puts its buffers along straight routes, some of them over the banks,
and legalization moves them into the channels. In run p15a that took the
worst path from -0.022 ns before legalization to -0.477 ns after it. The
partition's placement stage therefore repairs once more on the legal
placement and legalizes what that adds, which left run p15b at -0.079 ns
(``place_repair_legalized`` in the flow settings). The top does not yet
take this step.

Antennas
--------

The antenna checker (``check_antennas``) sees only a level's own wires.
A boundary net also holds metal that it does not see: the gates and wires
inside a macro and, once the level is placed in the level above, that
level's wires on the pin. So each level protects the gates of its boundary
nets where they stand, with an ``sg13g2_antennanp`` that the metal next to
the gate joins (``boundary_pins`` in ``flow/antenna.tcl``). The boundary
pins are:

- each input pin of a macro: a partition at the top, and the SRAMs at both
  levels;
- each gate input that a level input port drives, at both levels;
- each gate input that a macro output drives.

A pin counts as protected where a diode or a driver of the net stands
within 30 um of it (30 um beyond the halo for a macro pin), since a
driver's diffusion serves as a diode once the metal joins it. The route
stage gives each unprotected boundary pin a diode before the first global
route and legalizes the diodes. Each pin gets one diode, which names the
pin (property ``antenna_pin``): where legalization puts it beyond the
reach, the stages count the pin apart and put no second diode for it.

The partition also repairs antennas on its global routes with three rounds
of ``repair_antennas``. The top does not, because in its congested strip
one such round had not ended after 28 minutes (run t9b).

After detailed routing, the route stage and each ECO pass run up to three
rounds on the routed design (``antenna_rounds`` in ``flow/antenna.tcl``).
Each round reads the faulty gate pins from the antenna checker's report
and the boundary pins that have no diode (such as those of the cells that
the repairs added). It puts a diode beside each, legalizes only the new
diodes, takes out the wires of their nets and routes those nets again,
first globally with the overflow that the first global route left and
then in detail. ``repair_antennas`` is not used there, because its own
incremental global route marked the top's route guides as congested and
the detailed router refused them (DRT-0352, run t11).

The GDS of each level is checked with the macros' gates and wires included
(``make antenna-gds-LEVEL``, scripts/antenna_gds.py). The kit's antenna
deck counts any diffusion on a net as its diode, wherever the net's metal
joins it, and then holds the net to its with-diode limit, which a
standard-cell net never reaches. The check runs a copy of that deck,
edited at run time, in which a diode or driver protects a gate only from
the metal layer at which the net joins it, and a layer's area counts
while none is joined. Every marker fails the check, except a cumulative
metal ratio of at most 220, which is listed as standing.

========= ============ ============== ============== =========================
Run       Stage        Diodes         Beyond reach   GDS check
========= ============ ============== ============== =========================
p28       route        595 + 33       205            (partition, with SRAMs)
p28       ECO, final   17 more        201            no marker
========= ============ ============== ============== =========================

In run p28, legalization put most of the diodes beyond the reach at the
hold cells of the input ports along the partition's north edge, where the
rows are full.

Engineering change
------------------

RTL revisions
~~~~~~~~~~~~~

These changes were made to the RTL after the freeze at 3018df3. The first
three went through the whole run at 031fd85, in which the partition was
routed and signed off (run p16) and the top stopped in its detailed route
(run t16). The S2 select copy came after that run, and its RTL (20c0a29)
is that of releases 1.0 to 1.3. The last three mend faults found against
release 1.3 and went through the whole run of runs p27 and t28, whose
top was signed off after its ECO stage was run again (run t30).

=============================== ===================================================== ======================================
Change                          Reason                                                Checked so far
=============================== ===================================================== ======================================
partition S0 grant (a625651,    setup -2.417 ns at the bank pins in run p14           both benches unchanged; placement p15s
dc4691b)                                                                              WNS -0.417 ns, TNS -4.2 ns (p14: -0.969,
                                                                                      -90.8); with the bank advance p15b
                                                                                      -0.079 ns at placement, -0.354 ns at
                                                                                      the clock tree stage, which stopped at
                                                                                      its clock check; routed in p16, worst
                                                                                      bank address path -0.562 ns
brick tags header wait          a waiting header had no priority over new pins        header_wait case fails on 3018df3 (6,264
(285f35b)                                                                             cycles) and passes (17.6 cycles); both
                                                                                      Murphi models; p16's sign-off bench
                                                                                      figures pass
ray dispatch packet register    setup -1.059 ns in run t13 through the packet decode  top bench unchanged; the top's floorplan
and miss report clock gate      after the stage register                              places the boundary registers beside
(2237e80)                                                                             their pins; t16 placement -0.178 ns
                                                                                      (t13: -0.101 ns), not routed
S2 select register for each     S2 path at -2.286 ns in the final timing of run p16,  both benches unchanged; placement p15d
channel (ef0bfe0)               its select wired to both channels                     -0.294 ns, clock tree -0.401 ns; S2
                                                                                      at -0.747 ns in a global route of
                                                                                      p15d's placement against -3.807 ns
                                                                                      for p15b's
refinement slot allocation      a hit whose six gradient samples straddled added 62   straddle_hits fails on 20c0a29 (62)
(3a25689)                       cycles when two bisections started 3 cycles apart     and passes (59); workload 48 added
                                                                                      cycles, 3.568 samples per cycle
miss report reset (1044d7b)     reports presented and transferred up to three         miss_reset fails on 20c0a29 and passes
                                ``clk_mem`` edges after ``rst_core_n`` fell
8-bit frame number on headers   a late report's packet was held as two frames ahead   late_report fails on 20c0a29 (hang and
and miss reports (8badad9)      or applied to a later frame                           stale pixel) and passes
=============================== ===================================================== ======================================

ECO stage
~~~~~~~~~

The ECO stage (``flow/eco.tcl``, ``make eco-LEVEL``) stands between the
route and final stages at both levels. It repairs the routed database
against its own extraction, routes again only what it changed, and repeats
while no corner loses. The final stage reads the stage's database
(``eco.odb``), which is the best of the routed database and its passes.

Each database is extracted in a session of its own for each corner with
the kit's rules, scaled to the corner's RC, and timed there with that
corner alone under the flow constraints, which carry sign-off's hold
uncertainty of 0.05 ns. A pass runs in a session of its own from the best
database so far, reads the three SPEF files and makes its edits in this
order:

1. At the top, the clock tree is balanced on the extraction
   (``flow/clock_balance.tcl``, Clock balance below), in a session of its
   own that writes the balanced database and a list of its edits. The
   rest of the pass runs in a second session on that database, so that
   the constraints are read on the balanced tree (Clock balance below).
2. Chains of three or more repair buffers in series, each driving only the
   next, are taken out, and each joined net, and each net that the balance
   edited, is estimated again from placement.
3. Clock pins over 150 ps of slew at the typical corner get a buffer at the
   centre of each group of such pins on a net.
4. ``repair_design``, setup repair and hold repair are run, the last two
   with a margin of 0.05 ns at every corner. Setup repair can itself
   build such a chain ahead of a side load of the net that it mends, so
   that the side path becomes the slower one: in run p28 the second pass
   put four sg13g2_buf_1 within 15 um of each other ahead of a single-load
   buffer on a side branch of ``_67683_/Y``, estimated at -0.035 ns and
   extracted at -0.129 ns, the partition's worst setup slack at sign-off.
   The chains left after setup repair are therefore removed with
   ``remove_buffers``, and setup is repaired again by sizing and pin swaps
   alone (``-skip_buffering``). Endpoints that still miss hold get a
   delay cell where at least 1.0 ns of setup slack remains.

Cells that kept their master are locked while the new and resized cells are
legalized. A resized cell that the floorplan fixed (FIRM: the top's
boundary registers beside the partitions' pins) is freed for the
legalization and fixed again after it, since the legalizer moves no FIRM
cell. In run t22b a boundary register resized to sg13g2_sdfrbpq_2 had grown
0.48 um over its locked neighbour, and the legalizer's own check (DPL-0033)
stopped the pass; a pass whose session stops on an error is now refused
with that error's line, and the stage keeps the best database so far. Every net whose pins changed, or whose instances moved or
changed master, loses its wires and guides and is routed again, first
globally and then in detail. Up to three antenna rounds follow, as in the
route stage. The edited nets are timed on placement estimates during
repair, which fall short on long nets that detour around the banks, so
repair works to slew and capacitance limits 30% below the constraints.

A pass is then extracted like the routed database and compared with the
best so far, figure by figure at every corner:

========================================= ================ ===============================
Figure                                    Corners          A loss
========================================= ================ ===============================
setup WNS and TNS, hold WNS               slow, typ, fast  more than 5 ps lower, to below
                                                           1.0 ns, or from met to failing
pins over a slew, load or fanout limit    slow, typ, fast  any rise
clock pins over 150 ps of slew            typ              any rise
========================================= ================ ===============================

Slacks are compared as timed, positive where a corner meets, so a loss at a
corner that still meets is seen once it leaves less than 1.0 ns. Above
that guard a loss is left to the pass table, because run p18e3's only pass
was refused for 7 ps lost at the fast corner with 1.8 ns to spare. A pass
is kept when it loses nothing and improves a count that fails or a slack
that lies under its guard by more than 5 ps. The stage
stops at the first pass that is not kept, at a pass that changes no net,
when every figure is met, or after three passes. The figures of every
database and the verdict on each pass are written to
``reports/eco_passes.rpt``.

A pass whose session ends without a database is tried once more, from the
electrical pass (below) of the best database where that has misses to mend
and is kept; otherwise the stage stops there. In run p30 the third pass,
started from the second pass's database, stopped with signal 11 inside
setup repair, in the global router's code (``getPinGridPositions`` under a
buffering move); with buffering left out, it stopped in the router's
database callback under a resize. Started from the second pass's
electrical pass, the same pass ran. The second pass's session had routed
its edits with no antenna round, while every database that a pass started
from without a crash had been written after one; why that matters to the
router's code was not traced. In run p31 the stage tried the third pass
again in this way; it extracted at -0.051 ns against the electrical
pass's -0.002 ns and was refused (runs/p29-p31-partition-eco-chains.rst).

A pass whose only losses are new slew, load or clock pin misses gets an
electrical pass on its own extraction before it is judged again, and so
does the kept database when slew or load misses remain. An electrical pass
runs ``repair_design`` alone, puts an sg13g2_buf_4 beside each macro input
pin that the extraction still finds over its limit, and an sg13g2_buf_8
beside the driver of every other net over a limit, since ``repair_design``
sees only the placement estimate of the nets that it edits. On p18e3's
pass the pin buffer took bank 0's ``A_ADDR[1]`` from 0.61 ns of slew
against 0.60 ns to within its limit, and the pass came to -0.143 ns of
setup with hold met and no slew miss at the typical and fast corners. On
run p20's kept pass the driver buffers cleared every slew miss but left
setup at -0.613 ns on a gate copy's enable, which the rule refuses (runs
p18e4 and p20).

Clock balance
^^^^^^^^^^^^^

The clock tree stage balances its tree on estimated wires, and routed, the
subtrees came apart. In run t24 the top's eight trunk taps were reached
within 0.104 ns of each other on the estimate but from 1.952 to 2.376 ns
extracted, at the slow corner: the western half of the trunk was routed
straight on Metal5, the eastern half in steps on Metal2 to Metal4. The
registers fell into two groups 0.4 ns apart, and spread over 0.720 ns,
against 0.264 ns at most below any one tap. In run p22 the partition's
open region came out 0.19 ns after its two bank channels, and its
registers spread over 0.454 ns. These figures come from probes of the
final databases of t24 and p22 with their slow-corner SPEF.

Each non-electrical pass of the top therefore first balances its balance
nodes (``eco_clock_balance_nodes``, the trunk's eight taps) on the
extraction of the database that it starts from:

- The target is the latest midpoint of a node's register arrivals that the
  delay cells ahead of that node (those of the clock tree stage and of
  earlier passes) can't bring down. It is raised where an early clock pin
  (a partition's clock pin) that can't be made earlier would otherwise
  miss its advance, but not past a register mean of
  ``eco_clock_mean_limit`` from the port, 3.76 ns within the top's 3.8 ns
  budget.
- Each round, a node more than half of 0.12 ns early gets an sg13g2_buf_2
  ahead of its input, and a late node loses its nearest delay cell where
  that brings it nearer to the target. An error smaller than that, or one
  that a removal would overshoot, is taken up by the size of the nearest
  delay cell along sg13g2_buf_1, _2, _4 and _8. The partitions' clock pins
  are then brought to their advance against the mean planned before the
  edits in the same way, ahead of their leaf buffers. The arrivals are
  timed again after each round, up to six rounds; the edited nets are
  timed on their estimates until the pass is extracted.
- The balance runs in a session of its own, and the pass's repairs run in
  a second session on the balanced database. The port budgets of the
  constraints count from the register nearest the clock's mean arrival,
  which the constraints pick when they are read. Read before the balance,
  that register stays the one nearest the mean of the unbalanced tree,
  and the registers move against each other with the balance. In run
  t28's first pass, balanced in the repair session itself, it was
  ``u_packer.entry[1696]_reg``, 0.109 ns after the unbalanced tree's mean
  at the fast corner; on the balanced tree it lay 0.049 ns after the
  register that the constraints then pick (probes of t28's routed database
  and of that pass, with the three corners' SPEF). The repairs timed the
  command inputs against that later reference, and inserted no delay
  cell on them. On the extraction, which reads the constraints afresh,
  ``u_decoder.pin_data``'s registers missed hold by up to 0.015 ns at the
  fast corner, and the stage refused the pass. With the balance in a session of its own, the
  same balance's pass (run t29) inserted 55 hold buffers against t28's 40
  and was kept with hold met at every corner.
- The report ``reports/eco_passN_clock_balance.rpt`` lists each node's
  arrivals before and after, every round and each early pin.

On a copy of release 1.2's top (run t26, on p22's views) the first pass
inserted 23 delay cells and resized 3, the second removed 2 and resized
10, and the stage kept the second pass at +0.015 ns of setup with hold met
at every corner. The clock budget check then passed at both corners: slow
register spread 0.293 ns against t24's 0.720 ns, mean 3.683 ns, partition
pins advanced by 1.744 to 1.818 ns; fast spread 0.130 ns. In its last
rounds the second pass resized one cell back and forth, one edit a round,
until its six rounds ran out. Release 1.3's top (run t27, on p25's views,
which are p22's) repeated t26's ECO stage line for line, with the same
final DEF, and passed the clock budget check and sign-off
(runs/p25-t27-make-signoff.rst).

The partition has no balance nodes. Balanced at its three region tops,
with banks 0 and 1 brought to their advance (run p24), its register spread
came to 0.308 ns (slow) and 0.152 ns (fast), within budget, but the path
from ``u_threshold_detector.state[5]_reg`` to bank 0's ``A_ADDR[7]`` then
missed setup by 0.023 ns at sign-off, against p22's worst slack of
+0.029 ns, and no later pass mended it; which clock edit moved that path
was not traced. Banks 2 and 3 were still advanced by only 0.81 ns. Every edit of the partition's root net,
which all three region tops share, also turned its extracted figures into
an estimate, which read the whole tree 0.12 ns earlier until the next
extraction. Without the balance the partition repeats p22. Runs p23 to
t26 are recorded in runs/p23-p24-t25-t26-clock-balance.rst. Run p26
(runs/p26-partition-bank-branches.rst) gave the partition one balance
node, the register tree's root, so that the balance edits only the banks'
leaves, after separate branches to the bank channels at the clock tree
stage. All four banks then came within their advance (0.908 to 0.993 ns).
Its register spread, however, grew to 0.534 ns after a second global
route, so none of p26's changes is in the flow.

Routing
^^^^^^^

Once the edits are legalized, the changed nets are routed by a plain
``global_route`` with the route stage's congestion passes (30 at the
partition, 15 at the top). On a routed database it routes only the nets
that have no wires, against the wires of all the others, and keeps every
other net's guides. Without congestion passes (run p18e2) the edited nets
left 997 overflow markers, and the detailed router was still at 859
Metal4 shorts after 12 of its passes. With them the passes lengthen a few
edited nets, each of which the stage lists against its earlier guides in
``reports/eco_passN_detours.rpt``.

Earlier versions of the stage started an incremental global route before
their edits and ended it once they were legalized. In run p18e1 that route
sent edited nets out to the partition's east edge and back. The net
``_05507_``, with pins at x = 711 and 844 um, got guides from x = 705.6 to
1,447.2 um and loaded its driver with 0.353 pF, and the pass's worst path
(-1.606 ns against -0.930 ns before) ran through it. In a fresh session on
that pass's database, the same net routed again alone got guides from
x = 705.6 to 849.6 um by the plain route, and from 727.2 to 849.6 um by an
incremental route with its load moved 21.6 um. Run t13e's ``net9653``,
whose guides had run to the die's north edge, got 230 um of guides for
pins 218 um apart when its load ``wire9660`` was resized alone (buf_4 to
buf_8) on t13's routed database and the net routed again incrementally,
with 15 congestion passes and with none. The detours therefore come from
the router's state carried through a session of edits, not from the nets
themselves or the congestion passes. The line of the router at fault was
not found.

Run p14e's second pass stopped with signal 11 in its incremental global
route, in the session that had run the first pass. The stack ends at an
address outside the program, a call through a freed object. Each pass
now runs in a session of its own and routes its edits by the plain global
route. The antenna rounds after detailed routing still use an incremental
route, over the diode nets alone, as the route stage does.

Results
^^^^^^^

====== ======================================================================
Run    Result of the stage
====== ======================================================================
p8e    On the routed partition of p8 it cleared the clock slew and
       capacitance misses but left setup and hold worse than it found them,
       because the new clock buffers' wires and the long address nets
       extracted well above their estimates.
t12b   On the routed top of t12 it cleared hold at every corner, the staging
       buffer loads and seven of nine clock slew misses, and took setup from
       -0.833 to -0.328 ns by its own extraction. The nets that it routed
       again broke the antenna rule on 29 nets, which two further rounds
       cleared (t12c), and sign-off then read setup -0.304 ns with hold met.
t13e   Put on the way to the final stage (832f65b), on the routed top of
       t13 it cleared hold, the staging buffer load and the clock slew, and
       left setup at -1.123 ns against -1.059 ns, on a net whose new global
       route ran 2,584 um for pins 205 um apart.
p14e   On the routed partition of p14 its first pass took setup from
       -2.417 to -6.125 ns, and OpenROAD stopped with signal 11 in the
       second pass's incremental global route.
p18e1  On the release's routed partition (p18) its first pass met hold at
       every corner and took setup from -0.930 to -1.606 ns on detoured
       nets. The stop rule refused the pass and the stage kept the routed
       database.
p18e2  With the plain global route and no congestion passes its detailed
       route stalled at 859 Metal4 shorts and was stopped.
p18e3  With the route stage's congestion passes its first pass met hold at
       every corner and took setup from -0.930 to -0.206 ns, but added a
       slew violation at bank 0's ``A_ADDR[1]``, which sign-off fails at
       every corner. The stop rule refused the pass on that pin and a 7 ps
       loss of setup at the fast corner, and the final stage ran on p18's
       routed database.
====== ======================================================================

Measured sizes
--------------

Both levels came out far larger than planned, and the outlines grew with
them, since the flow derives each outline from the synthesized cell area.
The plan was made from the macro views and the cell library before the
first synthesis.

=================================== ==================== ========================================
Figure                              Planned              Built
=================================== ==================== ========================================
die                                 5,340 x 1,370 um     6,028 x 1,890 um, fixed at RTL freeze
north strip height                  280 um               608.58 um (t16)
channels between partitions         40 um                40 um (t16)
partition outline                   1,300 x 1,080 um     1,472 x 1,281.42 um, fixed at RTL freeze
bank channels (A, B)                140 um each          250.92 um and 243.36 um (p16)
logic column width                  505.5 um             666.70 um (p16)
partition pin spacing               1.46 um              1.92 um (p16)
pixel pin spacing                   1.2 um               0.96 or 1.44 um (t16)
partition starting utilization      52%                  53.1% (p16)
partition instances                 16,000               41,458 placed, 48,078 routed (p16)
top's instances                     15,000               63,959 placed (t16), 72,001 routed (t13)
=================================== ==================== ========================================

Instance counts are the flow's, which include the partition and SRAM
instances and leave out fill cells. The earlier runs show how the sizes
grew:

=================================== =======================================
Figure                              Measured (run)
=================================== =======================================
``ray_engine`` placed instances     43,906 at ``WEIGHT_WIDTH`` 8 (p2)
``ray_engine`` placed instances     39,691 at ``WEIGHT_WIDTH`` 6 (p4)
``ray_engine`` outline              1,472 um wide (p4)
``ray_engine`` placed instances     40,305 at ``WEIGHT_WIDTH`` 6 (p8)
``ray_engine`` routed instances     44,640 without fillers (p8)
``ray_engine`` routed instances     45,446 without fillers (p14)
top's own placed instances          57,298 (t2)
top's own placed instances          63,401 (t6)
top's own placed instances          63,166 (t8)
die                                 6,028 x 1,565 um (t2)
die                                 6,028 x 1,663.2 um, strip at 52% (t6)
die                                 6,028 x 1,753.92 um, strip at 40% (t7)
die                                 6,028 x 1,890 um, strip at 30% (t8)
=================================== =======================================

``WEIGHT_WIDTH`` was chosen from 6 to 10 to bring each engine nearest
16,000 placed instances, and was set to 6, the smallest accepted value,
since every width leaves the partition well above that count. Throughput
does not depend on it, but the samples and pixels do, so the test cases
were generated again by the reference model for that width. In the
partition the eight contexts' wide read multiplexers, the refinement
slots' interval registers and the 5,959 scan flops (run p16) dominate. In
the top the twelve 10 x 10 lighting products, the 2,048 flops of the
reorder buffer, the light table and the tie cells of flops without a reset
dominate. The specification now plans the sizes from runs p14 and t13
(Placed instances in the Specification).
