Kamacite-VR surface renderer specification
==========================================

The surface renderer casts one ray per pixel through an 8-bit echo volume,
finds the first sample at or above a threshold, refines the crossing by six
bisection iterations, takes a central-difference gradient there and shades
the surface with Phong lighting from a table of 16 lights. Four identical ray
engines (``ray_engine``, placed as ``engine_0`` to ``engine_3`` from west to
east) do the sampling. The top level (``renderer``) decodes commands, sets up
rays, moves bricks of volume data into the engines, shades hits and returns
pixels in command order.

The block is built on IHP SG13G2 at 117 MHz. Each engine's brick cache uses
four RM_IHPSG13_1P_512x64_c2_bm_bist, with eight z-consecutive voxels per
word. The staging FIFO uses two RM_IHPSG13_2P_512x32_c2_bm_bist. The
withdrawn RM_IHPSG13_1P_1024x32_c2_bm_bist is used nowhere.

Ports, packet formats and registers are given in the Interface document.

Levels
------

=========== ============== ====== =================== ===========================
Level       Module         Placed Planned instances   SRAMs
=========== ============== ====== =================== ===========================
top         ``renderer``   once   15,000 of its own   2 x RM_IHPSG13_2P_512x32
partition   ``ray_engine`` 4      16,000 each         4 x RM_IHPSG13_1P_512x64
=========== ============== ====== =================== ===========================

RTL freeze
----------

The RTL is frozen at commit 3018df3. Later changes to the RTL are
engineering changes (Engineering change in the Implementation document).
The die outline below is fixed with it as a target. It is the outline that
both levels were routed in: the partition was sized at 52% starting
utilization (standard cells after global placement over the core outside
the banks and their halos), and the top's strip at 30% for routing (Top
level in the Implementation document).

=============================== ============ ============ ============
Outline                         Width        Height       Area
=============================== ============ ============ ============
die (``renderer``)              6,028 um     1,890 um     11.393 mm2
partition (``ray_engine``)      1,472 um     1,281.42 um  1.886 mm2
=============================== ============ ============ ============

The placed instance counts planned under Levels are not met by this RTL
(Measured sizes in the Implementation document). They stay open against it
and are not reached by changing the outline.

The die must have an aspect of about 4:1 (width to height), that is from
3.6:1 to 4.4:1. The frozen outline is 3.19:1 and misses it. It stays for
this release, since the logic is about three times the estimate under Levels
and the top's strip is sized at 30% for the buses that it carries.

Placed instances
~~~~~~~~~~~~~~~~

The counts under Levels were estimates made before the first synthesis.
The corrected plan takes the placed instances of run p14 for the partition
and of run t13 for the top, with fill cells and the four partitions left
out of the top's count. A level must not exceed its corrected plan by more
than 10%. The estimates are kept for comparison only.

=========================== ============ ==============
Level                       Estimate     Corrected plan
=========================== ============ ==============
``ray_engine``, each        16,000       45,400
``renderer``, its own       15,000       72,000
all levels                  79,000       253,600
=========================== ============ ==============

The clock tree counts the tree builder's buffers, load cells and delay
buffers. Repair buffers are the fanout, wire, rebuffer and slew buffers of
timing repair. The port buffers and the SRAMs are counted as other.

=========================== ================== ==================
Kind                        ``ray_engine`` p14 ``renderer`` t13
=========================== ================== ==================
logic                       27,236             35,049
scan flip-flops             5,821              9,259
tie cells                   829                7,667
clock tree                  2,565              3,653
hold cells                  1,275              2,727
repair buffers              7,226              11,882
antenna diodes              144                1,542
other                       350                218
total                       45,446             71,997
=========================== ================== ==================

Synthesis flattens both levels, and most logic cells keep no hierarchical
name. Such a cell is counted with the unit of the cells that its output
drives, or failing that with the unit that drives it. Flip-flops and tie
cells carry their unit in their names.

============================ ====== =============== =========
``ray_engine`` unit          Logic  Scan flip-flops Tie cells
============================ ====== =============== =========
``u_threshold_detector``     10,116 1,030           0
``u_ray_marcher``            7,657  2,219           0
``u_brick_cache``            2,153  1,126           828
``u_trilinear_interpolator`` 3,190  98              0
``u_gradient_unit``          1,377  290             0
``u_brick_tags``             85     46              0
``ray_engine`` itself        2,653  1,011           0
gates and reset synchronizer 5      1               1
============================ ====== =============== =========

============================= ====== =============== =========
``renderer`` unit             Logic  Scan flip-flops Tie cells
============================= ====== =============== =========
``u_shading``                 16,702 1,880           884
``u_setup``                   10,562 1,717           1,696
``u_packer``                  3,603  2,324           2,129
``u_gather``                  1,206  350             343
``u_dispatch``                50     864             856
``u_staging``                 336    506             896
``u_miss``                    656    180             144
``u_fetch``                   485    116             64
``u_decoder``                 312    145             123
``renderer`` itself           1,137  1,173           530
reset synchronizers and flags 0      4               2
============================= ====== =============== =========

The partition is larger than estimated mainly because its logic and scan
flip-flops come to 33,057 against about 14,300, most of them in the
threshold detector and the ray marcher, and because timing repair and the
gated clock trees add 9,791 buffers where about 420 were planned.

The top is larger because its logic and scan flip-flops come to 44,308, led
by the shading unit and ray setup, because every flip-flop without a reset
takes a tie cell (7,667 against the 512 planned for the staging buffers),
and because the nets along the 6,028 um strip need 11,882 repair buffers,
6,051 of them wire buffers. Of the 1,542 antenna diodes, 1,388 stand beside
the partitions' inputs.

Arithmetic
----------

All positions are fixed point with 16 fraction bits. ``floor`` and ``>>`` on
signed values round towards minus infinity. ``clamp(v, a, b)`` is
``min(max(v, a), b)``. Axes are taken one at a time wherever a vector
appears.

Ray setup
~~~~~~~~~

For a ray at pixel (x, y) the origin is::

    P0 = origin + x * step_u + y * step_v        (32-bit signed, s15.16)

The ray is clipped to the box [bound_lo, bound_hi] in units of steps, with 16
fraction bits::

    axis with dir = 0:  the ray misses if P0 < bound_lo or P0 > bound_hi,
                        and the axis gives no limit
    axis with dir != 0: t1 = ((bound_lo - P0) >> 8) * recip
                        t2 = ((bound_hi - P0) >> 8) * recip
                        near = min(t1, t2), far = max(t1, t2)
    t_enter = max(0, near of every limiting axis)
    t_exit  = min(far of every limiting axis)      (no limit: unbounded)
    k0 = (t_enter + 65535) >> 16                   first sample index
    k1 = t_exit >> 16                              last sample index
    n  = min(k1 - k0 + 1, max_samples)

The ray misses, with no sample, if n <= 0, if t_exit < 0 or if k0 > 1023.
Otherwise the engine receives the start position::

    S = clamp(P0 + k0 * dir, -2^25, 2^25 - 1)     (26-bit signed)

and its samples lie at::

    P(j) = clamp(S + j * dir, bound_lo, bound_hi)  for j = 0 to n - 1

The sum ``S + j * dir`` is kept in 28-bit signed arithmetic, which never
overflows. The sample index of P(j) is ``k = k0 + j``.

Engine assignment
~~~~~~~~~~~~~~~~~

A ray at pixel (x, y) goes to engine ``(x >> tile_shift) mod 4``. Sequence
tags are given to rays and status reads in command order, modulo 64.

Bricks and home brick
~~~~~~~~~~~~~~~~~~~~~

Bricks stand on a stride of 11 voxels. Brick coordinate b covers the voxels
11 b to 11 b + 15. The home brick of a position p is::

    home(p) = (floor(p) - 2) div 11     (floor(p) = p >> 16, always >= 2)

so the home cells of a brick are local voxels 2 to 12. A step moves at most
one voxel along each axis, so every voxel needed by the end of a step, by a
midpoint between its two ends, and by a gradient sample around such a
midpoint lies in local voxels 0 to 15 of the home brick of the step's start.
The rules are:

- the first sample P(0) is read from home(P(0));
- sample P(j), j >= 1, is read from home(P(j-1)), the home brick of the start
  of its step;
- the midpoints and gradient samples of a crossing at P(j) are read from the
  same brick as P(j).

A ray therefore needs one brick at a time.

Trilinear sample
~~~~~~~~~~~~~~~~

A sample at position q, read from brick b, uses the local base voxel
``l = floor(q) - 11 b`` (0 to 14 on each axis) and the weights
``w = (q >> (16 - W)) & (2^W - 1)``, where W is the parameter
``WEIGHT_WIDTH`` (6 as built, the nearest to the instance budget). With v(dx, dy, dz) the voxel at
``l + (dx, dy, dz)``::

    lerp_x(a, b, w) = (a * (2^W - w) + b * w) >> (W - 4)     8-bit in, u8.4 out
    lerp(a, b, w)   = (a * (2^W - w) + b * w) >> W           u8.4 in and out

    c(dy, dz) = lerp_x(v(0, dy, dz), v(1, dy, dz), wx)       four x lerps
    d(dz)     = lerp(c(0, dz), c(1, dz), wy)                 two y lerps
    sample    = lerp(d(0), d(1), wz)                         one z lerp

The sample is a 12-bit u8.4 value.

March and crossing
~~~~~~~~~~~~~~~~~~

Samples P(0), P(1), ... are taken in order. The first j with
``sample(P(j)) >= threshold`` is the crossing. A ray with no crossing among
its n samples returns a miss.

Bisection
~~~~~~~~~

The interval starts as ``a = P(j-1), b = P(j)`` with index ``ka = k - 1``,
or ``a = b = P(0)`` with ``ka = k0`` when the crossing is the first sample.
The fraction counters start at ``lo = 0, hi = 64``. Six iterations follow::

    m = (a + b) >> 1, mid = (lo + hi) >> 1
    if sample(m) >= threshold: b = m, hi = mid
    else:                      a = m, lo = mid

The hit position is h = b and the depth is ``min(65535, 64 ka + hi)``.

Gradient
~~~~~~~~

With e the unit vector (65536) along an axis::

    g = sample(clamp(h + e, lo_bound, hi_bound)) - sample(clamp(h - e, lo_bound, hi_bound))

each a 13-bit signed difference, for x, y and z.

Hit record
~~~~~~~~~~

A hit record carries the sequence tag, the hit flag, the depth, gx, gy, gz,
and the three timing fields defined under Figures.

Shading
~~~~~~~

Normal::

    L = gx^2 + gy^2 + gz^2
    L = 0:  n = view
    else:   s = the smallest integer >= 0 with L << 2s >= 2^24
            i = (L << 2s) >> 18                            64 to 255
            n = clamp((g * RSQ[i] * 2^s) >> 17, -256, 256) each axis
    RSQ[i] = isqrt(2^32 div i)

Lighting, over every entry e whose enable bit is set::

    diff(e) = clamp((n . light_dir(e)) >> 8, 0, 256)
    spec(e) = clamp((n . light_half(e)) >> 8, 0, 256)
    p2 = (spec * spec) >> 8,  p4 = (p2 * p2) >> 8
    acc = sum of (kd * diff(e) + ks * p4)
    intensity = min(65535, ambient + (acc >> 4))

The dot products are exact sums of products of the s1.8 components. The
pixel is ``{intensity, depth}`` for a hit and ``{background, 0xFFFF}`` for a
miss.

Samples of a ray
~~~~~~~~~~~~~~~~

A sample is a trilinear result that is used. A ray that misses after n
samples takes n. A ray that crosses at P(j) takes j + 1 march samples, six
midpoints and six gradient samples. The reference model reports this count
for every ray.

Ray engine
----------

Units
~~~~~

======================= =========================================================================
Unit                    Function
======================= =========================================================================
ray marcher             eight ray contexts, bank-cycle scheduler, step along the ray
brick tags              four tags with frame number, slot pins, park and retry, miss reports
brick cache             four ``bank_ram``, fill gather and writes, registered read, z-pair select
trilinear interpolator  seven lerps of ``WEIGHT_WIDTH``-bit weights
threshold detector      crossing compare, two refinement slots, six iterations each
gradient unit           six samples, differences, hit record
======================= =========================================================================

Bank word layout
~~~~~~~~~~~~~~~~

Bank ``x[0] + 2 y[0]`` holds the voxel columns of that parity. The word
address is ``{slot[1:0], y[3:1], x[3:1], z[3]}``, so each bank holds exactly
four bricks in 512 words. Voxel z of a word is in bits ``8 (z mod 8) + 7`` to
``8 (z mod 8)``. A 2x2x2 neighbourhood reads one word from each bank. When
``l_z mod 8 = 7`` the z pair straddles two words, and the sample reads the
second word in the next bank cycle.

Sample pipeline
~~~~~~~~~~~~~~~

===== ===== ====================================================================
Stage Cycle Work
===== ===== ====================================================================
S0    0     scheduler grants a bank cycle and selects the stored word address
            of each bank into the SRAM input registers
S1    1     SRAM access, read data captured in flip-flops beside the pins
S2    2     8:1 z-pair select in each bank's word, four x lerps
S3    3     two y lerps
S4    4     z lerp and threshold compare
===== ===== ====================================================================

A straddling sample occupies two bank cycles and reaches S2 one cycle later.
The SRAM's read data arrives 6.4 ns after its clock at the slow corner, so
nothing else is done in S1.

Every march context and every refinement candidate stores its local
coordinate together with the parts of the bank word addresses, which are
formed when the context or the candidate is written: ``x[3:1]``,
``x[3:1] + x[0]``, ``y[3:1]``, ``y[3:1] + y[0]``, ``z[3]`` and the straddle
bit (``l_z = 7``). Bank b takes ``x[3:1]`` when ``b[0]`` is set and
``x[3:1] + x[0]`` otherwise, and likewise for y with ``b[1]``, so S0 adds
nothing. The scheduler passes the read word of each bank to the brick cache,
which selects the second word of a straddle (from its S1 registers, with the
z half set) or a fill write ahead of it beside the pins.

The banks are clocked 1.0 ns ahead of the partition's registers at the slow
corner and about 0.43 ns ahead at the fast corner (Bank hold in the
implementation document). The table gives the worst path of each stage in
run p15b at placement, with estimated parasitics and ideal clocks, the bank
clock pins advanced by 1.0 ns at the slow corner and by 0.435 ns at the
fast corner, the advance that the clock tree stage of the same run built.
It was made by scripts/bank_stage_budget.tcl from the placement database
and that stage's early clock report. Launch is the clock-to-output delay
of the start point, which for S1 includes the advance and the SRAM access.
Wire is the delay of the wires and of the buffers that repair placed.

===== ====== ===== ======== ======= ======= ============= ========
Stage Corner Check Launch   Logic   Wire    Setup or hold Slack
===== ====== ===== ======== ======= ======= ============= ========
S0    slow   setup 0.416    2.698   4.736   -0.601        0.041
S0    slow   hold  0.286    0.184   0.000   0.966         0.454
S0    fast   setup 0.156    0.956   1.931   -0.192        5.003
S0    fast   hold  0.122    0.072   0.000   0.378         0.202
S1    slow   setup 5.756    0.000   0.451   0.356         1.727
S1    slow   hold  5.004    0.000   0.000   -0.245        5.199
S1    fast   setup 2.038    0.000   0.179   0.137         5.936
S1    fast   hold  1.769    0.000   0.000   -0.098        1.817
===== ====== ===== ======== ======= ======= ============= ========

All figures are in ns. The worst S0 setup path runs from the S5 result's
slot bit (``u_threshold_detector.result_slot_reg``) through the midpoint
grant to ``A_ADDR[5]`` of bank 0, and the S0 hold paths end at ``A_DIN``.
Of its 4.736 ns of wire, about 1.5 ns is the address net from the logic
column to the pin row of channel A. After the clock tree of the same run,
with propagated clocks, that path read -0.354 ns.

Bank-cycle scheduler
~~~~~~~~~~~~~~~~~~~~

Bank cycles are numbered modulo 6. Refinement slot 0 owns cycles 0 and 1,
slot 1 owns cycles 3 and 4. A refining ray issues each midpoint in the first
cycle that its slot owns and uses the second one only if the midpoint
straddles. Every bisection iteration therefore takes exactly 6 cycles. An
owned cycle that its slot does not use is free. Free bank cycles go, in this
order, to gradient samples, to a fill write of a complete group, and to march
samples. March contexts are served round robin. A straddling sample is
granted only if the next bank cycle is free as well. The first cycle owned by
a refinement slot is not free while that slot refines or a crossing waits for
it.

A marching context issues its next sample only after the compare of the
previous one, a loop of 5 cycles, so eight contexts keep every free bank
cycle busy while at least five of them march.

Every grant is one-hot. The round-robin pick is the lowest eligible context
above the one last issued, or else the lowest eligible context. A context
whose compare arrives in the same cycle and lets it go on is served ahead of
that pick unless an eligible context comes before it in round-robin order.
The mask of contexts that come before it depends on registers only (the
last context issued and the compare's context), so the compare result
steers only the last select. Each refinement slot offers both of its
candidates, and the midpoint's compare picks one of them within the slot's
grant. The word address of each bank is an AND-OR of the granted words.

Threshold detector
~~~~~~~~~~~~~~~~~~

A crossing takes a free refinement slot while the other slot is idle or
bisecting after its first midpoint, and never while the other slot is being
loaded, waits for its first midpoint or issues gradient samples. The slot
then issues its first midpoint in its next 6-cycle frame, 3 to 8 cycles after
it was taken, so two first midpoints are at least 9 cycles apart. Until then
the ray keeps its context and its pin and waits. The wait is reported in the
hit record.

From the first midpoint's issue to the hit record a hit takes at most 60
cycles. A gradient sample clamped to a z bound keeps the z voxel of h, so all
six gradient samples straddle when h's voxel does, and the gradient then
needs 12 bank cycles. The worst case is such a hit while the other slot
refines with straddling midpoints. Bisection takes 6 x 6 = 36 cycles. The
other slot's midpoints take 6 cycles of the gradient's span and one more is
lost before that slot's frame, where no straddle can start, so the 12 bank
cycles take 19 cycles. The last sample's read, S2 to S4 and the gradient
difference take 5 more, and the hit record follows at 36 + 19 + 5 = 60.

Brick residency
~~~~~~~~~~~~~~~

Each engine holds four tags, one for each slot: valid, brick coordinate and
frame number. A context pins the slot from which it reads. A marching context
holds one pin, that of its current step's start brick. A refining context
keeps its pin until its hit record has left. A parked context holds no pin.

A ray's brick lookup compares the brick coordinate and the ray's frame number
with every valid tag. A miss parks the context and makes one miss report.
Parked contexts retry after every completed fill into their engine and after
every ``fill_abort``. A retry that misses again parks the context again and
makes a new report, so a report lost to a memory reset is repeated.

A header addressed to the engine (its mask bit set) is applied when all of
these hold:

- the slot has no pin;
- every parked context has retried since the last completed fill;
- the header's frame number is the engine's current frame or the next one.

While such a header waits, a lookup that matches its slot's tag is answered
as a miss, so the context parks and reports the brick, and the slot gains no
new pin. A marching context looks its brick up at every step, so it gives up
its pin at its next step, unless the sample in flight crosses. A refining
context, or one that waits for a refinement slot, keeps its pin until its
hit record has left. At most eight contexts hold the pin, and with ``hit_ready`` high the header is applied at
most 288 cycles after it reaches the engine's input register. The first
hit's first midpoint follows within 8 cycles, and the second hit's at most 9
cycles after that, because its slot is taken only once the first midpoint has
issued. A slot freed by a hit record is taken again at most 60 cycles after
the first midpoint of its last hit. If the other slot then issues gradient
samples, it is taken when they end, at most 54 cycles after that slot's first
midpoint, which is possible only if the two first midpoints are at most 21
cycles apart. With the frame phases, the spacings that these rules allow add
up to at most 219 cycles from the first to the eighth first midpoint (9, then
21 and 45 twice, then 21 and 57). The eighth hit's record is pushed at
most 59 cycles later, the pin is released in the next cycle, and
``fill_accept`` follows one cycle after that, so the bound is 8 + 219 + 59 + 2 = 288. Without this rule a
slot that new rays keep pinning could hold a header off without limit, and
with it the fills of every engine that the header's packet addresses.

Each engine counts the markers that it applies in an 8-bit frame number,
which its miss reports carry and against which it reads a header's 8-bit
frame number. The tags and the rays inside the engine hold the two low bits,
because only the current and the next frame are ever resident. A header two
frames ahead waits until the engine has applied the next marker, so the
memory controller must not send it while a ray of the engine's current frame
still needs a brick that would follow it in the fill stream. Any other
header is late (up to 253 frames, modulo 256) and is accepted at once with a
pulse on ``fill_accept``. Its data words are taken and credited as they
arrive, and nothing is written. This keeps brick fetch from waiting for ever
on an engine that has already left the header's frame.

Applying a header invalidates the slot's tag in the same cycle, so no lookup
can pin the slot afterwards, and pulses ``fill_accept`` once. The engine then
takes the 512 data words, gathers one word for each bank in a buffer of three
groups, and writes all four banks in one bank cycle. Each group written
returns one credit on ``fill_credit``. The tag becomes valid after the 128th
write.

Brick fetch raises ``fill_valid`` only towards the engines named in a
header's mask, so an engine applies every header that it receives. It sends a
header to the engines named in its mask, waits for every
addressed engine's ``fill_accept``, and then sends the data words. It sends
the next group of four words to an engine only while it holds a credit for
it. Every engine starts with three credits.

A frame marker reaches each engine in order with its rays. The engine stops
taking rays, waits until every earlier ray's hit record has left, invalidates
every tag whose frame number differs from the new one, and takes the new
frame number.

A configuration packet reaches each engine the same way, after the top has
drained, and loads the threshold and the bounds.

Partition ports
~~~~~~~~~~~~~~~

All signal ports of ``ray_engine`` are on its north edge, and every one is
registered inside the partition. The ready inputs (``hit_ready``,
``fill_miss_ready``, and ``pix_ready`` at the top) are the exception: each
enables its output register through one gate, because a ready that is first
registered could not hold valid until the transfer.

On the top's side, the last register before every partition input and the
first register after every partition output stand above the partition,
with no logic between register and pin. The handshake is the exception
there too: ``ray_ready``, ``hit_valid`` and ``fill_miss_valid`` enter the
stage's valid register through one gate, ``hit_ready`` and
``fill_miss_ready`` are that register inverted, and ``rst_core_n`` passes
the scan-mode bypass.

The partition's port budgets are counted from the mean clock arrival at its
port registers. The top keeps 5.0 ns of every 8.547 ns period for its strip
register and the wire down to the partition pin, which leaves 3.29 ns inside
for the input buffer and setup.

=========================== ============== ==============
Ports                       Input (max)    Output (max)
=========================== ============== ==============
fill, rays, hits            5.0 ns         5.0 ns
``rst_core_n``              4.0 ns
scan ports (scan_shift)     10.0 ns        10.0 ns
=========================== ============== ==============

=================== ==== ===== ====================================================
Port                Dir  Width Description
=================== ==== ===== ====================================================
``clk_core``        in   1     core clock
``rst_core_n``      in   1     core reset, released through the engine's own ``sync_cell``.
                               Fill words and ``fill_abort`` are ignored at the first two
                               rising edges of ``clk_core`` after the pin rises, and taken
                               from the fourth.
``fill_valid``      in   1     fill word valid
``fill_header``     in   1     the word is a header
``fill_data``       in   64    fill word
``fill_abort``      in   1     discard any pending header and partial brick
``fill_accept``     out  1     one-cycle pulse, a header was applied
``fill_credit``     out  1     one-cycle pulse, one group was written
``fill_miss_valid`` out  1     miss report valid
``fill_miss_ready`` in   1     miss report ready
``fill_miss_data``  out  23    frame number [22:15], brick z, y, x [14:0]
``ray_valid``       in   1     ray packet valid
``ray_ready``       out  1     ray packet ready, high for up to two packets beyond the
                               eight contexts
``ray_data``        in   162   ray packet
``hit_valid``       out  1     hit record valid
``hit_ready``       in   1     hit record ready
``hit_data``        out  81    hit record
``scan_en``         in   1     scan shift enable
``scan_mode``       in   1     scan mode
``scan_in``         in   4     scan chain inputs
``scan_out``        out  4     scan chain outputs
=================== ==== ===== ====================================================

Ray packet (``ray_data``):

=========== ======================================================================
Bits        Field
=========== ======================================================================
[161:160]   packet kind: 0 ray, 1 configuration, 2 frame marker
ray         S x [25:0], S y [51:26], S z [77:52] (s9.16); dir x [95:78], y [113:96],
            z [131:114] (s1.16); n [141:132]; k0 [151:142]; tag [157:152]; frame [159:158]
config      threshold [11:0]; bound_lo x, y, z [83:12] (24 bits each);
            bound_hi x, y, z [155:84]
marker      new frame number [1:0]
=========== ======================================================================

Hit record (``hit_data``):

=========== ===========================================================
Bits        Field
=========== ===========================================================
[5:0]       sequence tag
[6]         hit
[22:7]      depth
[35:23]     gx
[48:36]     gy
[61:49]     gz
[65:62]     largest iteration latency of this hit, saturating at 15
[72:66]     added cycles of this hit, saturating at 127
[80:73]     wait for a refinement slot, saturating at 255
=========== ===========================================================

A miss record has the hit flag low and carries its sequence tag. Its other
fields are zero.

Top level
---------

=============== ==================================================================
Unit            Function
=============== ==================================================================
command decoder packet decode, configuration registers, drain, sequence tags
ray setup       origin, clipping, start position, engine number
ray dispatch    a queue for each engine, and a packet register above each engine
fill staging    fill input registers, two ``staging_ram`` as a 512 x 64 asynchronous
                FIFO, Gray pointers through ``sync_cell``
brick fetch     reads the FIFO on ``clk_core``, decodes headers, broadcasts words,
                counts credits and accepts
miss report     round robin over the engines, a four-entry asynchronous FIFO to
                ``clk_mem``
hit gather      round robin over the four engines' hit ports, status maxima
shading unit    normal, two light entries a cycle, intensity
pixel packer    reorder buffer of 64 entries indexed by sequence tag
=============== ==================================================================

Ray setup accepts one ray every 6 cycles, which keeps 3.5 samples per cycle
supplied while rays average 21 samples or more. Ray dispatch holds one queued
packet and one strip stage for each engine, and stops when the reorder buffer
has no free entry. A ray packet takes the configuration registers as they are
in the cycle in which it enters its strip stage, so a configuration accepted
while the ray waits there applies from the next ray. Shading takes 8 cycles a hit, whatever the number of
enabled lights, so the block reaches 3.5 samples per cycle only while hits
average 28 samples or more (16 march samples with the 12 of refinement and
gradient). The workload's rays take 34 on average.

Resets
------

``rst_core_n`` and ``rst_mem_n`` are active low and asserted asynchronously.
Each is released into its own clock by a two-stage ``sync_cell``, bypassed
when ``scan_mode`` is high.

A core reset clears every ``clk_core`` register, the engines included, and
the read side of the staging FIFO and brick fetch. Its assertion is also
carried into ``clk_mem`` through a ``sync_cell``, and only that synchronized
signal stops the write side. The write side then drops ``fill_ready`` and
writes nothing, while the word counter keeps counting. After the release the
write side discards the rest of a packet that the reset cut, so the FIFO
always restarts at a header.

The frame number of the top and of every engine is 0 after a core reset.
Either reset clears both sides of the staging FIFO and of the miss-report
FIFO. The ``clk_mem`` side of the miss-report FIFO is reset asynchronously
by either reset pin and released through a ``sync_cell`` on ``clk_mem``, so
``fill_miss_valid`` falls with ``rst_core_n`` and no report is transferred
while the core is in reset.

A memory reset clears every ``clk_mem`` register, the word counter included.
Its assertion is carried into ``clk_core`` through a ``sync_cell`` and clears
the read side of the FIFO and brick fetch. Brick fetch then asserts
``fill_abort`` to every engine, which drops a pending header and a partial
brick and returns to three credits. After ``rst_mem_n`` the memory controller
restarts at a header.

``cmd_ready``, ``pix_valid`` and ``fill_miss_valid`` are low while the core
is in reset. ``fill_ready`` is low while the memory side is in reset, and
from the fourth ``clk_mem`` edge after ``rst_core_n`` falls (the fifth where
the fall meets an edge) until both sides have left reset. A word taken in
between belongs to the packet that the core reset cuts and is discarded
with it.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 8 cycles of ``clk_mem`` (80 ns),
which is more than 9 cycles of ``clk_core``. This covers the two-stage synchronizer in
the other clock (3 cycles of that clock with the sampling uncertainty) and
the fill abort, which reaches the engines through two register stages and is
held for 4 cycles.

Figures
-------

The testbench measures these at the ports.

samples_per_cycle
    The sum of the samples of every ray of a workload whose bricks are all
    resident, divided by the cycles from the first ray command's transfer to
    the last pixel's transfer. The target of 3.5 is held on the testbench's
    ``workload`` case, a 48 x 42 grid of rays with every brick preloaded,
    whose rays take 34 samples on average. A sample whose z pair straddles two bank
    words takes two bank cycles, so a workload whose samples straddle more
    often than that case's reaches less.

streaming_samples_per_cycle
    The same with fills of the workload's bricks during rendering.

bisection_cycles
    Status register 0: for each hit, the largest number of cycles from one
    midpoint's S0 to the next midpoint's S0, the sixth iteration counting to
    the cycle after its compare.

hit_extra_cycles
    Status register 1: for each hit, the cycles from the first midpoint's S0
    to the cycle in which its hit record is first presented on ``hit_valid``.
    When hits come faster than the shading unit takes them (one every 8
    cycles), finished records wait in the engine's hit queue and the figure
    includes that wait. The RTL assertion holds the bound of 60 on every
    record that did not wait for the hit port. The workload keeps the shading
    unit below saturation, so its figure is the work of refinement and
    gradient.

refine_wait_cycles
    Status register 2: for each hit, the cycles from its crossing's compare to
    the first midpoint's S0.

The 7-cycle bound on a bisection iteration and the 60-cycle bound on the
added cycles are also checked by assertions in the RTL.
