Design review
=============

The architecture of the renderer was reviewed before design work by reviewers
who had only the requirements and the architecture description. They worked
concrete cases through it by hand in ordinary operation (O), at limits,
errors and mode changes (L) and against the budgets (B), without simulating
anything. A second review of the architecture as fixed worked six more cases
(R). The specification and the Interface
document contain the fixes listed below.

The last column names what covers each finding. Testbench runs are given by
their test name (workload, streaming, geometry, frames, lights, reset_core,
reset_mem, reset_both, backpressure, residency, header_wait). The Murphi models of the brick residency
protocol are residency_messages and residency_pipeline. The RTL assertions
check the 7-cycle bisection iteration and the 60 added cycles per hit in all
testbench runs. The figures named here are those of the specification, under
Figures.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - Rays went to whichever engine had a free context, so the engine that
       needed a brick depended on synchronizer timing and the memory
       controller could not know where to send it. A parked ray at the head
       of the reorder buffer then stopped all output.
     - serious
     - Each ray goes to the engine named by its tile column, fill headers
       carry an engine mask, and the controller must deliver every brick that
       a parked ray needs. Miss reports were added later (R1).
     - residency_messages, streaming
   * - O2
     - With a step of one voxel along z, samples at 13.5 and 14.5 fall in
       bricks 0 and 1, bisection settles at 13.8, and the z-1 gradient sample
       needs brick 0, whose slot may already hold another brick.
     - serious
     - The first architecture pinned the current and the previous brick.
       This was replaced by the stride of 11 and reads from the step's
       start brick (R2).
     - geometry, residency_pipeline
   * - O3
     - A straddling march sample started in a free slot holds the banks
       in the cycle that the next midpoint needs, and the iteration takes 8
       cycles.
     - serious
     - The scheduler allocates bank cycles. Each refinement slot owns two
       cycles of a 6-cycle frame, and gradient samples go ahead of march
       samples.
     - RTL assertion (7 cycles), bisection_cycles in workload
   * - O4
     - With rays in any engine, each brick went into all four engines. That
       is 512 write cycles per brick, 20% of the bank cycles, and 3 GB/s of
       fill data against 800 MB/s at the port.
     - serious
     - Tile dispatch and masked headers, so a brick goes only to the engines
       that need it. The rate is specified with bricks resident and the
       streaming rate is a second figure.
     - workload, streaming
   * - O5
     - At one light entry per cycle, 16 lights make shading 16 cycles a hit
       (2.6 samples per cycle for 30-sample rays). One detector per engine
       caps it below 0.875 samples per cycle for rays under 20 samples.
     - serious
     - Two light entries per cycle (8 cycles a hit) and two refinement slots
       per engine.
     - lights, workload
   * - L1
     - With ``pix_ready`` held low, dispatch stops while fills go on. A later
       ray finds its brick evicted, parks and holds the head of the reorder
       buffer for good.
     - serious
     - Slot pins, headers applied only to unpinned slots and answered by
       ``fill_accept`` before data follows, tile dispatch, and the residency
       protocol model-checked before its RTL.
     - residency_messages, residency_pipeline, backpressure
   * - L2
     - A core reset 300 words into a brick cleared the FIFO, the controller
       went on at word 301, and brick fetch read voxels as headers from then
       on. A release seen in one clock could also drop a word on the other
       side.
     - serious
     - A word counter on ``clk_mem``, cleared only by ``rst_mem_n``,
       discards the rest of a cut packet. Each side is released by a
       synchronizer in its clock. The controller restarts at a header
       after ``rst_mem_n``. Refined by R5 and R6.
     - reset_core, reset_mem, reset_both
   * - L3
     - An oblique view puts most ray origins outside the volume, which an
       unsigned position cannot hold. A surface at z = 0.6 puts the z-1
       gradient sample at -0.4.
     - serious
     - Signed positions, rays clipped to the bounds in ray setup with
       reciprocals loaded with the camera, and gradient samples clamped to
       the bounds.
     - geometry
   * - L4
     - A header for the slot of a refining ray invalidated it at once, and
       the next midpoint parked for about 600 cycles. A 10-cycle gradient
       burst with straddles also met two fill groups.
     - serious
     - A refining ray keeps its pin until its hit record has left. Fill
       writes take only free bank cycles, and the worst case of 60 added
       cycles counts six straddling gradient samples.
     - residency_pipeline, residency run (headers swept over pinned
       slots), header_wait run (header for the slot of refining rays), RTL
       assertion (60 cycles), hit_extra_cycles in workload and
       straddle_hits
   * - L5
     - Tags carried no frame. In 4D imaging a brick of frame N+1 with the
       same coordinate either overwrote one still in use or matched beside
       it.
     - serious
     - A frame number in tags, headers and rays, advanced by the frame
       marker. Widened to two bits by R3. Headers and miss reports carry
       8 bits, so that a packet sent late for a report is discarded rather
       than held or applied to a later frame.
     - frames, late_report, residency_messages
   * - B1
     - At one sample per voxel a brick yields 2,197 samples and costs 128
       write cycles, which leaves 0.845 samples per cycle per engine before
       any other loss.
     - serious
     - As O4. The target of 3.5 applies with bricks resident, and the
       streaming rate is reported beside it.
     - workload, streaming
   * - B2
     - Two rays crossing together made the second wait 49 to 59 cycles, and
       a straddling gradient burst with fill writes made 61.
     - serious
     - Two refinement slots with owned bank cycles, first midpoints at
       least 9 cycles apart, and a worst case of 60. The 60 cycles count
       from the first midpoint, and the wait for a slot is specified and
       reported separately.
     - RTL assertion (60 cycles), hit_extra_cycles and refine_wait_cycles
       in workload, straddle_hits
   * - B3
     - About one hit in 8 to 13 has its last two samples in different
       bricks, and a header for either slot made the next midpoint miss.
     - serious
     - As O2 and L4.
     - geometry, residency_pipeline, RTL assertion (7 cycles)
   * - B4
     - The 512x64 macro needs about 1.0 ns of hold on ``A_DIN`` and 0.9 ns
       on ``A_ADDR`` at the slow corner, some 300 to 600 delay cells per
       engine. Partition inputs are about 0.7 ns short once the partition's
       tree latency is counted.
     - minor
     - The banks are clocked about 1.0 ns early (0.42 ns at the fast
       corner) by a branch of their own from the partition's clock port
       (Implementation, Bank hold). The top's tree advances each partition
       clock pin by the insertion delay of the partition's views (2.72 ns
       slow, 1.33 ns fast in run t6).
     - run p8: bank input hold slack +0.246 ns (slow) and +0.070 ns (fast)
       after the clock tree. The routed partition still misses hold by
       0.159 ns at the fast corner between marcher registers, the top is not
       routed and flat timing has not run, so the finding is open.
   * - B5
     - Clock trees, ties for the 207 tied pins of each bank, and hold cells
       add about 1,700 instances per engine after synthesis.
     - minor
     - The budget counts placed instances. ``WEIGHT_WIDTH`` is set from the
       first synthesis count plus the growth measured at the first
       placement. A size still off after that is corrected in the
       specification, not padded or cut.
     - placed-instance count of the first placement of ``ray_engine``
   * - R1
     - Parked rays hold no pin, so a brick can be evicted before its ray
       uses it. The memory controller cannot know which brick to resend,
       and the head of the reorder buffer never completes.
     - serious
     - Miss reports to the memory controller (``fill_miss_*``). A header is
       applied only after every parked context has retried since the last
       completed fill.
     - streaming, residency run, residency_messages, residency_pipeline
   * - R2
     - With a stride of 13 and pins on the current and previous brick, a
       diagonal crossing needs a third brick for its gradient. The x+1
       sample needs voxel 16 of brick (0, 0) and the y-1 sample needs voxel
       12 of brick (1, 1). Parking also drops the previous brick.
     - serious
     - A stride of 11 with home cells 2 to 12. The end sample of a step, its
       midpoints and its gradient are read from the step's start brick, so
       one pin is enough.
     - geometry, residency_pipeline
   * - R3
     - A one-bit frame tag lets a brick from two frames earlier match.
     - serious
     - A two-bit frame number. At a marker the engine drains its earlier
       rays and invalidates the tags of other frames. Headers more than one
       frame ahead wait.
     - frames, residency_messages
   * - R4
     - The engines could not stall fill data, so the three-group gather
       buffer overflows while two refining rays own 4 of the 6 bank cycles.
       Fill priority could also push a hit to 62 cycles.
     - serious
     - Each engine returns a credit for each group written. Fill writes rank
       below gradient samples and above march samples.
     - residency_pipeline, backpressure, streaming, RTL assertion (60
       cycles)
   * - R5
     - A core reset alone, falling just before a ``clk_mem`` edge, cleared
       ``fill_ready`` asynchronously while the controller still sampled it
       high. The word counter then stayed one word off for good.
     - serious
     - The assertion of the core reset is synchronized into ``clk_mem``, and
       only that signal stops the write side. The counter keeps counting
       and discarding.
     - reset_core, reset_both
   * - R6
     - A memory reset alone cleared brick fetch while an engine kept its
       pending header. Brick fetch then took that header's later accept as
       the accept of the next header.
     - serious
     - ``fill_abort`` into the engines on a memory reset drops a pending
       header and a partial brick before brick fetch restarts.
     - reset_mem, residency run (memory reset with rays parked),
       residency_messages

Changes to the architecture
---------------------------

The specification departs from the reviewed architecture in the points
below. Each change answers a case of the table above, or a gap that the
architecture left, and is covered in the same way.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Change
     - Case it answers
     - Covered by
   * - Bricks on a stride of 11 with home cells 2 to 12. Each sample after
       the first is read from the home brick of its step's start.
     - R2, and O2 and B3 in place of the two pins of the first
       architecture. At one sample per voxel a brick now yields 1,331
       samples, so the streaming estimate falls from 0.845 to 0.819 samples
       per cycle per engine (1,331 / (1,331 x 1.125 + 128)). The resident
       rate is not affected.
     - geometry, streaming, residency_pipeline
   * - One pinned brick per context, held by a refining ray until its hit
       record has left.
     - R2. A third brick is never needed, and a parked context loses
       nothing by holding no pin.
     - residency_pipeline
   * - Two-bit frame numbers. At a marker each engine drains its earlier
       rays and invalidates the tags of other frames.
     - R3, L5
     - frames, residency_messages
   * - Headers more than one frame ahead of an engine are held until it
       applies the next marker.
     - R3. Tags then hold only the current and the next frame, so two bits
       cannot alias.
     - frames, residency_messages
   * - Fill credits from the engines, three per engine at the start. Fill
       writes rank below gradient samples and above march samples.
     - R4. The gather buffer cannot overflow and a fill write never delays
       a refinement or gradient sample.
     - residency_pipeline, backpressure, RTL assertion (60 cycles)
   * - A header is applied only after every parked context has retried
       since the last completed fill.
     - R1. A brick delivered for a parked ray cannot be overwritten before
       that ray has looked it up.
     - streaming, residency_messages, residency_pipeline
   * - Miss report port ``fill_miss_*`` at the top (19 bits, with the
       engine) and in the partition (17 bits).
     - R1, O1. The controller learns which bricks parked rays need.
     - streaming, residency_messages
   * - ``fill_abort`` into the partition on a memory reset.
     - R6
     - reset_mem, residency_messages
   * - The assertion of the core reset is synchronized into ``clk_mem``.
       A core reset no longer clears the write side of the staging FIFO.
     - R5, L2
     - reset_core, reset_both
   * - Status reads (command kind 3) return the latency maxima and the hit
       count as pixels.
     - The architecture had the testbench measure the iteration latency, the added
       cycles and the slot wait, which occur inside an engine and cannot be
       seen at the ports.
     - workload
   * - Timing fields in the hit record (iteration latency, added cycles,
       slot wait).
     - As for status reads. Each engine measures its hits and the top keeps
       the maxima.
     - workload
   * - While a header of the engine's current or next frame waits, a lookup
       that matches its slot's tag misses (at first: no header is applied in
       a cycle in which a lookup hits its slot).
     - Model checking of the engine pipeline: a context stepped into the
       slot in the same cycle in which a header for it was applied, and the
       next sample read a slot that was being filled. The first rule left a
       waiting header without priority over new pins.
     - residency_pipeline, residency_messages
   * - While a header waits for its slot, lookups of the slot's brick miss,
       so the slot gains no new pin.
     - A slot that new rays kept pinning could hold a header off without
       limit, and with it the fills of every engine that its packet
       addressed. With ``hit_ready`` high the header is now applied at most
       288 cycles after it reaches the engine.
     - header_wait run, which fails on the RTL of 3018df3
   * - A straddling sample is granted only if the next bank cycle is free.
     - Model checking of the engine pipeline: a march sample that straddled
       in cycle 2 took cycle 3, which a crossing had just claimed for its
       first midpoint.
     - residency_pipeline, RTL assertion (7 cycles)
   * - Parked contexts retry after a fill abort and report again on a miss.
     - Model checking of the messages: a miss report lost to a memory reset
       left its ray parked for ever.
     - residency_messages
   * - A header of another frame than the engine's current or next one is
       taken and dropped.
     - Model checking of the messages: a two-engine header for a frame that
       one engine had already left waited for ever for that engine's accept.
     - residency_messages

Review of the RTL revisions
---------------------------

The three RTL revisions made after freeze (the header-wait bound in brick
tags, the S0 restructure and the top's boundary registers, listed under RTL
revisions in the Implementation document) were reviewed against the
requirements and the specification alone, with the change and its stated
reasons. The S0 restructure was compared with the frozen RTL in a
differential Verilator simulation of the marcher, threshold detector and
brick cache: 28 runs of about 4.27 million cycles in all, weight widths 6, 8
and 10 and 150 resets in mid-traffic, with no mismatch at any bank pin, S2
output or signal between the units. Assertions in the same runs held the
grant one-hot and ``second_cycle`` equal to the cache's second issue. The
address coding was checked exhaustively against the frozen formula (65,536
cases, no error). A reduced engine with the real marcher, tags, cache and
detector and a modelled interpolator and gradient unit applied a header for
a brick with eight marching rays after 13 to 16 cycles, where the frozen RTL
waited 1,048 to 1,384 cycles. With eight contexts crossing as the header
arrived the longest wait was 239 cycles in about 80 trials, which depends on
the gradient model. No functional bug was found. The findings below are
risks and gaps, and the last column gives what covers each one or says that
it is open.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Kind
     - Finding
     - Covered by
   * - risk
     - A header that repeats the brick already valid in its slot still
       closes the slot, so every ray that uses the resident brick parks and
       reports it (8 misses in a unit testbench). The memory controller can
       send such a header after serving two reports of one brick.
     - Open. The specification's rule makes these lookups miss, so no
       port test can hold the RTL to anything else. Either the rule is
       changed to keep a slot open when the header's key equals its tag, or
       the controller's duties exclude such headers.
   * - risk
     - Rays in the brick being replaced now park and report it while its
       header waits, so the controller is asked to fetch back the brick it
       evicts (8 reports in 16 cycles in the reduced engine), which can
       thrash when an engine works on more than four bricks.
     - Partly. The streaming figure (0.622 samples per cycle) and the
       resident figure (3.567) are unchanged in run c1, but the lights run
       now makes 50 miss reports where run p14's made none. A workload whose
       rays cross more than four bricks per engine was not run.
   * - risk
     - The 288-cycle bound on a header's wait has no testbench assertion,
       and its derivation leaves out a previous fill still being written and
       a crossing made by a sample that was in flight when the header
       arrived.
     - header_wait run (17.6 cycles). Open: an assertion of the bound in
       every run, as for the 7-cycle and 60-cycle bounds, and the crossing
       case on the whole engine.
   * - spec mismatch
     - A ray packet now carries the configuration of the cycle in which it
       enters its strip stage, not of its transfer to the engine. The two
       differ when a configuration is accepted while a ray waits in a
       stage.
     - The specification (Top level) now states the new behaviour, which
       is the one that is correct for the ray. Open: a directed top case
       that changes the direction while a ray waits.
   * - risk
     - ``fill_miss_valid`` of each engine also drives the enable of the miss
       report's stage clock gate, a clock-gating check that the port budget
       does not cover.
     - Top static timing of the whole run on the current RTL, at the gates
       ``u_miss/g_engine[*].u_stage_gate``.
   * - risk
     - The S0 grant still depends on ``second_cycle`` through the owned
       midpoint, and the registered compare result still reaches the bank
       enable and the cache's write select, so the restructure leaves the
       specification's named worst S0 path in place.
     - Partition static timing of the whole run on the current RTL.
       Function is unchanged (differential simulation above).
   * - risk
     - The stored address code adds a subtract and two increments after
       late selects in the threshold detector and the marcher.
     - Partition static timing of the whole run on the current RTL.
   * - style
     - The comments added by the revisions are long capitalised paragraphs,
       unlike the rest of the RTL.
     - Open. They are left until the next RTL revision, since a change to
       any RTL file reruns both levels.

The copy of the S2 z-pair select register for each bank channel, made after
this review, was reviewed in the same way. The old and new brick cache ran
side by side on random stimulus (8 seeds, 689,393 cycles, 3,200
asynchronous resets in mid-traffic, ``scan_en`` high in about 5% of cycles)
with no mismatch at any port and both copies equal to the old register in
every cycle. A copy that loaded without ``s1_valid`` was caught. Yosys with
``read_slang`` kept both copies under their ``keep`` attribute (16 select
flops against 8). No functional failure was found.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Kind
     - Finding
     - Covered by
   * - risk
     - The change was justified with timing from before it. Its two repair
       buffers account for about 1.3 ns of the -2.286 ns path in run p16,
       so the gain is known only once the changed RTL is routed.
     - Placement and a global route of run p15d. Open: a routed run.
   * - risk
     - After a scan load the two copies can differ until the next
       ``s1_valid`` cycle or reset. The chains gain 8 flops per engine.
     - Function from reset is unchanged (simulation above). Scan shift is
       covered by the scan shift simulation of the next whole run.
   * - note
     - ``s2_z_select`` becomes a 14-bit bus and ``s2_straddle`` 2 bits, so
       a constraint or script that names them must name both copies.
     - Partition flow through global placement in CI, which fails on a
       constraint that matches nothing.
   * - note
     - The change edits the RTL after freeze directly rather than as a
       patch on the frozen design. Closure takes its RTL revisions this
       way, each with its reason in the commit and a review, and lists
       them under RTL revisions in the Implementation document.
     - This table.
