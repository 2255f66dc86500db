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
Built figures below are those of release 1.3. They come from run p25
(partition) and run t27 (top), built by ``make signoff`` at f7535fe on the
RTL of 20c0a29 with its four revisions after freeze, and each is marked
with its run. Runs p25 and p22 (release 1.2) gave the same partition as
run p21 of release 1.1, so the partition's figures are those of release
1.1, and where a figure is marked p22 it holds for p25. Run t27 repeated
run t24 (release 1.2) up to its ECO stage. The ECO stage changes none of
these figures: the pins, the scan chains and the top's clock tree stage.
Where they are marked t24, they hold for t27.

Pins
----

Every signal pin is fixed on the die edge as a 0.2 x 1.0 um shape, with
bit 0 at the lower coordinate of its bus. The east edge has no pin.
Positions are those of runs t28 and t30, whose final DEFs hold the same
pins, in um from the die's lower left corner,
with the 25-bit ``fill_miss_data`` of the RTL mended after release 1.3. The
north pins of releases 1.0 to 1.3, with 19 bits of ``fill_miss_data``,
stood up to 35 um from these positions.

====== ============================================ ========= ======== =========================
Edge   Ports                                        Clock     Layer    Position (t28)
====== ============================================ ========= ======== =========================
north  ``fill_data[63:0]``                          clk_mem   Metal4   x 2,221.92 to 2,744.16
north  ``fill_miss_data[24:0]``                     clk_mem   Metal4   x 2,752.80 to 2,951.52
north  ``fill_miss_ready``, ``fill_miss_valid``,    clk_mem   Metal4   x 2,960.16 to 2,984.64
       ``fill_ready``, ``fill_valid``
north  ``clk_core``, ``clk_mem``                              Metal4   x 2,995.20, 3,003.36
north  ``rst_core_n``, ``rst_mem_n``                async     Metal4   x 3,011.52, 3,020.16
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

The flow puts a diode beside each gate that a block input drives, within
30 um of it where the rows leave room, joined by the block's own metal
(Antennas in the Implementation document). The layouts of release 1.3
and of run t30 were made before that, and the block has not yet been laid
out with it. The block's antenna check on its GDS (``make
antenna-gds-renderer``) counts the block's metal alone, so the chip's wire
on an input pin is not in its figures. The block's LEF abstract gives no
antenna figures for its pins. An output pin's wire joins the driver inside
the block.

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
timing must include this delay. The sign-off of run t27 measured:

============ ========= ========= ========= =====================================
Clock        Slow      Typical   Fast      Spread of the port registers (slow)
============ ========= ========= ========= =====================================
clk_core     3.744 ns  2.386 ns  1.634 ns  0.146 ns over 129 registers
clk_mem      1.266 ns  0.795 ns  0.536 ns  0.250 ns over 87 registers
============ ========= ========= ========= =====================================

The spread is the largest distance of one port register from the mean. For
``clk_core`` it is that of ``u_packer.skid_data[26]_reg`` (3.598 ns,
early), and for ``clk_mem`` that of
``u_staging.g_ram[1].u_ram.write_data[23]_reg`` (1.516 ns, late). In
release 1.2 (run t24) the ``clk_core`` mean was 3.556 ns at the slow
corner with a spread of 0.320 ns. The ECO stage's clock balance at the
trunk taps made the tree later and narrower.

Note that ``cmd_ready`` is no longer early. In release 1.1
``cmd_ready_reg`` was clocked 0.678 ns before the mean at the slow corner,
so ``cmd_ready`` left the block earlier than its budget assumes. In
release 1.3 every ``clk_core`` port register, ``cmd_ready_reg`` among
them, lies within 0.146 ns of the mean, inside the sign-off limit of
0.5 ns.

The top's Liberty view gives ``clk_core`` a ``max_clock_tree_path`` of
2.000 ns and a ``min_clock_tree_path`` of 1.926 ns at the slow corner (run
t27, rising edge). Both lie far below the arrivals at the top's registers,
and the pins that they belong to were not read. Neither is the
mean arrival at the port registers, so the chip balances its tree to the
figures of the table above.

The partition's Liberty views carry its insertion delay as the clock tree
paths of ``clk_core``, rising edge, from its abstract in run p22. The
abstract also writes the mean arrival at the partition's registers beside
each view, in a file named after the view with the extension ``.arrival``.
It is measured as the port budgets measure it, with the clock pin driven
ideally:

=========================== ========= ========= =========
Clock tree path (p22)       Slow      Typical   Fast
=========================== ========= ========= =========
``max_clock_tree_path``     2.025 ns  1.316 ns  0.912 ns
``min_clock_tree_path``     0.771 ns  0.494 ns  0.341 ns
mean register arrival       1.815 ns  1.178 ns  0.818 ns
=========================== ========= ========= =========

The ``max_clock_tree_path`` is the latest register, ``bound_low[68]``,
which the clock budget check of p22 finds 0.210 ns after the mean at the
slow corner. The top therefore takes its advance from the mean register
arrival and not from the clock tree paths. In release 1.0 the top was
balanced to the ``max_clock_tree_path``, which clocked the partitions'
registers ahead of the top's own and made flat timing miss hold at the
command inputs.

At the top, ``clk_core`` is distributed by a trunk of eight taps of equal
delay along the strip, and every load of the clock port except the four
partition clock pins hangs on the tap of its own eighth of the die. Below
each tap the top has the partition's tree of equal depth, with the clock
gates copied to the leaves (Top trunk in the Implementation document). This
replaces the trees and gate balance of release 1.1, whose registers spread
over 1.492 ns at the slow corner. The partition pins have an early branch
of their own, which the clock tree stage balances so that each pin is
reached earlier than the top's registers by the partition's mean register
arrival at the slow and fast corners. The top's dispatch stages and the
partitions' registers then see one clock on average. In run t24 the stage
asked for 1.815 ns and 0.818 ns, and on estimated parasitics it ended at a
mean of 1.798 ns at the slow corner (1.729 to 1.890 ns over the four pins)
and 0.783 ns at the fast corner (0.725 to 0.826 ns). Routed, the ECO
stage balances the trunk taps and brings the pins to their advance again
on the extraction (Clock balance in the Implementation document). The
clock budget check of t27 measured:

================ ========= =========
Advance (t27)    Slow      Fast
================ ========= =========
``engine_0``     1.801 ns  0.795 ns
``engine_1``     1.774 ns  0.837 ns
``engine_2``     1.818 ns  0.806 ns
``engine_3``     1.744 ns  0.733 ns
mean             1.784 ns  0.793 ns
================ ========= =========

Every pin lies within the check's band of 0.1 ns around the partition's
mean register arrival at both corners. In release 1.2 (t24) ``engine_3``
had been advanced by only 1.559 ns (slow).

The top's sign-off in run t27 timed the partitions with exactly the three
Liberty files and the LEF that the abstract stage of run p25 wrote. Their
SHA-256 sums in its report equal those of the partition's hand-off views,
which were written before the top's floorplan began and not changed after
it. The sums below are those of ``sha256sum`` on the files under
``build/views/ray_engine``, and they are the same as in release 1.1:

=========================== ==================================================================
File                        SHA-256
=========================== ==================================================================
``ray_engine.lef``          ed1e9959447a7e3ba425c31ba6952920cb8d0e038a1a031e7c3f372ca9c4166a
``ray_engine_slow.lib``     eba96dc0a8f4ff871479191ef0643d3ca2a216e3b660d3a98ce0e852829cad76
``ray_engine_typ.lib``      f7853da2f445353231f87d13c129f9b6c123a00f44dbebfeddc835519b61f23e
``ray_engine_fast.lib``     f21bfb684666a7547f90eef76e28d7c7ace5a40d54977d97646c472eef47f1e7
``ray_engine_slow.arrival`` e9f611f26569582d0e0b4960575d035de7cd6016d0c97f1886159181a8ce5eb8
``ray_engine_typ.arrival``  6fc848d6be0a5cd4e3b56a3a4b85f7b15faa554f3b0b344b7ab787e1ad7966f5
``ray_engine_fast.arrival`` 3fdbbc15ef7f5ef8df3604503364accbe111fd368adc57938dd447c9cda4507c
=========================== ==================================================================

The ``.arrival`` files are not inputs of the top's sign-off, so its report
holds no sum for them.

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
                their bricks and rays, the configuration,      ``fill_miss_valid``,
                the read side of the staging FIFO and brick    ``fill_ready``
                fetch, and both sides of the miss-report
                FIFO
``rst_mem_n``   all ``clk_mem`` registers with the word        ``fill_ready``
                counter, the read side of the staging FIFO
                and brick fetch, and through ``fill_abort`` a
                pending header and partial brick in each
                engine
=============== ============================================= ================================

``fill_ready`` stays low until both sides have left reset. It falls
three or four ``clk_mem`` edges after ``rst_core_n`` (Interface, Fill
stream), and a word taken before that is discarded with the packet that the
reset cuts. With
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
Chains    Flops                             Clock      Length (p22, t24)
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
exact length in runs p22 and t24.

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
power of the block, partitions included   323.2 mW          t27
power of one partition                    65.3 mW           p22
drop in a partition, VDD and VSS          0.091%, 0.076%    p22
drop in the top, VDD and VSS              0.087%, 0.114%    t27
summed drop, VDD and VSS                  0.178%, 0.190%    p25 and t27
========================================= ================= ============

The power is that of the testbench's workload run at the signed-off
periods, about 269 mA at 1.20 V. The summed drop is taken by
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
288 cycles of ``clk_core`` (Brick residency in the Specification). An empty
slot or, failing that, the slot filled least recently is the usual choice
when rays move through the volume in order.

A header must carry the frame number of the rays that will use the brick. The
number counts the frame markers since the last core reset, modulo 256, and is
0 after the reset. An engine applies headers of its current frame and of the
next one. A header two frames ahead waits until the engine applies the next
marker, and it holds the fill stream for all engines meanwhile, so the
controller should not run more than one frame ahead of the rays. An engine
takes and discards a header of a frame that it has left, up to 253 frames
late.

Miss reports
~~~~~~~~~~~~

When a ray needs a brick that its engine does not hold, the engine parks the
ray and reports the brick on ``fill_miss_*`` with the engine number and the
frame number. The controller must eventually deliver every reported brick
into the reporting engine under the reported frame number. Until it does, the
parked ray holds its entry of the reorder buffer, and pixels behind it wait.

The same brick can be reported several times, once for each parked ray. A
report needs no packet of its own when a packet for the same brick, engine
and frame is already queued or in progress. A packet for a report may be
sent at any later time, because an engine that has left the report's frame
discards it, but it must be sent before the controller has counted 128
markers beyond the report's frame. A report that old needs no packet and is
dropped, because no engine can still hold a ray of its frame. A controller that also drops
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

At a core reset alone the controller finishes the packet whose header it
has transferred, and the block discards its rest. It drops every other
packet and every miss report that it holds, because their frame numbers
count markers of before the reset, and it clears its record of resident
bricks, because the engines lose all their bricks. It may withdraw
``fill_valid`` from a header that is not yet transferred while ``rst_core_n``
is low. No miss report is presented from the fall of ``rst_core_n`` until
the core has left reset.

The controller does not need to know which packets were lost. After the
memory reset every parked ray retries and reports its brick again, so the
controller clears its record of queued packets and sends a brick again
whenever it is reported. Miss reports inside the crossing FIFO at the reset
are lost, and the reports that follow the retry replace them.

Frame sequencer
---------------

A ray at pixel (x, y) goes to engine ``(x >> tile_shift) mod 4``. The reorder
buffer has 64 entries, so at most 64 rays and status reads are in flight, and
``cmd_ready`` can stay high for up to two commands beyond those 64. Ray
dispatch holds one queued ray for each engine, so a run of rays for one
engine stalls ray setup once that engine is full. Raster order keeps every
engine supplied for ``tile_shift`` up to 2. With wider tiles the sequencer
interleaves the rays of four neighbouring tile columns. Wider tiles let fewer
engines share a brick and so save fill writes.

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
release 1.3 are those that the views step of runs p25 and t27 wrote. Both
levels' final databases hold the repair of the ECO stage, which stands
between the route and final stages. In p25 it kept its first pass, which
took setup at the slow corner from -0.056 ns to +0.029 ns, and in t27 its
second pass, which took setup at the slow corner from -0.644 ns to
+0.015 ns and the worst hold of the three corners from -0.083 ns to
+0.051 ns (fast).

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
``ray_engine_slow.arrival``,           the partition's mean register arrival of ``clk_core``
``_typ``, ``_fast``                    at each corner (Clocks)
====================================== ======================================================

Open items
----------

Both levels pass sign-off in the whole run (runs p25 and t27). Setup,
hold, electrical, clock slew and port register skew pass at both levels.
Flat timing across both levels passes at both corners (t27 with p25)
with the flat timing script, which carries the partition's reset
exception to its pins: setup +0.015 ns and hold +0.184 ns at the slow
corner, setup +3.310 ns and hold +0.048 ns at the fast corner. Each item below stands in the pending
list of the sign-off configurations or in the README, and affects the chip
as given.

============================ ================================================================
Item                         Effect on integration
============================ ================================================================
RTL after the freeze         The views and figures are those of f7535fe (release 1.3), which
                             holds the RTL of 20c0a29 with its four revisions after freeze
                             (RTL revisions in the Implementation document). Main's RTL
                             adds three revisions, which widen ``fill_miss_data`` to 25
                             bits and the header's frame number to 8 bits. Its partition
                             (run p27) and top (run t30) pass sign-off, but main is not a
                             release: its results come from two commits' flows in one
                             build folder, so no views of it are handed off yet.
clock budget, partition      The project's own clock budget check fails in the partition:
                             its registers spread over 0.454 ns against 0.35 ns at the
                             slow corner and 0.204 ns against 0.2 ns at the fast corner,
                             and banks 2 and 3 are advanced by 0.790 ns against
                             1.0 +- 0.1 ns (p21, p22 and p25). The top's check passes at
                             both corners (t27). Sign-off timing passes with these trees,
                             and the clock figures under Clocks are those built.
placement WNS, partition     The partition's WNS at placement is -0.782 ns against the
                             specification's about -0.43 ns or better, read with the wire
                             models fitted to extraction (p21 and p22). Routed, the
                             partition meets setup at sign-off (+0.029 ns), so the chip
                             sees no effect.
die aspect                   The aspect is 3.19:1 against the required 4:1 (3.6:1 to
                             4.4:1). The outline of 6,028 x 1,890 um fixed at RTL freeze
                             stays for this release.
extra DRC rules, top         The top's sign-off leaves out the kit's extra rules, and they
                             were not run on the final GDS of t27. On t24's GDS, whose
                             flow is t27's up to the ECO stage, they ran to their end
                             with no marker (run d3). On the GDS of t19 the
                             kit's maximal deck was ended for want of memory at 34.3 GB
                             after about 69 minutes, and its back deck reported 16,384
                             Metal1 pin off-grid markers, all inside the kit's
                             RM_IHPSG13_1P_512x64 SRAM within the partitions (run d1). The
                             partition's sign-off runs the extra rules and passes them
                             (p22).
============================ ================================================================
