Mutation check survivors
========================

The sign-off mutation check draws 30 mutants over all modules at each level
and needs 26 caught, and 20 more in control logic with 14 caught. On the
RTL of main (ef0bfe0) the partition catches 26 of 30 with the bench of
e604dce, which makes the marching ray of header_blocked wait in context 6.
On the RTL of cedbc72 the partition caught 25 of 30 and the top 26 of 30.
The last section records the state on the frozen RTL of 3018df3.

RTL of ef0bfe0
--------------

The partition was run on one core with ``signoff run signoff/ray_engine.toml
--only design,bench,coverage,mutants -j 1 --out
build/signoff_mut3_ray_engine`` (signoff 1.6d) on the clean tree of e604dce.
Design, bench and coverage passed, and both bars of the mutation check were
met.

=============== ============== ============== ===============================
Bench           All (26)       Control (14)   Mutants check
=============== ============== ============== ===============================
6866ba0         25 of 30       18 of 20       header_wait run only, below
e604dce         26 of 30       18 of 20       1921 s, fails on pending row
=============== ============== ============== ===============================

The check still fails, on its item ``pending/*``: "nothing fails under the
pending row ray_engine:mutants: remove the row". The row in signoff/pending
(25 of 30 in run p16) no longer applies and must be removed.

The bench of 6866ba0 was not run whole on this RTL. The two benches differ
only in the header_wait run, so that run of the older bench was repeated on
the mutated netlist of this check for the mutants that the newer bench
caught first in header_wait (7, 27, 94 and 108) and for every survivor (3,
14, 25, 29, 90 and 96). Mutant 27 passed and so did every survivor, while
7, 94 and 108 failed. The other eleven runs are the same in both benches.

The S2 select copies of ef0bfe0 add one expression to the draw
(brick_cache.sv:315, now mutant 23, caught by reset_mem), so the numbers
from 23 on are one higher than on cedbc72. The pins mutant of context 6 is
now 27, and ``fill_complete`` and ``unclamped_q`` are 25 and 29. The draw
also now takes slot 0 for survivor 14 (slot 1 before) and context 3 for
control mutant 96 (context 2 before).

The bench check took 27.7 s of simulation over the twelve runs, against the
limit of 40 s, and the header_wait run grew from 230 to 270 us of simulated
time (3.4 s). Coverage reached 98.43% of lines (875 of 889) and 96.46% of
branches (354 of 367), with the same 13 lines and branches left uncovered
as on cedbc72. The select copies account for the larger totals.

Test changed on ef0bfe0
~~~~~~~~~~~~~~~~~~~~~~~

==================== =========================================================== ====================
Test                 What it checks                                              Drawn mutant caught
==================== =========================================================== ====================
header_blocked       as on cedbc72, but the seven crossings cross at their first 27
(header_wait)        sample, and three passes send the marching ray seventh,
                     behind six crossings, with the header 40, 50 and 60 cycles
                     after the last ray. Every pass must also give a miss
                     report of the marching ray's brick.
==================== =========================================================== ====================

A crossing at its first sample takes a refinement slot about 8 cycles after
it is loaded, so the first three rays of a pass cross before both slots are
busy. The later crossings hold back their straddling samples as the
marching ray does, and they come before it in round-robin order. Each of
them takes a slot again as soon as it crosses, so the marching ray sent
seventh waits over 100 cycles for its first sample. With eight rays the
engine's eight contexts are all in use. A trial bench with probes on the
contexts and the bank writes showed the ray sent seventh in context 6. In
the first pass that sends it there, with the fault below, it waited 104
cycles for its first sample. The header was applied 12 cycles into that wait,
the refill wrote the tenth group (local voxels 2 and 3 in x and y at z 7,
the words of that sample) 58 cycles later, and the sample was issued 92
cycles after the header.

On an RTL copy with ``state[c] == CONTEXT_READY`` inverted in the pins of
context 6 only (ray_marcher.sv:694), built with Verilator as the check
builds its mutants and run with assertions off, the header_wait run failed
in the first and third passes that send the ray seventh: pixel ``04b00001``
for the miss ``0123ffff``, and no report of brick ``0c80``. The second of
those passes starts without the marching ray's brick, because the ray that
hit did not report it. A bench built around the mutated netlist of the
cedbc72 check failed in the same way with its mutant 26, and in this run
the check caught it as 27, also in header_wait. On the RTL of ef0bfe0 every
run passes.

In trials with the comparison inverted in one context at a time and the
marching ray sent in each of the eight places of a pass (header 0 to 95
cycles after the last ray, in steps of 5), the ray sent first, second,
third, seventh or eighth was caught over windows of 40 to 75 cycles of
delay. Sent fourth to sixth, it was caught only at two or three scattered
delays between 70 and 135 cycles, because fewer held-back crossings come
before it in round-robin order. Only the seventh place was kept, to hold
the bench's time.

Survivors at the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~

=== ====================================================== =========================================================
No. Change                                                 Reason
=== ====================================================== =========================================================
3   bit 2 of ``value + 1`` stuck at 0 where a queued       As on cedbc72: only the wait of a record behind the hit
    record enters the hit port register                    port shows it, and the specification gives no figure
    (gradient_unit.sv:81)                                  for that wait.
14  slot 0 keeps the previous hit's iteration maximum      Every iteration takes exactly 6 cycles (Bank-cycle
    (threshold_detector.sv:426)                            scheduler), so the kept maximum equals the new one.
25  ``fill_complete`` never reset (brick_cache.sv:128)     A one-cycle pulse that the clock clears during any reset
                                                           of the specified length.
29  ``g_context[3].unclamped_q`` never reset               Written when a ray is loaded into the context, before it
    (ray_marcher.sv:559)                                   is read.
=== ====================================================== =========================================================

The control draw leaves 90 (``state[c] == CONTEXT_WAIT`` inverted in
``wait_cycles``, one context) and 96 (``context_load[3]`` stuck at 1 for
``request_hit``), as on cedbc72 but with 96 in context 3. No test was
written for them in this round.

RTL of cedbc72
--------------

Each level was run on one core with ``signoff run signoff/LEVEL.toml --only
design,bench,coverage,mutants -j 1`` (signoff 1.6d), into
``build/signoff_mut_ray_engine`` and ``build/signoff_mut_renderer`` on the
bench of cedbc72, and into ``build/signoff_mut_ray_engine_after`` on the
bench of 2c4477d, which adds the two tests below. Design, bench and coverage
passed in every run.

=========== ============= ============== ================= ==================
Level       Bench         All (26)       Control (14)      Mutants check
=========== ============= ============== ================= ==================
ray_engine  cedbc72       25 of 30       18 of 20          3688 s, open
ray_engine  2c4477d       25 of 30       18 of 20          4177 s, open
renderer    cedbc72       26 of 30       15 of 20          6978 s, pass
renderer    2c4477d       not run        not run
=========== ============= ============== ================= ==================

At the partition one mutant was proved equivalent (6, ``s4_kind_q`` never
reset) and two were set aside and redrawn (8 and 12). The header-wait
revision of the brick tags removed the logic of the frozen RTL's survivor 4
(``slot_looked_up``), so the partition catches one more than on 3018df3
with the same kinds of survivor. The top's rerun on 2c4477d was not made in
the time available.

Coverage is unchanged by the new tests: the partition reaches 98.42% of
lines (871 of 885) and 96.43% of branches (351 of 364), the top 99.16%
(1,892 of 1,908) and 98.15% (956 of 974). The partition's runs took 29.2 s
of simulation on cedbc72 and 26.7 s on 2c4477d in the bench check, whose
time on a shared core varies by some seconds. The header_wait run grows from
131 to 230 us of simulated time.

Tests added on cedbc72
~~~~~~~~~~~~~~~~~~~~~~

==================== =========================================================== ====================
Test                 What it checks                                              Drawn mutant caught
==================== =========================================================== ====================
lone slot waits      the lone crossings of the small case must show three        none
(lights)             consecutive slot waits, because the slots' frames start
                     three cycles apart and the crossings' compares fall at
                     every phase
header_blocked       a marching ray of engine 0 at local z 7, whose samples all  none
(header_wait)        straddle, sent ahead of seven crossings that keep both
                     refinement slots busy, with a header for its slot carrying
                     a brick from inside the solid at six delays. The ray pins
                     its slot while its sample waits for a bank cycle, so its
                     pixel must stay a miss.
==================== =========================================================== ====================

Both tests were seen to fail on the RTL with the fault applied to every
ray context, built from a copy of the sources with Verilator and run with
assertions off as the check runs its mutants. With ``state[c] ==
CONTEXT_WAIT`` inverted for all contexts the lone waits read 255 to 255.
With ``state[c] == CONTEXT_READY`` left out of the pins of all contexts,
two of the six header_blocked passes returned a hit (``04b000c1``) for the
miss ``0123ffff``. Both pass on the RTL of cedbc72 (lone waits 5, 6 and 7,
ten, sixteen and eleven times).

The drawn mutants are narrower. Each inverts the comparison of one ray
context only, and neither test reaches that context: a lone ray always
takes context 0, and the marching ray of header_blocked takes context 0
when it is sent first. Drawn mutant 26 is in context 6 (found from the
check's netlist). A version of header_blocked that sends the marching ray
after 0 to 7 crossings, so that it waits once in every context, with the
header at three delays (24 passes), passed with the drawn mutant 26 in a
bench built around the check's mutated netlist, so it was not kept. Drawn
mutant 90 was run the same way on the lights run and passed (waits 5 to
7). Both tests stay in the bench, since each finds its fault in context 0.

Survivors at the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~

=== ====================================================== =========================================================
No. Change                                                 Reason
=== ====================================================== =========================================================
3   bit 2 of ``value + 1`` stuck at 0 where a queued       A record that waited in the hit queue reports 4 fewer
    record enters the hit port register                    added cycles when its count leaves the queue at 3 to 6
    (gradient_unit.sv:81)                                  modulo 8. Only status 1 shows it, and the specification
                                                           gives no figure for the wait of a record behind the hit
                                                           port, so no exact value can be required.
14  slot 1 keeps the previous hit's iteration maximum      Every iteration takes exactly 6 cycles (Bank-cycle
    (threshold_detector.sv:426)                            scheduler), so the kept maximum equals the new one.
24  ``fill_complete`` never reset (brick_cache.sv:128)     A one-cycle pulse written on every clock edge. Its inputs
                                                           are held in reset, so the clock clears it during any
                                                           reset of the specified length.
26  ``state[c] == CONTEXT_READY`` inverted in the pins,    A header can be applied while that context waits for a
    context 6 (ray_marcher.sv:694)                         bank cycle on the slot, and the pixel changes only if
                                                           the refill writes the words of its sample first. The
                                                           fill writes the brick's words in column order at about
                                                           one group every 6 cycles, so the wait must run past
                                                           about 60 cycles at a low column. header_blocked reaches
                                                           this in context 0 but not yet in context 6.
28  ``g_context[3].unclamped_q`` never reset               Written when a ray is loaded into the context, before it
    (ray_marcher.sv:559)                                   is read.
=== ====================================================== =========================================================

In the control draw, 90 (``state[c] == CONTEXT_WAIT`` inverted in
``wait_cycles``, one context) is answered by the lone slot waits in
context 0 only, as above. 96 (``context_load[2]`` stuck at 1 for
``request_hit``) replaces context 2's lookup result on every cycle by that
of the load lookup, which is low except in the cycle in which a new ray's
first lookup hits. Context 2 then looks its brick up again before each
sample, which costs time only, and its pin lapses while it waits as for 26.
A wrong read needs a hit of a new ray in the cycle before context 2's
compare after a step that missed. header_blocked with the marching ray in
context 2 passed with a copy of the RTL carrying 96, so it stays open,
within the control bar.

Survivors at the top
~~~~~~~~~~~~~~~~~~~~

The main draw's survivors are those of the frozen RTL (below), now numbered
5, 16, 21 and 24. The control draw left 90 (engine 2's ``round_robin``
loaded on every cycle), 91 (``value == 7'd127`` stuck at 0 in engine 2's
``push_extra``), 104 (engine 1's ``pending`` never reset), 107
(``skid_valid`` of ray set-up never reset) and 108 (engine 2's
``fill_complete`` read as 0 in the header apply), 15 of 20 caught. No test
was written for them in this round.

Frozen RTL
----------

On the RTL of the commit in the README's table the
testbench caught 23 at the top and 21 at the partition. New tests now catch
three more at the top. At the partition the lone rays brought the figure to
22, and the far case and the paired misses bring it to 24. The partition
stays short of the bar.

=========== ============ =================================
Level       Before       After
=========== ============ =================================
renderer    23 of 30     26 of 30 (control draw 16 of 20)
ray_engine  21 of 30     24 of 30 (control draw 19 of 20)
=========== ============ =================================

All figures after the new tests are from whole mutation runs (signoff 1.6d)
on the RTL of 5abc5d6, whose engine files are those of df8a563. The
partition's come from two runs of ``signoff run signoff/ray_engine.toml
--only mutants --out build/signoff_mutants -j 4``. The first, with the bench
as it was before the far case and the paired misses, caught 22. The second,
with them, caught 24 and took 505 s. In both, one mutant was proved
equivalent and two (8 and 11) were set aside by the tool and redrawn, so the
numbers below differ from those of earlier draws. The top's come from
``signoff run signoff/renderer.toml --only design,bench,coverage,mutants
--out build/signoff_renderer -j 4`` with the same bench, which passed every
check it ran, the mutants in 986 s.

Whole sign-off runs
~~~~~~~~~~~~~~~~~~~

The whole sign-off runs on the frozen RTL of 3018df3 (runs p13 and t12,
signoff 1.6d, and again runs p14 and t13 with the same survivors) drew the
same mutants at the partition and caught 24 of 30,
with the survivors 3, 4, 13, 22, 24 and 26 below and the control draw's 90.
At the top they caught 26 of 30. The top's survivors are those below, with
the ``!writes_engine`` mutant now numbered 16 (17 before); its control draw
left 91 (``value == 7'd127`` stuck at 0 in ``push_extra``), 98 (the miss
report's stage register loaded on every cycle), 105 (``pending`` of
engine 1's brick tags never reset) and 108 (``skid_valid`` of ray set-up
never reset), 16 of 20 caught.

New tests
~~~~~~~~~

========================= ===================================================== ==================
Test                      What it checks                                        Caught
========================= ===================================================== ==================
late entry (geometry)     rays whose k0 has bit 7 set and whose window of        top 6
                          max_samples ends at the crossing
scan mode reset (lights)  both resets with ``scan_mode`` high, then the small    top 22
                          case rendered in that mode
first samples (residency) P(0) just below the surface in every engine, so that   top 26
                          a first sample read from a neighbouring voxel crosses
lone rays (lights)        the small case one ray at a time, with status 0, 1     partition 28, and
                          and 2 read after each ray: bisection exactly 6, added  control 98 and 103
                          cycles at most 48 + s and equal for equal s, slot
                          waits within three consecutive values
rays among misses         crossings that follow long misses of their own engine  partition 0
(lights)                  must take the added cycles of a lone crossing. Each
                          crossing after a pair of 40-sample misses is sent six
                          times, and every group starts 0 to 5 cycles after the
                          one before.
far (geometry)            60 rays that start in brick 16 on every axis, in the   partition 5
                          copy of volume b at voxel 154, and cross its x, y and
                          z faces at the third sample or later. Pixels against
                          the model.
no-sample rays (geometry) a refill of every slot completes after rays with no    none yet
                          sample
========================= ===================================================== ==================

The last column gives the numbers of the draw in which the test first caught
each mutant. Here s is the number of gradient samples whose z pair spans two bank words,
which the case generator writes to ``straddles.hex``. The eviction headers of
the residency run now load a brick inside the solid, so a sample that reads a
slot under refill would cross where it must not.

The far case needs voxels above 48, so the model and the bench read each
volume a second time with its corner at voxel 154 on every axis. Under
mutant 5, 4 of its 60 pixels were wrong (depth 0x0040, a crossing at the
second sample). Under mutant 0, 7 of the 48 paired crossings took one added
cycle more than a lone crossing with the same s. In the first run the 12
crossings after four misses each had caught nothing.

The two tests add 155 us of simulated time to the 2,494 us of the eleven
runs (geometry 193 to 220 us, lights 311 to 439 us). The eleven runs took
29.7 s together in the bench check of the same tree.

Top survivors
~~~~~~~~~~~~~

=== ==================================================================== ===================================================
No. Change                                                               Reason
=== ==================================================================== ===================================================
5   ``!in_gradient[!preferred_slot]`` stuck at 1 in allocate_slot        A bisection may start during the other slot's
                                                                         gradient. This changes only the timing fields,
                                                                         and no exact figure is known for two crossings
                                                                         in one engine.
17  ``!writes_engine`` stuck at 1 in config_write                        Every configuration write resends the engine
                                                                         packet with unchanged values. Writes drain the
                                                                         top, so only timing changes.
21  ``u_staging.g_read_sync[4].u_sync.stage1`` never reset               Invisible at the ports. The stage keeps sampling
                                                                         the reset write pointer during a reset of at
                                                                         least 8 ``clk_mem`` cycles.
24  ``!group_start`` inverted in word_ready                              Mid-group words then wait for a credit, so every
                                                                         group start still holds one. Only the fill rate
                                                                         changes.
=== ==================================================================== ===================================================

Partition survivors
~~~~~~~~~~~~~~~~~~~

=== ==================================================================== ===================================================
No. Change                                                               Reason
=== ==================================================================== ===================================================
3   bit 2 of ``value + 1`` stuck at 0 on the queue path of hit_data      Acts only on records that waited for the hit port.
                                                                         Status 1 after the lights case read 123 instead
                                                                         of 124. The specification gives no figure and no
                                                                         lower bound for that wait, so neither the value
                                                                         nor its saturation at 127 can be required.
4   load lookup left out of slot_looked_up                               A header can then be applied in the cycle in
                                                                         which a new ray's first lookup hits its slot.
                                                                         Whether a correct engine lets that ray pin the
                                                                         slot or miss depends on a cycle that the
                                                                         specification leaves free. Either way the pixel
                                                                         is right unless the refill writes the words of
                                                                         the first sample before it is read.
13  slot 1 keeps the previous hit's iteration maximum                    Every iteration takes exactly 6 cycles, so the
                                                                         previous maximum equals the new one.
22  ``fill_complete`` never reset                                        A one-cycle pulse that the clock clears during any
                                                                         reset of the specified length.
24  ``state == CONTEXT_READY`` inverted in the pins                      As for 4, the header is applied one sample early.
                                                                         A trial test sent a header for the slot of a long
                                                                         ray that waited for bank cycles behind three
                                                                         straddling rays, with a solid brick in the
                                                                         header. Its pixels and miss reports were the same
                                                                         with and without the mutant, so it was not kept.
26  ``g_context[3].unclamped_q`` never reset                             Loaded with every new ray before it is read.
=== ==================================================================== ===================================================

The control draw's one survivor, 90 (``state == CONTEXT_WAIT`` inverted in
wait_cycles), is within its bar. Survivors 3, 4 and 24 need figures that the
specification does not fix: the wait of a record for the hit port, and the
cycle of a ray's first lookup against that of a header for its slot. A
cycle-accurate model of the engine could give both.
