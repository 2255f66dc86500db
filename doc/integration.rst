Integration notes
=================

The renderer (``renderer``) is a hard block of about 5,340 x 1,370 um that
lies between the memory controller to the north and the display pipeline to
the south. The frame sequencer drives its command port on the west edge. The
block takes bricks of volume data from the memory controller, casts one ray
for each ray command and returns one pixel for each ray command and status
read, in command order. Ports, packet formats and registers are defined in
the Interface document. These notes give what the surrounding blocks and the
chip must provide.

The die is fixed at 6,028 x 1,890 um (11.393 mm2) since RTL freeze (RTL
freeze in the Specification). Pin positions are given by the routed top's
DEF, build/renderer/final.def.

Edges and clocks
----------------

============ ================= ========= ===============================================
Edge         Interface         Clock     Ports
============ ================= ========= ===============================================
north        volume fill       clk_mem   ``fill_valid``, ``fill_ready``, ``fill_data``
north        miss reports      clk_mem   ``fill_miss_valid``, ``fill_miss_ready``, ``fill_miss_data``
north        clocks and resets           ``clk_core``, ``clk_mem``, ``rst_core_n``, ``rst_mem_n``
south        pixels            clk_core  ``pix_valid``, ``pix_ready``, ``pix_data``
west         commands          clk_core  ``cmd_valid``, ``cmd_ready``, ``cmd_data``
west         test                        ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
============ ================= ========= ===============================================

The fill and miss report pins sit near the middle of the north edge, between
the two staging buffers, with the clock and reset pins beside them. The pixel
pins sit at the middle of the south edge.

============ ======================= ==================================================
Clock        Period                  Drives
============ ======================= ==================================================
clk_core     8.547 ns (117 MHz)      all logic except the fill input side
clk_mem      10.0 ns (100 MHz)       fill input registers, staging buffer write ports,
                                     word counter, miss report output
scan shift   40 ns (25 MHz)          both clock ports in the scan_shift mode
============ ======================= ==================================================

``clk_mem`` is asynchronous to ``clk_core``, and the chip needs no phase
relation between them. In the func mode ``scan_en`` and ``scan_mode`` are
held at 0. In the scan_shift mode both are held at 1. ``scan_mode`` bypasses
the reset synchronizers, and the clock gates take their test enable from
``scan_en``. The assignment of the 24 scan chains to clocks and engines is
given in the Interface document, under Top-level ports.

Memory controller
-----------------

The memory controller sends fill packets in the format of the Interface
document, under Fill stream. A packet is a header and 512 data words, so it
takes at least 513 cycles of ``clk_mem`` (5.13 us) at the port. The staging
FIFO holds 512 words. ``fill_ready`` drops when the FIFO is full, which
happens when the controller runs ahead of the engines or while a header waits
to be accepted.

Bricks stand on a stride of 11 voxels, and brick b holds voxels 11 b to
11 b + 15 on each axis, so neighbouring bricks share five voxels. The bricks
that a volume needs along an axis run from home(bound_lo) to home(bound_hi),
where home(p) = (floor(p) - 2) div 11. With the widest bounds (2.0 to 250.0)
these are bricks 0 to 22. Voxels below floor(bound_lo) or above
floor(bound_hi) + 1 are not read and may hold any value.

The controller chooses the engine mask, the slot and the frame number of each
header. A brick that several engines need can go to all of them in one packet
with several mask bits set, in the same slot of each. Each engine that a
brick is written into spends 128 bank cycles on it.

Any slot choice is safe, because an engine refuses a header while the slot is
pinned by one of its rays. The cost of a poor choice is time. Brick fetch
waits until each addressed engine has accepted the header, so a header for a
slot still in use holds back the fills of all four engines until the rays
using that slot have moved on. An empty slot or, failing that, the slot filled
least recently is the usual choice when rays move through the volume in
order.

A header must carry the frame number of the rays that will use the brick. The
number counts the frame markers since the last core reset, modulo 4, and is 0
after the reset. An engine applies headers of its current frame and of the
next one. A header two frames ahead waits until the engine applies the next
marker, and it holds the fill stream for all engines meanwhile, so the
controller should not run more than one frame ahead of the rays.

Miss reports
~~~~~~~~~~~~

When a ray needs a brick that its engine does not hold, the engine parks the
ray and reports the brick on ``fill_miss_*`` with the engine number and the
frame number. The controller must eventually deliver every reported brick
into the reporting engine under the reported frame number. Until it does, the
parked ray holds its entry of the reorder buffer, and pixels behind it wait.

The same brick can be reported several times, once for each parked ray. A
report needs no packet of its own when a packet for the same brick, engine
and frame is already queued or in progress. A controller that also drops
reports for bricks that it believes resident must keep that record exact. A
core reset empties every engine, a frame marker removes the bricks of other
frames, and a header removes the brick that its slot held.

After a reset
~~~~~~~~~~~~~

After ``rst_mem_n`` the controller restarts at a header. A memory reset
clears the staging FIFO and drops a partial brick in the engines, so the
packet that the reset cut and any packet still queued inside the block are
lost, and their bricks are still owed to the engines that reported them.

A core reset alone needs no action on the fill stream. ``fill_ready`` drops
while the core is in reset, and after the release the block discards the rest
of a packet that the reset cut, so the controller simply continues. The
engines lose all their bricks, and the controller's record of resident
bricks must be cleared.

The controller does not need to know which packets were lost. After the
memory reset every parked ray retries and reports its brick again, so the
controller clears its record of queued packets and sends a brick again
whenever it is reported. Miss reports inside the
crossing FIFO at the reset are lost, and the reports that follow the retry
replace them.

Frame sequencer
---------------

A ray at pixel (x, y) goes to engine ``(x >> tile_shift) mod 4``. The reorder
buffer has 64 entries, so at most 64 rays and status reads are in flight. To
keep the eight contexts of each engine supplied, any 64 consecutive ray
commands should hold about 16 rays for each engine. Raster order achieves
this for ``tile_shift`` up to 4, where four neighbouring tiles span at most
64 pixels of a row. With 32-pixel tiles the sequencer must interleave the rays
of the four tile columns itself. Wider tiles let fewer engines share a brick
and so save fill writes.

A configuration write or a status read waits until every earlier ray has
produced its pixel, which empties the pipeline. The configuration writes of a
frame should therefore be grouped at the frame boundary, where only the first
of them waits for a drain.

A frame marker (command kind 2) is sent before the rays of each new volume.
It does not drain the top, but each engine finishes its earlier rays before
it applies the marker. The memory controller must count the same markers for
its headers.

Status reads (command kind 3) return the maxima of the bisection latency, of
the cycles added per hit and of the wait for a refinement slot, and the
number of hits, as defined in the Interface document under Status reads. Each
read produces one pixel in command order and drains like a configuration
write, so reads are best placed at frame boundaries. With bit 8 set the
maxima are cleared after the read.

After a core reset the configuration registers are zero. The sequencer must
rewrite the configuration and send again the rays whose pixels had not come
out.

Display pipeline
----------------

``pix_data`` carries the intensity in bits 31 to 16 and the depth in bits 15
to 0, in 1/64 of a ray step. A ray that misses gives the background intensity
and the depth 0xFFFF. A status read gives its 32-bit value on the whole word.
Pixels leave in command order, one for each ray and status read, so the
display pipeline must know from the sequencer where the status reads fall.

``pix_ready`` may be held low for any time. Dispatch then stops once the
reorder buffer is full, and fills go on. ``pix_valid`` is low while the core
is in reset, and the pixels of rays in flight at a core reset are lost.

Resets
------

``rst_core_n`` and ``rst_mem_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer into their own clock. Either may be
asserted alone. Each must be held low for at least 8 cycles of ``clk_mem``
(80 ns).

=============== ============================================= ================================
Reset           Clears                                        Ports held off
=============== ============================================= ================================
``rst_core_n``  all ``clk_core`` registers, the engines with   ``cmd_ready``, ``pix_valid``,
                their bricks and rays, the configuration,      ``fill_ready``
                the read side of the staging FIFO and brick
                fetch
``rst_mem_n``   all ``clk_mem`` registers with the word        ``fill_ready``
                counter, the read side of the staging FIFO
                and brick fetch, and through ``fill_abort`` a
                pending header and partial brick in each
                engine
=============== ============================================= ================================

``fill_ready`` stays low until both sides have left reset.

Port timing
-----------

Each port is registered directly behind its pin. The budgets below are the
external delays of the specification's port limits. They count from the mean
clock arrival at the port registers, and they apply to both directions of a
handshake. The ports are timed with an sg13g2_buf_4 driver and a 20 fF load.

============================= =========== ========= ========== =========== =============
Interface                     Clock       Input     Output     Left inside Left inside
                                          delay     delay      (inputs)    (outputs)
============================= =========== ========= ========== =========== =============
commands (``cmd_*``)          clk_core    3.8 ns    3.8 ns     4.75 ns     4.75 ns
pixels (``pix_*``)            clk_core    3.4 ns    3.4 ns     5.15 ns     5.15 ns
fill and miss reports         clk_mem     5.0 ns    4.5 ns     5.0 ns      5.5 ns
(``fill_*``)
scan                          scan shift  10 ns     10 ns      30 ns       30 ns
============================= =========== ========= ========== =========== =============

The part left inside is the period less the external delay, before the setup
uncertainty of 3% of the period. Because each port has its register at the
pin, that part is spent on one register and the wire to it. The miss report
ports are on ``clk_mem`` at the same edge as the fill ports and carry the
same budgets. The resets are asynchronous and carry no budget.

Power
-----

The static IR-drop limit is 3% on each rail, shared as 2% inside a partition
and 1% in the top. It is measured at the feed points where the chip's
TopMetal2 straps cross the top's TopMetal1 straps. TopMetal2 belongs to chip
power and the block draws nothing on it. The top's TopMetal1 straps run
north-south for the full height of the die, so the chip's TopMetal2 straps
must run east-west across them. The block has one supply pair (``VDD``,
``VSS``), and the array supply of each SRAM is connected to ``VDD`` inside
the block.

No IR-drop or power figure has been measured yet. The activity for the power
analysis comes from the workload run of the testbench.

Hand-off views
--------------

========== ===================================================================
View       Contents
========== ===================================================================
GDS        routed layout of ``ray_engine`` and ``renderer``
LEF        abstract of each level, with pins and routing blockages
Liberty    timing model of each level at the slow and fast corners
netlist    Verilog netlist of each level after the last ECO
SPEF       extracted parasitics of each level
SDC        constraints of each level for the func and scan_shift modes
========== ===================================================================

The views are written by make targets of the flow that are being built. None
of them has been produced yet.
