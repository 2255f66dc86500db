Mutation check survivors
========================

The sign-off mutation check draws 30 mutants over all modules at each level
and needs 26 caught. On the RTL of the commit in the README's table the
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

On the frozen RTL
-----------------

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
---------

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

Survivors at the top
--------------------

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

Survivors at the partition
--------------------------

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
