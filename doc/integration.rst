Integration notes
=================

The renderer (``renderer``) is a hard block of 6,028 x 1,890 um (11.393 mm2)
that lies between the memory controller to the north and the display
pipeline to the south. The frame sequencer drives its command port on the
west edge. The block takes bricks of volume data from the memory controller,
casts one ray for each ray command and returns one pixel for each ray
command and status read, in command order. It contains four ray engines
(``ray_engine``, a hardened partition placed as ``engine_0`` to ``engine_3``
from west to east along the south edge) and a north strip with the top's
logic and two staging buffers. Ports, packet formats and registers are
defined in the Interface document. These notes give what the chip must
provide to place and connect the block.

The outline is fixed since RTL freeze (RTL freeze in the Specification).
Built figures below come from run p18 (partition) and run t19 (top), one
``make signoff`` at 20c0a29 on the RTL with its four revisions after freeze,
and each is marked with its run.

Pins
----

Every signal pin is fixed on the die edge as a 0.2 x 1.0 um shape, with
bit 0 at the lower coordinate of its bus. The east edge has no pin.
Positions are those of run t19, in um from the die's lower left corner.
They are the same as in run t13, since the pin placement of the top's
floorplan has not changed.

====== ============================================ ========= ======== =========================
Edge   Ports                                        Clock     Layer    Position (t19)
====== ============================================ ========= ======== =========================
north  ``fill_data[63:0]``                          clk_mem   Metal4   x 2,221.92 to 2,779.20
north  ``fill_miss_data[18:0]``                     clk_mem   Metal4   x 2,787.84 to 2,947.20
north  ``fill_miss_ready``, ``fill_miss_valid``,    clk_mem   Metal4   x 2,955.84 to 2,982.24
       ``fill_ready``, ``fill_valid``
north  ``clk_core``, ``clk_mem``                              Metal4   x 2,993.28, 3,001.92
north  ``rst_core_n``, ``rst_mem_n``                async     Metal4   x 3,011.04, 3,019.68
south  ``pix_data[31:0]``                           clk_core  Metal4   x 2,996.64 to 3,029.28
south  ``pix_ready``, ``pix_valid``                 clk_core  Metal4   x 3,030.24, 3,031.68
west   ``cmd_data[63:0]``                           clk_core  Metal3   y 1,294.02 to 1,612.80
west   ``cmd_ready``, ``cmd_valid``                 clk_core  Metal3   y 1,617.84, 1,622.88
west   ``scan_en``                                            Metal3   y 1,629.60
west   ``scan_in[23:0]``                            scan      Metal3   y 1,634.64 to 1,750.98
west   ``scan_mode``                                          Metal3   y 1,756.02
west   ``scan_out[23:0]``                           scan      Metal3   y 1,761.06 to 1,877.40
====== ============================================ ========= ======== =========================

The fill, clock and reset pins lie between the two staging buffers. The
pixel pins lie in the 40 um channel between ``engine_1`` and ``engine_2``,
and the command and scan pins on the west edge above ``engine_0``.

The block's LEF abstract obstructs Metal1 to TopMetal1 over the whole
outline, so the chip can route over the block on TopMetal2 only. The
abstract declares ``clk_core`` and ``clk_mem`` as signal pins, so the chip's
clock tree must take them as clock sinks from the constraints.

Clocks
------

============ ================== =================================================
Clock        Period             Drives
============ ================== =================================================
clk_core     8.547 ns (117 MHz) all logic except the fill input side
clk_mem      10.0 ns (100 MHz)  fill input registers, staging buffer write ports,
                                word counter, miss report output, scan chain 7
scan shift   40 ns (25 MHz)     both clock pins in the scan_shift mode
============ ================== =================================================

``clk_mem`` is asynchronous to ``clk_core``, and the chip needs no phase
relation between them. Each crossing is held to one period of its launching
clock in the constraints.

The block's own trees put a large insertion delay between each clock pin
and the registers. The port budgets count from the mean arrival at the
block's port registers (Port timing), so the chip's tree and its interface
timing must include this delay. The sign-off of run t19 measured:

============ ========= ========= ========= =====================================
Clock        Slow      Typical   Fast      Spread of the port registers (slow)
============ ========= ========= ========= =====================================
clk_core     4.837 ns  3.012 ns  2.010 ns  0.276 ns over 129 registers
clk_mem      1.046 ns  0.651 ns  0.430 ns  0.040 ns over 87 registers
============ ========= ========= ========= =====================================

The top's Liberty view gives ``clk_core`` a ``max_clock_tree_path`` of
5.421 ns and a ``min_clock_tree_path`` of 1.115 ns at the slow corner
(run t19). Neither is the mean arrival at the port registers, so the chip
balances its tree to the figures of the table above.

The partition's Liberty views carry its insertion delay as the clock tree
paths of ``clk_core``, rising edge, from its abstract in run p18. The
abstract also writes the mean arrival at the partition's registers beside
each view, in a file named after the view with the extension ``.arrival``.
It is measured as the port budgets measure it, with the clock pin driven
ideally, and the figures below come from the abstract stage run again on
p18's final database (run f1):

=========================== ========= ========= =========
Clock tree path             Slow      Typical   Fast
=========================== ========= ========= =========
``max_clock_tree_path``     3.391 ns  2.147 ns  1.477 ns
``min_clock_tree_path``     1.422 ns  0.902 ns  0.620 ns
mean register arrival       2.720 ns  1.755 ns  1.212 ns
=========================== ========= ========= =========

The ``max_clock_tree_path`` is the latest register, ``fill_data_q[36]``,
one of the fill port registers that the partition's sign-off finds 0.671 ns
after the mean. Balanced to it, the tree of run t19 clocks the partitions'
registers 0.733 ns (slow) and 0.188 ns (fast) before the top's own. Flat
timing, whose port reference is the mean over every register of the die,
then misses hold at the command inputs (run f1).

The top's clock tree stage reaches each partition clock pin earlier than
the top's registers by the rising ``max_clock_tree_path`` at the slow and
fast corners, so that the top's dispatch stages and the partition's port
registers see one clock. In run t19 it asked for 3.391 ns and 1.477 ns.
The tree as first built was 2.243 to 3.224 ns early at the slow corner,
and with 11 clock delay cells the stage ended at a mean of 3.319 ns at the
slow corner (3.008 to 3.465 ns over the four pins) and 1.336 ns at the fast
corner (1.131 to 1.449 ns), on estimated parasitics. The top's sign-off in
run t19 timed the partitions with exactly the three Liberty files and the
LEF that the abstract stage of run p18 wrote. Their SHA-256 sums in its
report equal those of the files, which were written before the top's
floorplan began and not changed after it.

Resets
------

``rst_core_n`` and ``rst_mem_n`` are active low, asserted asynchronously
and released through a two-stage synchronizer into their own clock. Each
engine receives the core reset through one register stage above it and
releases it through a synchronizer of its own. Either reset may be asserted
alone, and each must be held low for at least 8 cycles of ``clk_mem``
(80 ns). The pins carry no timing relation to the clocks beyond that
length.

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

``fill_ready`` stays low until both sides have left reset. With
``scan_mode`` high both reset pins reach the flops directly, bypassing every
synchronizer, so the tester must change them only while the clocks are
stopped.

Scan
----

The block has 24 scan chains of mux-D flops. In the scan_shift mode
``scan_en`` and ``scan_mode`` are held at 1 and both clock pins carry the
40 ns shift clock. The clock gates take their test enable from
``scan_en``. In the func mode both are held at 0.

========= ================================= ========== =================
Chains    Flops                             Clock      Length (p18, t19)
========= ================================= ========== =================
0 to 4    the top's                         clk_core   1,330
5 and 6   the top's                         clk_core   1,329
7         the top's                         clk_mem    167
8 to 23   ``engine_e``'s, in chains         clk_core   1,492 or 1,491
          8 + 4e to 11 + 4e
========= ================================= ========== =================

In each engine the first three chains hold 1,492 flops and the last one
1,491. A full load of the longest chain takes 1,492 shift cycles (59.7 us).
The scan shift simulation of the final netlists shifted every chain at its
exact length in runs p18 and t19.

Port timing
-----------

Each port is registered directly behind its pin. The budgets below are the
external delays of the specification's port limits. They count from the
mean clock arrival at the block's port registers (Clocks), and they apply
to both directions of a handshake. The ports are timed with an sg13g2_buf_4
driver and a 20 fF load.

============================= =========== ========= ========== =========== =============
Interface                     Clock       Input     Output     Left inside Left inside
                                          delay     delay      (inputs)    (outputs)
============================= =========== ========= ========== =========== =============
commands (``cmd_*``)          clk_core    3.8 ns    3.8 ns     4.75 ns     4.75 ns
pixels (``pix_*``)            clk_core    3.4 ns    3.4 ns     5.15 ns     5.15 ns
fill and miss reports         clk_mem     5.0 ns    4.5 ns     5.0 ns      5.5 ns
(``fill_*``)
scan, func mode               clk_core    2.14 ns   2.14 ns    6.41 ns     6.41 ns
scan chain 7, func mode       clk_mem     2.5 ns    2.5 ns     7.5 ns      7.5 ns
scan, scan_shift mode         scan shift  10 ns     10 ns      30 ns       30 ns
============================= =========== ========= ========== =========== =============

The part left inside is the period less the external delay, before the setup
uncertainty of 3% of the period. Because each port has its register at the
pin, that part is spent on one register and the wire to it. The miss report
ports are on ``clk_mem`` at the same edge as the fill ports and carry the
same budgets. The resets are asynchronous and carry no budget.

Power
-----

The block has one supply pair (``VDD``, ``VSS``), and the array supply of
every SRAM is connected to ``VDD`` inside it. The top's supply pins are
TopMetal1 straps of 2.2 um that run north-south over the full height of the
die at a pitch of 75.6 um: 80 ``VSS`` straps from x = 23.6 um and 79
``VDD`` straps from x = 61.4 um, each 37.8 um from its neighbours. Over the
partitions they join the partitions' own TopMetal1 straps, which are on the
same pitch. TopMetal2 belongs to chip power and the block draws nothing on
it. The chip's TopMetal2 straps must run east-west across the TopMetal1
straps and connect to them.

The static IR-drop limit is 3% of the supply on each rail, measured from
the block's TopMetal1 supply pins, and shared as 2% inside a partition and
1% in the top. The drop of the chip's own grid up to those pins is outside
this share.

========================================= ================= ============
Figure (typical corner, workload)         Value             Run
========================================= ================= ============
power of the block, partitions included   285.2 mW          t19
power of one partition                    59.5 mW           p18
drop in a partition, VDD and VSS          0.137%, 0.187%    p18
drop in the top, VDD and VSS              0.094%, 0.108%    t19
summed drop, VDD and VSS                  0.231%, 0.295%    p18 and t19
========================================= ================= ============

The power is that of the testbench's workload run at the signed-off
periods, about 238 mA at 1.20 V. The summed drop is taken by
``scripts/check_requirements.py`` from the two sign-off runs.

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
slot still in use holds back the fills of all four engines until the engine
applies it. With ``hit_ready`` high an engine applies such a header within
300 cycles of ``clk_core`` (Brick residency in the Specification). An empty
slot or, failing that, the slot filled least recently is the usual choice
when rays move through the volume in order.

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
frames, and a header removes the brick that its slot held. While a header
waits for its slot, lookups of the brick that the slot still holds are
answered as misses and reported, so such a report does not mean that the
brick was lost.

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
whenever it is reported. Miss reports inside the crossing FIFO at the reset
are lost, and the reports that follow the retry replace them.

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

Hand-off views
--------------

``make views`` writes the views of both levels under ``build/views/LEVEL``
from the final databases. The partition's LEF and Liberty are those of its
abstract, which the top was timed with. The top's Liberty is written for
each corner in the func mode with that corner's parasitics. The views of
release 1.0 are those that the views step of runs p18 and t19 wrote.

====================================== ======================================================
File                                   Use
====================================== ======================================================
``final.gds``                          layout for the chip's GDS merge (the top's holds the
                                       partitions' layout)
``final.v``                            netlist for chip LVS, equivalence and gate-level
                                       simulation (the top's instantiates ``ray_engine``
                                       four times, whose netlist is the partition's own)
``final_slow.spef``, ``_typ``,         parasitics for chip timing of the level's own nets
``_fast``
``LEVEL.func.sdc``,                    constraints of each mode, resolved on the final
``LEVEL.scan_shift.sdc``               database
``LEVEL.lef``                          abstract for placement and routing over the block
``LEVEL_slow.lib``, ``_typ``,          timing model for the chip's timing without the
``_fast``                              block's netlist
====================================== ======================================================

Open items
----------

The block is not signed off. Each item below stands in the pending list of
the sign-off configurations or in the README, and affects the chip as
given.

============================ ================================================================
Item                         Effect on integration
============================ ================================================================
RTL after the freeze         The views and figures are those of 20c0a29, which holds the RTL
                             with its four revisions after freeze (RTL revisions in the
                             Implementation document). The revisions change no port, and
                             the bounded header wait under Memory controller holds for
                             these netlists.
setup and hold, top          Setup misses by 1.173 ns at the slow corner on 173 endpoints,
                             from the pixel packer's ``head_select`` registers to
                             ``pix_data[21]``, which the top's tree captures 0.94 ns
                             earlier than it launches. Hold misses by 0.018 ns at the
                             fast corner (14 endpoints at the fill data registers above
                             the partitions) and 0.008 ns at the typical corner (1
                             endpoint). The block does not yet run at 117 MHz at the
                             slow corner (t19).
setup and hold, partition    Setup misses by 0.930 ns at the slow corner on 150 endpoints
                             of the march step writeback (``u_ray_marcher.e2_unclamped`` to
                             ``context_request``). Hold misses by 0.163 ns at the fast
                             corner on 214 endpoints of ray marcher scan paths (p18).
port skew, partition         The ``clk_core`` port registers spread by up to 0.671 ns
                             against 0.5 ns at the slow corner. Nine of 366 are over, the
                             worst ``fill_data_q[36]`` at 3.484 ns against their mean of
                             2.813 ns (p18).
clock slew, top              The clock slew reaches 292.7 ps against 150 ps at the typical
                             corner on 6 of 9,475 register pins (``u_setup.issue_y``)
                             (t19). The partition meets its clock slew limit (p18).
address slew, top            ``B_ADDR[4]`` and ``A_ADDR[1]`` of staging buffer 1 have
                             0.638 ns and 0.629 ns of slew against 0.595 ns at the slow
                             corner (t19). The partition's bank pins meet their slew and
                             load limits (p18).
flat timing                  Timed flat across the levels, setup misses by 1.173 ns (749
                             endpoints, the top's pixel packer path the worst) and hold
                             by 0.371 ns at the slow corner (71 endpoints, the worst at
                             ``u_decoder.pin_data[2]``, which the top's own run meets).
                             At the fast corner hold misses by 0.163 ns on 876 endpoints
                             of the partitions' ray marcher scan paths. ``clk_mem`` meets
                             hold at the staging buffer inputs at both corners (t19 with
                             p18).
die aspect                   The aspect is 3.19:1 against the required 4:1 (3.6:1 to
                             4.4:1). The outline of 6,028 x 1,890 um fixed at RTL freeze
                             stays for this release.
extra DRC rules, top         The top's sign-off leaves out the kit's extra rules, and no
                             run of them has finished on the GDS of t19. On the GDS of t13
                             they found one M5.d marker inside ``engine_0``, which came
                             from partition Metal5 missing in the flattened GDS that the
                             sign-off command checked. Its flattened GDS now holds that
                             Metal5.
ECO stage                    The ECO stage is not on the way to the final stage, so no
                             routed repair is in the views. On the routed partition of
                             run p16 it met hold at every corner and took setup from
                             -2.286 ns to -0.941 ns, and it has not yet run on the top.
============================ ================================================================
