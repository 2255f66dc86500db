Brick residency model
=====================

The brick residency protocol is checked in two Murphi models before the RTL
of brick tags and brick fetch is relied on. Both run in rumur at the smallest
size at which requests collide: two engines, two contexts in each engine and
two slots in each engine. The message model (``residency_messages.m``)
covers the packets and handshakes between the memory controller, brick fetch
and the engines. The pipeline model (``residency_pipeline.m``) covers one
engine clock by clock, with its tags, pins, contexts, gather buffer and bank
cycles. Both are in ``model/murphi/``.

Message model
-------------

Every agent is a set of rules that fire in any order. The memory controller
picks the brick, the slot and the engine mask of each header
nondeterministically, from the miss reports it holds. Brick fetch sends the
header to the engines in the mask, waits for every ``fill_accept`` and then
sends the data groups, one group to all addressed engines while it holds a
credit for each of them. An engine holds a received header until the apply
rule of the specification is met, gathers groups, writes them, returns a
credit for each write and sets the tag valid after the last write. A
completed fill clears the retry flag of every parked context, and a parked
context with its flag clear looks up again. The command stream places rays
and frame markers into the engine queues, and an engine applies a marker
once all its contexts are free. A memory reset raises ``fill_abort``: brick
fetch returns to three credits, every engine drops its pending header and
partial brick, and the miss reports in flight and those held by the memory
controller are lost.

A message that its receiver does not expect stops the check with an
assertion: a header while a fill is open, data without an applied header,
data of another brick, a group that overruns the gather buffer, and an
accept or credit that brick fetch is not waiting for.

============== ===== ======================================================
Constant       Value Meaning
============== ===== ======================================================
``ENGINES``    2
``CONTEXTS``   2     contexts in each engine
``SLOTS``      2     slots in each engine
``BRICKS``     2
``GROUPS``     2     groups in a brick, for 128
``CREDITS``    1     credits and gather buffer entries, for 3
``RAYS``       2     rays in a run, all to engine 0
``STEPS``      1     bricks visited by a ray
``MARKERS``    1     frame markers, starting at frame 3 to cover the wrap to 0
``ABORTS``     1     memory resets
``PREFETCHES`` 0     headers sent without a report
============== ===== ======================================================

Pipeline model
--------------

One rule fires per ``clk_core`` cycle. Its parameters are the inputs of the
cycle: a header from the memory controller (any brick, any slot), a fill
word, ``hit_ready``, whether the granted sample straddles, the outcome of
each compare (same brick, next brick, crossing, end of ray) and the brick of
a new step or ray. Within the cycle the order is:

1. Every context that needs a lookup compares its brick with the registered
   tags.
2. The header apply rule is evaluated on the registered pins and retry
   flags.
3. The bank cycle (numbered modulo 6) is granted to the second word of a
   straddle, then to a midpoint in its owned cycle, then to a gradient
   sample, then to the write of a complete group, then to a march sample in
   round robin order.
4. Compares, steps, crossings, hit records and new rays update the contexts.
5. A fill word enters the gather buffer, and a new group starts only with a
   credit.

A marching context issues after its previous compare, 5 cycles later or 6
with a straddle. A crossing takes a free refinement slot at the start of the
slot's frame (cycle 0 for slot 0, cycle 3 for slot 1) and issues its
midpoint there. The second owned cycle is used only by a straddling
midpoint. Each sample checks at its grant that its context holds a pin, and
that the pinned slot is valid, not being filled and holds the context's
brick.

============== ===== ==================================================
Constant       Value Meaning
============== ===== ==================================================
``CONTEXTS``   2
``SLOTS``      2
``BRICKS``     2
``RAYS``       2
``STEPS``      2     bricks visited by a ray
``ITERATIONS`` 1     bisection iterations, for 6
``GRADIENTS``  2     gradient samples, for 6
``GROUPS``     2     groups in a brick, for 128
``WORDS``      4     words in a group, one for each bank
``BUFFER``     3     gather buffer entries and credits
============== ===== ==================================================

Properties
----------

========== ========== =====================================================
Property   Model      Form
========== ========== =====================================================
ownership  both       a pinned slot is valid and not being filled, and every
                      sample grant finds the same
data       both       a pinned slot holds the data of the context's brick and
                      frame, and a valid tag holds its own data with no group
                      of another brick
order      messages   every context holds a ray of the engine's current
                      frame, a marker advances the frame by exactly one, and
                      lookups match the frame number as well as the brick
buffer     both       no group arrives while the gather buffer is full
bank       pipeline   no bank cycle is claimed twice
deadlock   messages   no state without an enabled rule except a finished run,
                      and from every state a parked ray can resume and every
                      ray can complete (rumur ``liveness``, which holds when
                      the memory controller can still deliver every report)
========== ========== =====================================================

Results
-------

``make model`` runs both models with rumur and ``cc -O2 -mcx16`` on two
threads. The figures are from that run.

=================== ========= =========== =========== ========
Model               States    Rules fired Check time  Result
=================== ========= =========== =========== ========
residency_messages  8,995,001 37,678,267  374 s       no error
residency_pipeline  1,192,729 7,352,130   167 s       no error
=================== ========= =========== =========== ========

Compiling each verifier takes about 20 s more. The complete target took
about 9 min. The message model grew from 498,563 states when a missed retry
began to make a new report.

Rules decided in the models
---------------------------

Four rules are not in the specification, and without each of them the model
fails. Each one is a constant in its model. Setting it to ``false``
reproduces the counterexample below.

============================= ========== =======================================
Constant                      Model      Rule
============================= ========== =======================================
``WAITING_SLOT_MISSES``       pipeline   While a header waits, a lookup that
                                         matches its slot's tag misses.
``STRADDLE_NEEDS_FREE_CYCLE`` pipeline   A straddling sample is granted only if
                                         the next bank cycle is free. A first
                                         owned cycle is not free while its slot
                                         refines or a crossing waits. A crossing
                                         whose first owned cycle is taken by a
                                         second word waits for the next frame.
``REPORT_AFTER_ABORT``        messages   At ``fill_abort`` every parked context
                                         makes its miss report again.
``DISCARD_PREVIOUS_FRAME``    messages   A header of the engine's previous
                                         frame (current - 1 mod 4) is accepted,
                                         its data words are taken and credited
                                         and nothing is written.
============================= ========== =======================================

Lookup and header apply in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bricks B1 (slot 1) and B0 (slot 0) are resident and both contexts march in
B1. A header for slot 0 arrives in the cycle in which context 1's compare
steps it into B0. In the next cycle context 1's lookup hits slot 0, and the
header is applied because slot 0 had no pin at the start of the cycle. The
tag is invalidated while context 1 is pinned to it, and context 1's next
sample reads slot 0 during the fill (``sample reads an invalid slot``, 27
cycles). The rule first chosen against this blocked the apply in a cycle in
which a lookup hit the header's slot, which left the header without any
priority over new pins. The present rule answers such a lookup as a miss,
so the context parks and the slot gains no pin while its header waits. The bench case steps a ray from a brick in one slot into the brick
of the other slot, while a fill header for that slot arrives. The header
arrival is swept over the ray's 5-cycle march loop, so that it meets the
lookup cycle exactly.

Straddle into an owned bank cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A march sample with ``l_z mod 8 = 7`` is granted in bank cycle 2 and needs
cycle 3 for its second word. In the same cycle the other context's compare
finds a crossing, which takes refinement slot 1 at cycle 3 and issues its
first midpoint there (``owned bank cycle taken by a straddle``, 16 cycles).
Without the decided rule the same conflict also occurs when a slot is
already refining and a march or gradient sample straddles in cycle 2 or 5.
The bench case uses two rays in one engine: one crosses while the other's
march sample straddles in bank cycle 2 or 5, and a second case has a
gradient sample straddle while the other slot refines. The decided rule adds
up to 6 cycles to ``refine_wait_cycles`` and keeps every iteration at
exactly 6 cycles.

Miss report lost at a memory reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ray in engine 0 misses brick 0 of frame 3 and parks. A memory reset
follows before the memory controller has acted on the report. Nothing
reports the brick again, so the ray stays parked and engine 0 never applies
its next marker. This is a deadlock in 7 steps. The bench case parks a ray
with ``fill_miss_ready`` held low, holds ``rst_mem_n`` low for 8 ``clk_mem``
cycles, and releases it. A new miss report for the brick must follow, and
the pixel must return once the brick is filled.

Header of the previous frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Engine 0 is at frame 3 with a ray parked on brick 0. A frame marker reaches
engine 1, which has no rays, and it moves to frame 0. The memory controller
sends brick 0 of frame 3 with mask ``0b0011``. Engine 0 applies the header.
Engine 1 holds it, because 3 is neither its current frame nor the next one.
Brick fetch waits for engine 1's ``fill_accept`` forever, engine 0 gets no
data and its ray stays parked. This is a deadlock in 12 steps. The same
happens when a miss report reaches the memory controller after its ray has
resumed and the engine has moved on. The bench case sends such a header with
a two-engine mask after the marker has reached only the idle engine.

Other choices
-------------

These readings were taken where the specification is silent. None of them
produced a counterexample.

- Brick fetch sends a group only while it holds a credit for every
  addressed engine, because the data words are broadcast.
- A retry that misses makes a new miss report, as in the RTL. Reports of
  one brick and frame from one engine merge, and a report can reach the
  memory controller after its ray has resumed. A parked context whose brick
  has just been delivered can miss it while a header for that slot waits,
  and without this report the message model deadlocks.
- Accepts and credits in flight at a memory reset are lost while brick fetch
  is held in reset, so the reset is modelled as one step.
- A parked context whose retry flag is clear retries at once. The lookup
  that parks a context clears its flag, so it retries once more, and a fill
  that completes in the cycle of a park clears the new context's flag too.
- Lookups of all contexts run in parallel against the registered tags. A
  marching context drops its pin when its compare moves it to another brick.
- A fill write takes a whole bank cycle, and it can use an owned cycle that
  its slot leaves free.

Open points
-----------

The specification lets a header two frames ahead wait in the engine until
the marker. The models have one marker, so this case is not checked. By the
same argument as the previous-frame case it can deadlock. This happens when
the memory controller sends frame f + 2 to an engine that still has a
parked ray of frame f whose brick comes later in the fill stream. Either the
memory controller must not send frame f + 2 to an engine before that
engine's rays of frame f are done, or the engine must discard such a header
as well.

The models count frames modulo 4, as the design did before its frame number
was widened, and they check the discard of the previous frame's header
only. The design's 8-bit frame number, with which an engine discards a
header of any frame that it has left up to 253 frames late (Brick residency
in the specification), is not modelled. A header late by two or three frames
is covered by the testbench alone.

The models show that no sample reads a slot under refill with the waiting
header's slot answering lookups as misses, but they cannot show the bound on
the header's wait (Brick residency in the specification), because the runs
are finite and the liveness properties were removed. A bench case measures
that wait. The same rule lets a memory controller that keeps sending headers
for the slot that a parked ray needs hold that ray off, so the controller's
slot choice (Memory controller in the integration notes) still matters.

Left out
--------

The message model sends rays to engine 0 only. Engine 1 takes headers and
markers. A ray visits one brick, no brick is sent without a report, and
there is one marker and one memory reset. Each of these cuts was needed to
finish in five minutes, and any larger setting ran past it. Moving a pin
from brick to brick is covered only in the pipeline model, and the
three-entry gather buffer only there too. The staging FIFO, the capacity of
the miss report FIFO, configuration packets and core resets are not
modelled.

The pipeline model has one frame number. It has one bisection iteration and
two gradient samples. The pipeline latency between the last gradient sample
and the hit record is not modelled, so a pin is released 5 cycles earlier
than in the RTL. Deadlock is not checked in this model. Rumur's liveness
proof still had 1,233,613 constraints open after 300 s, so the liveness
properties were removed.
