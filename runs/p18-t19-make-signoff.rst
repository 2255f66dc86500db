Runs p18 and t19: ``make signoff`` for release 1.0
=================================================

Runs p18 (partition) and t19 (top) are one ``make signoff THREADS=8
SIGNOFF_THREADS=3`` at 20c0a29, from a fresh clone of main with an empty
build folder, pinned to 11 cores. The RTL is that of main with the four
revisions made after freeze (header-wait bound, S0 restructure, top
boundary registers, S2 select copied per bank channel). The partition is
placed with the bank clock advance (runs p15b and p15d) and its clock tree
balances the clock gates (run p17b). The top's clock tree stage keeps the
tree builder's gated trees and repairs hold against sign-off's uncertainty
(run t18f).

The partition's sign-off inside the run was stopped after 820 s. A command
meant to end another DRC run on the machine also ended the KLayout
processes of this sign-off's DRC decks, and the step was then stopped and
logged as failed:

::

   PASS flow_ray_engine (4097 s)
   FAIL signoff_ray_engine (820 s)

Its checks up to then had found the partition's electrical row in
signoff/pending with nothing under it (the bank pins now meet their slew
and load limits), which the command fails. The row was removed and the
slack row brought to this run's figures (51b182c, which changes only
signoff/pending and documents), and the same command, ``signoff run
signoff/ray_engine.toml -j 3``, was run again in the same clone on the
same databases while the top's flow went on. The partition's figures below
come from that run.

::

   PASS flow_ray_engine (4097 s)
   FAIL signoff_ray_engine (820 s)
   PASS flow_renderer (6626 s)
   PASS signoff_renderer (1744 s) SIGNOFF OPEN renderer (not signed off): 26 passed;
        open: slack, clocks, electrical, levels, record; not applicable: frozen, rebuilt, faults

and the partition's sign-off run again at 51b182c:

::

   SIGNOFF OPEN ray_engine (not signed off): 26 passed; open: mutants, slack, clocks,
        record; not applicable: frozen, rebuilt, levels, faults

Run p18: the partition
----------------------

============================== ==================================== ====================================
Stage                          p16 (031fd85)                        p18
============================== ==================================== ====================================
placement                      -0.746 ns (TNS -20.9), 41,458        -0.294 ns (TNS -0.36), 41,687
                               instances                            instances, 58.5%
clock tree                     -0.676 ns (TNS -14.3), 46,924        -0.538 ns (TNS -2.33, 16 endpoints),
                               instances, 1,249 hold buffers        46,888 instances, 872 hold buffers
register arrival, slow corner  1.595 to 3.353 ns                    1.665 to 3.380 ns, gated registers
                                                                    -0.113 to 0.256 ns from the mean
global route, after repair     -1.252 ns, no overflow at the end    -0.285 ns (8 endpoints), hold
                                                                    -0.060 ns (fast), no overflow
detailed route                 no router marker, 13 diodes          no router marker, 31 diodes in one
                                                                    antenna round
setup at sign-off, slow        -2.286 ns, 151 endpoints, TNS -60.4  -0.930 ns, 150 endpoints, TNS -30.6
hold at sign-off               -0.207 slow, -0.248 typical,         -0.135 slow, -0.162 typical,
                               -0.249 fast                          -0.163 fast
bank pin slew and load         10 items failing                     met
port register skew             1.002 ns                             0.671 ns (9 of 366 registers)
mutants                        25 of 30                             25 of 30
coverage, lines and branches   98.42%, 96.43%                       98.43%, 96.46%
IR drop                        0.115%                               0.187%
instances, routed              48,078                               47,910
============================== ==================================== ====================================

The worst setup path is now the march step writeback, from
``u_ray_marcher.e2_unclamped[14]`` to ``context_request[140]`` through
five wire buffers. Its launch clock arrives at 3.161 ns and its capture
clock at 2.486 ns, so the tree's spread costs it 0.68 ns. The S2 select
register, p16's worst start point, is no longer the worst. Hold misses are on ray
marcher scan paths (``floor_position[133]`` to ``floor_position[109]/SCD``).
The bench figures are those of p16: 3.567 samples per cycle, 6 cycles a
bisection iteration, 51 added cycles per hit, 84 cycles of refinement slot
wait and 0.622 samples per cycle while streaming.

Run t19: the top
----------------

============================== ==================================== ====================================
Stage                          t13 (3018df3) and t16 (031fd85)      t19
============================== ==================================== ====================================
placement                      -0.178 ns, 63,959 instances (t16)    -0.178 ns (TNS -3.27), 63,960
                                                                    instances, 35.2%
clock tree                     -1.851 ns, 10,078 hold buffers       -0.765 ns (TNS -5.36, 31 endpoints),
                               (t16); 2,184 (t13)                   70,714 instances, 2,756 hold buffers
register arrival, slow corner  4.443 to 6.349 ns (t16)              4.313 to 5.078 ns
first global route             14,320 overflowing edges (t16)       14 overflowing edges, none at the end
global route, after repair     -2.259 ns (t16)                      met (estimated), hold -0.033 ns fast
detailed route                 stopped after 2 passes (t16)         no router marker, 210 diodes in
                                                                    three antenna rounds
setup at sign-off, slow        -1.059 ns, 115 endpoints (t13)       -1.173 ns, 173 endpoints, TNS -66.6
hold at sign-off               -0.134 slow, -0.095 typical,         met slow, -0.008 typical (1),
                               -0.090 fast (t13)                    -0.018 fast (14)
electrical                     B_DOUT[17] 80 fF (t13)               B_ADDR[4] and A_ADDR[1] of staging
                                                                    buffer 1, 0.638 and 0.629 ns slew
clock slew, typical            219.1 ps on 9 pins (t13)             292.7 ps on 6 pins (u_setup.issue_y)
mutants                        26 of 30 (t13)                       26 of 30
coverage, lines and branches   99.63%, 98.66% (t13)                 99.16%, 98.16%
IR drop                        0.082% (t13)                         0.108%
instances, routed              72,001 (t13)                         73,264
============================== ==================================== ====================================

The top's tree and its hold repair behaved as in run t18f, with fewer hold
cells since the pixel packer's extra margin is gone. Setup met at global
route on estimated parasitics and read -1.173 ns once extracted. The worst
path runs from ``u_packer.head_select[44]`` to ``pix_data[21]``, launched at
5.326 ns and captured at 4.387 ns, so the tree costs it 0.94 ns. The route
stage took 72 minutes.

Own checks
----------

::

   PASS views (133 s)
   FAIL flat_timing_slow (110 s)
   FAIL flat_timing_fast (121 s)
   PASS scan_shift_ray_engine (72 s)
   PASS scan_shift_renderer (134 s)
   PASS four_state (21 s)
   FAIL requirements (30 s)
   4 steps failed

Flat timing reads setup -1.173 ns (749 endpoints) and hold -0.371 ns (71)
at the slow corner, the worst hold at ``u_decoder.pin_data[2]``, and hold
-0.163 ns (876) at the fast corner on the partitions' ray marcher scan
paths. ``clk_mem`` meets hold at the staging buffer inputs at both corners.
scripts/check_requirements.py passes 17 of 18 lines. Placed instances are
47,910 per engine, 73,260 of the top's own and 264,900 in all, +5.5%, +1.8%
and +4.5% against the corrected plan, and the die aspect of 3.19:1 fails
as listed in signoff/pending. The summed static drop is 0.295% on VSS and
0.231% on VDD.

The run took 3 hours 38 minutes (21:09 to 00:47 UTC) on 11 cores shared
with other jobs: 68 minutes for the partition's flow, 110 for the top's
(72 in its route stage), 29 for the top's sign-off and 10 for the own
checks. The partition's sign-off ran again for 65 minutes beside the
top's flow.

Not checked
-----------

The kit's extra DRC rules were not run on t19's GDS (``make
drc-extra-renderer``), and the run was not made with ``--record``, since
neither level passed.
