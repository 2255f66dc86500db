Implementation
==============

The floorplan follows the data flow. Commands enter at the west end of the
die, where the command decoder and ray setup sit, and rays travel east along
a north strip to the four engines. Bricks enter at the middle of the north
edge, pass through the two staging buffers and are broadcast along the same
strip. Hit records return along the strip to hit gather, shading and the
pixel packer at the centre, and pixels leave through the south edge in the
channel between ``engine_1`` and ``engine_2``. Fill and ray dispatch have one
register stage above each partition, and hit records return the same way, so
the outer engines see the same number of cycles as the inner ones.

The sizes and budgets below were derived from the macro views and the cell
library before the first synthesis. The figures measured since then, which
differ widely from them, are given at the end under Measured sizes.

Top level
---------

The die was planned at about 5,340 x 1,370 um, and was fixed at RTL freeze
at 6,028 x 1,890 um (RTL freeze in the Specification). In the plan the four
partitions of 1,300 um and the three channels of 40 um between them take
4 x 1,300 + 3 x 40 = 5,320 um, and 10 um is left at each end. The height is
the partition's 1,080 um, the north strip's 280 um and a 10 um gap between
them (1,080 + 280 + 10 = 1,370). The aspect ratio is 5,340 / 1,370 = 3.9.

The strip was first given 280 um, set by the staging buffer (219.77 um), its
10 um halo and a logic band of about 50 um for the buses past the buffers.
At the measured size of the top's logic (Measured sizes below) that strip was
77.5% full after repair, and its long wires missed timing by several
nanoseconds. The floorplan stage now derives the strip from the top's cell
area, with scan flops and tie cells counted as in the partition:

   strip height = 10 um + (cell area / strip utilization + 2 x (buffer width + 20 um) x (buffer height + 10 um)) / die width

The second term is the area that the two buffers and their halos take from
the strip's rows. The strip carries every bus between the partitions along
its length, so its size is set by the demand on its horizontal layers
(Metal3 and Metal5) and not by its cells. At 52%, as in the partition, run
t6 gave a strip of 382 um, the demand was 89% of the horizontal capacity,
and global routing did not converge. At 40% (run t7, 473 um) 15 passes
left 14,894 overflowing edges, most of them in the band below the east
staging buffer, where the buffer leaves only Metal5 over half the strip's
height, and half of them as strip nets that the router had sent across
``engine_2``. The strip is therefore sized at 30% starting utilization.
With the 985,100 um2 of cells of run t8 this gives a strip of 609 um and
a die of 6,028 x 1,890 um (aspect 3.19). That outline routed (run t9).

Each engine has 335 signal ports besides its clock, reset and scan ports,
and 67 of them (fill data, valid, header and abort) can be shared by all
four.

The last register before every partition input and the first register
after every partition output are placed in the floorplan stage, in the
strip's rows above the partition's pin, and fixed there. Each is found from
the pin's net, as the driver of an input or a load of an output. The
handshake registers (``u_gather.stage_valid``, ``u_miss.stage_valid`` and
``engine_reset_q``), which reach their pins through one gate, are found by
name, and the floorplan stage stops if any other pin is reached through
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

At 16.8 um for an sg13g2_sdfrbpq_1 they take 5,600 um of row, and the pins
span 645 um of the partition's north edge, so at least nine rows (34 um)
are needed. Each register takes the free place nearest its pin, nearest
row first, within 60 um of the partition's edge, and the first row lies
above the 10 um halo. Each keeps room for the widest drive strength of its
master, because placement repair resizes fixed cells in place. Because the scan stage recreates every flop that it
swaps for its scan twin without a location, these flops are swapped in the
floorplan stage. The read data registers of both staging buffers are placed
below their ``B_DOUT`` pins in the same way (Staging buffer hold).

=================== ===================== ==================== ===========================
Object              x (um)                y (um)               Orientation
=================== ===================== ==================== ===========================
``engine_0``        10 to 1,310           0 to 1,080           R0
``engine_1``        1,350 to 2,650        0 to 1,080           R0
``engine_2``        2,690 to 3,990        0 to 1,080           R0
``engine_3``        4,030 to 5,330        0 to 1,080           R0
west staging buffer 1,350 to 2,035        1,150 to 1,370       R0, pins facing south
east staging buffer 2,690 to 3,375        1,150 to 1,370       R0, pins facing south
=================== ===================== ==================== ===========================

The staging buffers stand above the bank columns of ``engine_1`` and
``engine_2``, so that no partition's port column lies under a macro. The fill
bus comes down from the north edge between them. The middle of the die
(x = 2,670) falls in the channel between ``engine_1`` and ``engine_2``, so
the clock entry, the centre units and the pixel bus share one line. The 34
pixel pins in that 40 um channel need a pin about every 1.2 um.

Partition
---------

The partition's height follows from the top (1,370 - 280 - 10 = 1,080 um).
The four banks of 784.48 x 191.34 um stand at the west edge in two facing
pairs. Bank 0 and bank 1 face channel A, bank 2 and bank 3 face channel B,
and bank 1 and bank 2 stand back to back. The banks' wells reach their
edges, so banks 1 and 2 stand at least 1.8 um apart (NW.b1, PWell width
between NWells of different nets), which with the rows' snapping is
5.22 um. The banks take 4 x 191.34 = 765.36
um of the height, the two channels 2 x 140 = 280 um, and the remaining 34.64
um is split between the north and south ends for the outer halos.

======= =========== ===================== ===================================
Bank    Orientation y (um)                Pins face
======= =========== ===================== ===================================
bank 0  R0          871.34 to 1,062.68    south, channel A
bank 1  MX          540.00 to 731.34      north, channel A
bank 2  R0          348.66 to 540.00      south, channel B
bank 3  MX          17.32 to 208.66       north, channel B
======= =========== ===================== ===================================

The banks lie at x = 0 to 784.48. The macro pins are on Metal2 along one long
edge, so mirrored pairs bring the pins of two banks onto one channel. Bank
``x[0] + 2 y[0]`` holds one parity of voxel columns, so channel A carries
both x parities of one y parity and channel B those of the other. Each x lerp
therefore takes both of its inputs from one channel, and the y lerps join the
two channels' results at mid-height (y = 540) in the logic column.

Each channel holds its two banks' address, write and capture registers and
the z-pair select, with a copy of the select register of its own (the
select bits would otherwise be wired to both channels around the banks). That is 280 flip-flops (64 capture, 64 write data, 9
address and 3 control bits for each bank) at 63.5 um2 as scan flops, 414 tie
cells at 7.3 um2, and about 4,100 um2 of select logic, some 25,000 um2 in the
94,100 um2 between the halos (120 x 784.48). The rest is left for hold delay
cells, if they are used, and for the wiring from the pin rows. Over the banks
only Metal5 is free, and it runs east-west, so each channel reaches the logic
column along its length.

The logic column east of the banks is about 500 um wide (1,300 - 784.48 - 10
for the halo = 505.5). It holds the port registers at the north, the marcher
and brick tags, and the interpolator, threshold detector and gradient unit
at mid-height between the channels. All 347 partition ports sit on the north
edge above it, about one every 1.46 um.

Starting utilization is the standard-cell area after global placement, with
scan flops and before timing repair and the clock tree, over the core area
outside the macros and their 10 um halos. Its target is 52%. The banks with
their halos block 794.48 x 825.36 = 655,700 um2 of the 1,300 x 1,080 =
1,404,000 um2, which leaves 748,300 um2 and room for 389,100 um2 of cells at
52%. With some 14,300 instances at global placement this is about 27 um2 an
instance. The first synthesis replaces this figure, and only the logic column
width moves with it:

   width = (cell area / 0.52 - 202,300 um2) / 1,080 um

where 202,300 um2 is the free area of the bank column (794.48 x 254.64). Each
micron of logic column adds four to the die width, so the outline had to be
settled before RTL freeze. The partition was fixed at 1,472 x 1,281.42 um.

Bank hold
---------

At the slow corner the bank inputs need about 0.9 ns of hold on ``A_ADDR``
and 1.0 ns on ``A_DIN``, more with a slow clock edge, and about 0.4 ns at
the fast corner. The address setup is negative (-0.74 ns). Of
the pins of a bank, 76 are timed (``A_ADDR`` 9, ``A_DIN`` 64, ``A_MEN``,
``A_WEN``, ``A_REN``), which makes 304 per engine. The tied pins carry no
timing. Two fixes are possible:

- delay cells at the inputs, one or two each, which makes 300 to 600 cells
  and 4,900 to 9,800 um2 per engine at 16.3 um2 for sg13g2_dlygate4sd3_1
- the banks clocked about 1.0 ns early from the partition's tree

Early clocking is used. It costs few instances and gives the read path the
same 1.0 ns. The S0 path from the bank-cycle grant to the address pins loses
1.0 ns, but because the address setup is negative it keeps nearly the time
of a path ending at a flip-flop. The write data path loses the same and runs
from a register straight to the pins.

The clock tree stage takes the banks' clock pins off the tree before it is
built and gives them a branch of their own from the clock port, with a root
buffer beside the port and a leaf buffer beside each bank. Delay cells ahead
of each leaf buffer then trim every bank to 1.0 ns ahead of the mean arrival
at the partition's registers at the slow corner, within 0.1 ns. The offset
shrinks with the tree delays at the fast corner (about 0.43 ns), so hold at
the bank inputs is checked at both corners.

Before the tree exists, the flow constraints give the bank clock pins the
same advance as an ideal clock latency, read from the clock tree stage's
own setting, so that global placement and the placement stage's repair
time S0 against the time that it will have. The latency is removed when
the constraints are read on a built tree, since a pin latency would replace
the propagated arrival. The fast corner's advance is not known before the
tree, so the slow corner's is used at both corners up to then. Without the
advance, placement stopped at zero slack at the bank pins with S0 paths of
up to 8.76 ns from the clock edge, -0.986 ns once the advance was applied
(run p15s).

The capture and straddle-hold registers of each bank have their own clock
gates. With one gate for all four banks, the hold registers of both
channels, 830 um apart, were reached about 2.4 ns after the rest of the
tree once the wires were routed.

Bank pin limits
---------------

The bank inputs allow at most 0.595 ns of slew and the read data pins
(``A_DOUT``) drive at most 64 fF. In run p14 the routed slew at bank inputs
came out up to 1.62 times its placement estimate (``A_MEN`` of bank 0), and
the routed load of the read data pins up to 1.25 times (``A_DOUT[53]``).
The constraints cannot set a limit on a macro pin, so the placement stage
puts a buffer just outside the halo of every bank input whose estimated
slew is over 0.36 ns and every read data pin whose load is over 45 fF,
after the first electrical repair and after each setup repair. In run p15b
that gave 167 buffers, and the worst estimates after legalization were
0.358 ns and 44.7 fF.

Staging buffer hold
-------------------

The write port of each staging buffer is clocked by ``clk_mem`` and takes
its inputs from ``clk_mem`` registers: ``A_ADDR`` (9), ``A_DIN`` (32),
``A_MEN`` and ``A_WEN``, which makes 43 timed pins per buffer and 86 in
all. The other write port pins are tied. The macro's Liberty views give
these hold times at a clock slew of 0.1 ns and a data slew of 0.05 ns, the
larger of rise and fall:

========= ========== ========== ==================
Corner    ``A_ADDR`` ``A_DIN``  ``A_MEN``, ``A_WEN``
========= ========== ========== ==================
slow      0.89 ns    1.03 ns    0.42 ns
typical   0.56 ns    0.61 ns    0.30 ns
fast      0.38 ns    0.38 ns    0.22 ns
========= ========== ========== ==================

They grow with the clock slew, to 0.52 ns on ``A_ADDR`` at the fast corner
for the 0.27 ns that ``A_CLK`` of buffer 1 had after routing in run t13.
The figures are those of the banks (Bank hold), but the staging buffers are
held by delay cells rather than an early clock. The early clock settings
are shared with the partition, whose stages would all run again for a
change to them, while the delay cells come from the top's own hold repair.

In run t13 the repair put one sg13g2_dlygate4sd3_1 (0.26 ns at the fast
corner) on each write input, and after routing the inputs still missed
hold by up to 0.108 ns (slow), 0.095 ns (typical) and 0.090 ns (fast). The
tree builder had given the macros a branch of their own, which reached
``A_CLK`` 0.14 ns after the write registers at the fast corner, and the
repair kept only 0.05 ns of margin. The flow constraints therefore give the
two ``A_CLK`` pins 0.3 ns of hold uncertainty, 0.25 ns more than
sign-off. That is about one more delay cell per input, some 86 cells and
1,400 um2 at 16.3 um2 each.

The read data pins (``B_DOUT``) may drive at most 64 fF. Each drives one
capture register, and in run t13 global placement put those registers
well away from the buffer (``capture_data[31]`` 273 um below its pin), so
that ``B_DOUT[17]`` of buffer 1 carried 80 fF once routed. The floorplan stage now fixes each capture register in the
rows below its pin, as for the partition pins (Top level).

Clocks
------

``clk_core`` enters at the middle of the north edge. A balanced trunk in the
strip feeds the four partition clock pins and the top's registers. The
partition clock pins sit in the port columns, so from the entry the branch
to ``engine_1`` is about 0.3 mm, to ``engine_2`` about 1.1 mm, to
``engine_0`` about 1.6 mm and to ``engine_3`` about 2.4 mm. The other
branches are matched to the longest.

Inside a partition the tree adds an insertion delay from the clock pin to the
registers, which the partition's Liberty views give for each corner. The
top's tree delivers the clock to each partition pin earlier than to the top's
registers by that delay, to keep the top's dispatch stages and the partition
port registers balanced. Without it the partition inputs fall about 0.7 ns
short of hold. The insertion delay will be known after the partition's first
clock tree run. The partition's port budgets follow from the top's paths
after its first placement and are then added to the specification.

The trees are built with a buffer every 150 um and leaf clusters of at most
8 sinks within 60 um. While they are built, every macro and its halo is
blocked, with touching blockages merged. Otherwise the tree builder, which
keeps its buffers off the macros but not off their halos, puts the centre of
each partition-wide tree in the 1.8 um seam between banks 1 and 2, and
legalization moves those buffers up to 215 um into the channels (run p9).
The tree builder clusters the sinks of a net only above 200 sinks, and the
gated nets have at most 169. Their trees are therefore taken out below each
clock gate and built again by the clock tree stage. Each level groups at
most 8 points, halving a group along its longer side until it fits its
diameter (60 um at the leaves, doubled at each level above), and puts a
buffer at the group's centre. Points on different sides of a bank are never
grouped, and the levels end when each such region has one point, which a
root buffer beside the gate drives. A tree buffer that still drives more
than 8 loads is split into copies beside it.

The main trees were balanced by the tree builder for its own gated trees,
which are shallower, so the registers below a gate arrive late. After the
trees and their slew repair, the stage compares the mean clock arrival of
each gate's registers at the slow corner with that of every register of
the clock. A gate more than 0.1 ns late is moved to an earlier net of the
main tree, chosen for its arrival and its distance, through an entry
buffer beside that net's driver, and this is done twice. The long wire to
the gate is then the entry buffer's own, because a far load on a main tree
net took it over the slew limit, and the slew buffers that followed
delayed every register below that net (run p17a). A gate more than 0.1 ns
early gets delay cells ahead of its clock pin. ``cts_gated_trees.rpt``
lists each gate's registers against the mean of their clock, and
``cts_gated_trees_built.rpt`` gives the same before the gates are moved.

Over the banks only Metal5 is free, and it runs east-west, so a clock wire
between points on either side of a bank is routed around the bank's east
end. In run p14 such leaf wires extracted at several times their
estimate and put 99 register clock pins over the slew limit at sign-off.
A load that lies across a bank from its driver now gets an entry buffer
east of the banks at its own height. A clock net whose estimated slew is
still over the limit gets two buffers, each at the centre of half its
loads, in up to four rounds after the trees and again after timing repair.

The stage stops with an error if a clock net drives more than 8 loads,
reaches a load across a bank, or has an estimated slew above 120 ps at the
typical corner at any load. Sign-off allows 150 ps, and in run p14 the
routed slew of 95 in 100 clock nets that crossed no bank was within 1.16
times the estimate. The nets over a limit are listed in
``cts_clock_check.rpt``, with the mean, earliest, latest and spread of the
register clock arrival at the slow corner for each clock.

The top keeps the tree builder's own gated trees, moves and delays no gate,
and runs no slew rounds. Its clock slew limit is sign-off's 150 ps on the
estimate, held at the registers' and macros' clock pins only. The reasons
come from the top's own runs. Rebuilt as in the partition, its gated trees
spread the registers from 4.44 to 6.35 ns (run t16). The estimate of its
long main tree nets was up to 2.5 times their routed slew in run t13, and
held to 120 ps it made the slew rounds put up to four buffers in series on
long gated-tree wires, which delayed those registers by up to 0.43 ns
(runs t18c to t18e). With these settings the registers of run t18f arrive
between 4.41 and 5.17 ns, the worst estimated register slew is 141 ps, and
setup after repair is -0.765 ns against t16's -1.851 ns. The settings are
level settings (``gated_tree_scope``, ``gate_balance_rounds``,
``clock_slew_loads``, ``cts_slew_limit`` and ``clock_slew_rounds``), with
the partition's values as defaults.

``clk_mem`` enters beside ``clk_core``. It drives the fill input registers,
the write ports of both staging buffers, the write pointer and word counter,
the output side of the miss report FIFO and scan chain 7. Its sinks lie in
the strip between the two buffers and along their south edges, about 2 mm
end to end. Its tree is not balanced to ``clk_core``, and the crossings are
bounded by maximum delays in the constraints.

The clock gates are sg13g2_slgcp_1 behind the ``clock_gate`` wrapper. In the
scan_shift mode both clock ports carry the 40 ns shift clock through the same
trees.

Timing corners
--------------

The flow times three corners: slow (1.08 V, 125 C) with maximum RC, fast
(1.32 V, -40 C) with minimum RC, and typical (1.20 V, 25 C). The kit's wire
figures and its extraction rules are nominal, and the maximum and minimum RC
corners take their capacitance times 1.12 and 0.88, as sign-off does
(``rc_capacitance_factor`` in the flow settings). Placement, clock tree and
routing estimates and each corner's extracted SPEF carry that factor. Up to
run p10 every stage timed the slow corner with nominal capacitance: that
partition's final slow setup read -1.320 ns in the flow and -1.964 ns at
sign-off.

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

Paths expected to bind
----------------------

========================== ========= ==========================================================
Path                       Stage     Budget
========================== ========= ==========================================================
bank read into the capture S1        8.547 - 0.257 = 8.29 ns, of which the access takes 6.42 ns
register                             (6.74 ns with the 5% late derate), leaving 1.55 ns for
                                     the wire, the setup and skew, plus any early bank clock
bank-cycle grant to the    S0        position, slot and word address to the bank pins, less
address pins                         any early bank clock
z-pair select and x lerps  S2        8:1 select ahead of the 8 x (WEIGHT_WIDTH + 1) bit
                                     products, inside the bisection loop
ray setup                  top       pixel products (10 x 20 bits), clipping products
                                     (about 25 x 24 bits), start position (10 x 18 bits)
reciprocal square root     top       26-bit length normalized, table of 192 entries
                                     (i = 64 to 255), 13 x 14 bit product
fill and hit to the outer  top       wire of one partition pitch (1,340 um) for each
engines                              register stage
========================== ========= ==========================================================

The bisection loop cannot be pipelined further, because each midpoint
depends on the previous compare.

Layers and power grid
---------------------

============== =============== ===================================================================
Level          Signal layers   Power grid
============== =============== ===================================================================
``ray_engine`` Metal1 to       Metal1 rails on the cell rows, Metal5 straps east-west that cross
               Metal5          and connect the banks' Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
                               ``VSS!``), TopMetal1 straps north-south that are the partition's
                               supply pins
``renderer``   Metal1 to       Metal1 rails and Metal5 straps in the strip, the latter across the
               TopMetal1       staging buffers' Metal4 supply pins, and TopMetal1 straps
                               north-south on the partitions' pitch and offset, each running the
                               full height of the die
============== =============== ===================================================================

TopMetal2 belongs to chip power and is not drawn. The strap pitch and width
are set in the power grid stage to keep each level within its share of the
IR-drop limit, given in the Integration notes under Power.

Antennas
--------

A partition's abstract carries no antenna values, so the top puts a diode
beside each partition input and beside each gate that a partition output
drives before global routing. The partition repairs antennas on its global
routes (three rounds of ``repair_antennas``); the top does not, since in its
congested strip one such round had not ended after 28 minutes (run t9b).

After detailed routing both levels run up to three rounds on the routed
design (``flow/route.tcl``). Each round reads the faulty gate pins from the
antenna checker's report, puts an ``sg13g2_antennanp`` beside each, legalizes
only the new diodes, takes out the wires of their nets and routes those nets
again, first globally with the overflow that the first global route left and
then in detail. ``repair_antennas`` is not used there: its own incremental
global route marked the top's route guides as congested, and the detailed
router refused them (DRT-0352, run t11).

Engineering change
------------------

RTL revisions
~~~~~~~~~~~~~

These changes were made to the RTL after the freeze at 3018df3. None of
them has yet been routed or through a whole sign-off run.

=============================== ===================================================== ======================================
Change                          Reason                                                Checked so far
=============================== ===================================================== ======================================
partition S0 grant (a625651,    setup -2.417 ns at the bank pins in run p14           both benches unchanged; placement p15s
dc4691b)                                                                              WNS -0.417 ns, TNS -4.2 ns (p14: -0.969,
                                                                                      -90.8); with the bank advance p15b
                                                                                      -0.079 ns at placement, -0.354 ns at
                                                                                      the clock tree stage, which stopped at
                                                                                      its clock check
brick tags header wait          a waiting header had no priority over new pins        header_wait case fails on 3018df3 (6,264
(285f35b)                                                                             cycles) and passes (17.6 cycles); both
                                                                                      Murphi models
ray dispatch packet register    setup -1.059 ns in run t13 through the packet decode  top bench unchanged; the top's floorplan
and miss report clock gate      after the stage register                              places the boundary registers beside
(2237e80)                                                                             their pins
S2 select register for each     S2 path at -2.286 ns in the final timing of the       both benches unchanged; placement p15d
channel (ef0bfe0)               make signoff run of cedbc72, its select wired to      -0.294 ns, clock tree -0.401 ns; S2
                                both channels                                         at -0.747 ns in a global route of
                                                                                      p15d's placement against -3.807 ns
                                                                                      for p15b's
=============================== ===================================================== ======================================

The ECO stage (``flow/eco.tcl``, ``make eco-LEVEL``) repairs the routed
database against its own extraction and routes again only what it changed.
The routed database is extracted in a session of its own with the kit's
rules, and the one SPEF is read for the slow, typical and fast corners
under the flow constraints. The edits are made in this order:

1. Clock pins over 150 ps of slew at the typical corner get a buffer at the
   centre of each group of such pins on a net.
2. Chains of three or more repair buffers in series, each driving only the
   next, are taken out.
3. ``repair_design``, setup repair and hold repair are run. Endpoints that
   still miss hold get a delay cell where their setup slack allows.

Cells that kept their master are locked while the new and resized cells are
legalized, so the rest keep their routes. Every net whose pins changed, or
whose instances moved or changed master, loses its wires and is routed
again. The router keeps the wires of the other nets.

The edited nets are timed on placement estimates during repair. These match
the extraction at the median but fall short on long nets that detour around
the banks, so repair works to slew and capacitance limits 30% below the
constraints. Antenna repair is not run in this stage.

The stage is not yet on the way to the final stage. On the routed partition
of run p8 it cleared the clock slew and capacitance misses but left setup
and hold worse than it found them (Runs, p8e), because the new clock
buffers' wires and the long address nets extracted well above their
estimates.

On the routed top of run t12, after antenna rounds (runs t12b and t12c), the
stage cleared hold at every corner, the staging buffer loads and seven of
nine clock slew misses, and took setup from -0.833 to -0.328 ns by its own
extraction. The nets that it routed again broke the antenna rule on 29 nets,
which two further rounds cleared; sign-off then read setup -0.304 ns with
hold met. The stage does not yet repair antennas itself, so it is still
off the top's way to the final stage.

Instance budget
---------------

The budget counts placed instances, with the clock trees, tie cells and hold
cells included.

=================================== ============= ===================================================
Part of ``ray_engine``              Instances     Basis
=================================== ============= ===================================================
logic from synthesis, scan flops    about 14,300  the planned total less the items below
tie cells                           828           207 tied pins on each of four banks
hold delay cells                    about 450     304 bank inputs with one or two cells each, none
                                                  if the banks are clocked early
clock tree and repair buffers       about 420     estimate
placed total                        16,000        specification, Levels
=================================== ============= ===================================================

The top's 15,000 instances of its own include 512 tie cells for the 256 tied
pins of each staging buffer.

``WEIGHT_WIDTH`` is chosen from 6 to 10 to bring each engine nearest 16,000
placed instances:

1. ``ray_engine`` is synthesized at ``WEIGHT_WIDTH`` = 8 and its instances
   are counted.
2. It is placed, and the growth from synthesis to placement is measured. The
   clock tree and hold cells are added from the table above until the first
   routed run gives their counts.
3. Each weight bit widens one operand of the seven lerps. That is 68
   partial-product bits with one product per lerp (4 x 8 + 3 x 12), or 136
   with two, at five or six cells each because the library has no
   full-adder cell, so one bit moves the engine by about 400 to 750
   instances. Synthesis at 7 and 9 replaces this estimate.
4. The width whose predicted placed count is nearest 16,000 is taken. If it
   still misses by more than half the step of one bit, the planned size in
   the specification is corrected. No logic is added or removed to reach a
   size.

Throughput does not depend on ``WEIGHT_WIDTH``, but the samples and pixels
do, so the test cases are generated again by the reference model for the
chosen width.

Measured sizes
--------------

Both levels came out far larger than planned. The flow derives each outline
from the synthesized cell area, so the outlines have grown with them.

=================================== =================== ================================
Figure                              Planned             Measured (run in runs/index.rst)
=================================== =================== ================================
``ray_engine`` placed instances     16,000              43,906 at ``WEIGHT_WIDTH`` 8 (p2)
``ray_engine`` placed instances     16,000              39,691 at ``WEIGHT_WIDTH`` 6 (p4)
``ray_engine`` outline              1,300 x 1,080 um    1,472 um wide (p4)
``ray_engine`` placed instances     16,000              40,305 at ``WEIGHT_WIDTH`` 6 (p8)
``ray_engine`` routed instances     16,000              44,640 without fillers (p8)
top's own placed instances          15,000              57,298 (t2)
top's own placed instances          15,000              63,401 (t6)
top's own placed instances          15,000              63,166 (t8)
die                                 5,340 x 1,370 um    6,028 x 1,565 um (t2)
die                                 5,340 x 1,370 um    6,028 x 1,663.2 um, strip at 52% (t6)
die                                 5,340 x 1,370 um    6,028 x 1,753.92 um, strip at 40% (t7)
die                                 5,340 x 1,370 um    6,028 x 1,890 um, strip at 30% (t8)
=================================== =================== ================================

``WEIGHT_WIDTH`` was set to 6, the nearest accepted value to the budget,
since every width leaves the partition well above 16,000 instances. In the
partition the eight contexts' wide read multiplexers, the refinement slots'
interval registers and the 5,900 scan flops dominate. In the top the twelve
10 x 10 lighting products, the 2,048 flops of the reorder buffer, the light
table and the tie cells of flops without a reset dominate. The planned sizes
are therefore corrected to the measured ones until the RTL is reduced
further. The die outline was fixed at RTL freeze at the last row's size.
