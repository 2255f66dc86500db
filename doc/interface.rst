Interface
=========

The renderer receives ray commands and configuration on one stream, brick
data from the memory controller on a second stream, and returns one pixel for
every ray in command order. All numbers in this document are exact. The
reference model (``model/renderer_model.py``) implements them bit for bit.

Top-level ports
---------------

Every port is registered directly behind its pin.

=================== ====== ========= ======== =========================================
Port                Dir    Width     Clock    Description
=================== ====== ========= ======== =========================================
``clk_core``        in     1                  core clock, 117 MHz
``clk_mem``         in     1                  memory clock, 100 MHz, asynchronous
``rst_core_n``      in     1         async    core reset, active low
``rst_mem_n``       in     1         async    memory reset, active low
``cmd_valid``       in     1         core     command valid
``cmd_ready``       out    1         core     command ready
``cmd_data``        in     64        core     command word
``fill_valid``      in     1         mem      fill word valid
``fill_ready``      out    1         mem      fill word ready
``fill_data``       in     64        mem      fill word
``fill_miss_valid`` out    1         mem      brick miss report valid
``fill_miss_ready`` in     1         mem      brick miss report ready
``fill_miss_data``  out    25        mem      brick miss report
``pix_valid``       out    1         core     pixel valid
``pix_ready``       in     1         core     pixel ready
``pix_data``        out    32        core     intensity [31:16], depth [15:0]
``scan_en``         in     1                  scan shift enable
``scan_mode``       in     1                  scan mode, bypasses reset synchronizers
``scan_in``         in     24                 scan chain inputs
``scan_out``        out    24                 scan chain outputs
=================== ====== ========= ======== =========================================

A transfer happens on every rising clock edge at which both valid and ready
are high. Valid must not depend on ready. Once valid is asserted, the data
must be held until the transfer. The memory controller may withdraw
``fill_valid`` while ``rst_core_n`` is low.

The miss report (``fill_miss_*``) was added to the planned port list so that
the memory controller can learn which bricks a parked ray still needs. See
the design review table.

Scan chains 0 to 6 are on ``clk_core`` in the top level, chain 7 is on
``clk_mem``, and chains 8 + 4e to 11 + 4e are the four chains of ``engine_e``.

Command stream
--------------

``cmd_data[63:62]`` gives the command kind.

====== ================== ===================================================
Kind   Name               Fields
====== ================== ===================================================
0      ray                pixel x ``[9:0]``, pixel y ``[25:16]``
1      configuration      register address ``[47:40]``, value ``[31:0]``
2      frame marker       none
3      status read        status register ``[3:0]``, clear ``[8]``
====== ================== ===================================================

Unused fields must be zero. Rays and status reads produce exactly one pixel
each, in command order. A configuration write or a status read waits until
every earlier ray has produced its pixel and then takes effect. This drain is
the frame boundary, so the active registers are never shadowed.

A frame marker increments the frame number. Fill headers and miss reports
carry it as 8 bits, counted modulo 256 from 0 at a core reset. It does not
drain the top. Each engine drains its own
earlier rays before it applies the marker (see the specification, Brick
residency).

Status reads
~~~~~~~~~~~~

A status read returns a pixel whose 32 bits are the selected status value.
With bit 8 set, the three maxima are cleared after the read.

======== =============================================================
Register Value
======== =============================================================
0        largest bisection iteration latency, in cycles
1        largest number of cycles added per hit by refinement and gradient
2        largest wait of a crossing for a refinement slot, in cycles
3        number of hit records with the hit flag set (32 bits, wraps)
others   zero
======== =============================================================

The maxima are taken over every hit record since reset or since the last
clearing read. Their definitions are given in the specification, under
Figures.

Configuration registers
-----------------------

Values are two's complement where signed. Bits above the stated width are
ignored. Every register resets to zero. Writes to other addresses are
ignored.

======= ============== ===== ======== ============================================
Address Name           Width Format   Meaning
======= ============== ===== ======== ============================================
0x00    origin_x       26    s9.16    camera origin, x
0x01    origin_y       26    s9.16    camera origin, y
0x02    origin_z       26    s9.16    camera origin, z
0x03    step_u_x       20    s3.16    origin step per pixel column, x
0x04    step_u_y       20    s3.16    origin step per pixel column, y
0x05    step_u_z       20    s3.16    origin step per pixel column, z
0x06    step_v_x       20    s3.16    origin step per pixel row, x
0x07    step_v_y       20    s3.16    origin step per pixel row, y
0x08    step_v_z       20    s3.16    origin step per pixel row, z
0x09    dir_x          18    s1.16    ray step vector, x, at most 1.0 in magnitude
0x0A    dir_y          18    s1.16    ray step vector, y
0x0B    dir_z          18    s1.16    ray step vector, z
0x0C    recip_x        24    s15.8    steps per voxel along x, ignored where dir_x is 0
0x0D    recip_y        24    s15.8    steps per voxel along y
0x0E    recip_z        24    s15.8    steps per voxel along z
0x0F    bound_lo_x     24    u8.16    lower volume bound, x
0x10    bound_lo_y     24    u8.16    lower volume bound, y
0x11    bound_lo_z     24    u8.16    lower volume bound, z
0x12    bound_hi_x     24    u8.16    upper volume bound, x
0x13    bound_hi_y     24    u8.16    upper volume bound, y
0x14    bound_hi_z     24    u8.16    upper volume bound, z
0x15    threshold      12    u8.4     surface threshold
0x16    max_samples    10    integer  largest number of march samples per ray
0x17    tile_shift     3     integer  tile width is 2^tile_shift pixels, 0 to 5
0x18    ambient        16    integer  ambient intensity
0x19    material       16             diffuse weight kd ``[7:0]``, specular weight ks ``[15:8]``
0x1A    background     16    integer  intensity of a pixel whose ray misses
0x1B    view           30    3 x s1.8 normal used for a zero gradient: x ``[9:0]``, y ``[19:10]``, z ``[29:20]``
0x40+2e light_dir(e)   32    3 x s1.8 light direction of entry e (0 to 15): x ``[9:0]``, y ``[19:10]``, z ``[29:20]``, enable ``[31]``, bit 30 is ignored
0x41+2e light_half(e)  30    3 x s1.8 half vector of entry e: x ``[9:0]``, y ``[19:10]``, z ``[29:20]``
======= ============== ===== ======== ============================================

The bounds must satisfy 2.0 <= bound_lo < bound_hi <= 250.0 on every axis.
The software keeps every component of the step vector within +-1.0 and
loads each reciprocal as round(256 / dir), saturated to 24 bits.

Fill stream
-----------

A fill packet is one header word followed by exactly 512 data words.

======== ========= ======================================================
Word     Bits      Field
======== ========= ======================================================
header   [63:60]   engine mask, bit e addresses ``engine_e``
header   [59:58]   slot, 0 to 3
header   [57:50]   frame number
header   [14:10]   brick z coordinate
header   [9:5]     brick y coordinate
header   [4:0]     brick x coordinate
data w   [8i+7:8i] voxel (x, y, 8 z3 + i) of the brick, i = 0 to 7
======== ========= ======================================================

Other header bits must be zero. A brick with coordinate (bx, by, bz) holds
the voxels 11 bx to 11 bx + 15 along x, and likewise along y and z. Data
word w (0 to 511) carries the local column x = 2 w[4:2] + w[0], y = 2 w[7:5]
+ w[1], and the eight voxels z = 8 w[8] to 8 w[8] + 7. In other words
``w = {z[3], y[3:1], x[3:1], y[0], x[0]}``, so four consecutive words
go to the four banks at one word address.

The block answers with ``fill_ready`` as its staging FIFO (512 words) fills
and as the engines accept headers. ``fill_ready`` falls when ``rst_mem_n``
is asserted. The core reset reaches the write side through a two-stage
synchronizer and the ready register, so a word can still be taken at the
first three edges of ``clk_mem`` after ``rst_core_n`` falls, or four where
the fall meets an edge. Such a word, a header included, belongs to the
packet that the reset cuts and is discarded with it. ``fill_ready`` then
stays low until both sides have left reset.

Miss reports
~~~~~~~~~~~~

When a ray needs a brick that its engine does not hold, the engine parks the
ray and reports the brick. A report is made once for every parked ray.

========= ===================================================
Bits      Field
========= ===================================================
[24:23]   engine
[22:15]   frame number
[14:10]   brick z coordinate
[9:5]     brick y coordinate
[4:0]     brick x coordinate
========= ===================================================

The memory controller must eventually deliver every reported brick into the
reporting engine, under a frame number equal to the one reported.

Pixel stream
------------

``pix_data[31:16]`` is the shaded intensity and ``pix_data[15:0]`` the depth
in 1/64 of a ray step. A ray that misses gives the background intensity and
depth 0xFFFF. A status read gives its status value on all 32 bits.

Requests that meet on one resource
----------------------------------

================================= ===================================================
Case                              Outcome
================================= ===================================================
fill write and sample, one bank   Refinement midpoints take their owned bank cycles,
                                  then gradient samples, then fill writes of a complete
                                  group, then march samples. A sample never reads a
                                  slot whose tag is invalid.
header and pinned slot            The header waits in the engine until the slot has
                                  no pin and every parked ray has retried since the
                                  last completed fill. Meanwhile lookups of the slot's
                                  brick miss, so the wait is bounded (Brick residency
                                  in the specification). Data follows only after
                                  every addressed engine has accepted.
configuration and rays in flight  The write waits until every earlier ray has produced
                                  its pixel. Later commands wait behind it.
status read and rays in flight    As for a configuration write.
frame marker and fills            Headers of the engine's current frame and the next
                                  one are applied. A header two frames ahead waits
                                  until the engine applies the marker. Any other
                                  header is taken and discarded. At the marker
                                  every tag of another frame than the new one is
                                  invalidated.
two rays for one engine context   Rays are taken in command order into free contexts.
core reset in mid-transfer        See the specification, Resets.
memory reset in mid-transfer      See the specification, Resets.
================================= ===================================================
