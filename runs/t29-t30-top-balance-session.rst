Runs t29 and t30: the top's ECO stage with its clock balance in a session of its own
======================================================================================

Runs t29 and t30 repeat the top's ECO stage on run t28's routed database
(main's RTL, runs/p27-t28-make-signoff.rst), with the partition of run p27.
t28's ECO stage had refused its only pass, because hold fell at every
corner after the pass's clock balance, and the top's sign-off failed on
slack (setup -0.253 ns slow, hold -0.004 ns fast).

How it was built
----------------

The build folder is a copy of t28's (clone /work/rel8 at ff4cb89), in the
main clone. Between ff4cb89 and the commit of each run, only the README,
the documents, the run records, the pending list and ``flow/eco.tcl``
changed, so every stage of both levels up to the top's route stage was up
to date. The partition's stages carry ``flow/eco.tcl`` in their stamps as
well, but the partition has no balance node, and the change leaves its
path through the ECO stage as it was; the partition was not rebuilt.

=========== ============ ====================================================================
Run         Commit       Command
=========== ============ ====================================================================
t29         (not kept)   ``flow/eco.tcl`` run by hand at 12 threads, with the balance in a
                         session of its own but without the nets of the balance's resized
                         cells in its list
t30         2a46a7c      ``make eco-renderer THREADS=12 -o build/ray_engine/abstract.stamp``,
                         then ``make final-renderer`` in the same way
=========== ============ ====================================================================

The top's sign-off then ran twice at 12 threads: ``signoff run
signoff/renderer.toml -j 12 --record``, which renewed the top's rows of
runs/signoff.csv, and a second run without ``--record``, after the pending
row of the top's slack was removed.

Probes of t28
-------------

With the three corners' SPEF loaded, on t28's routed database and on its
first pass (the files of t28's clone):

- The constraints pick ``u_packer.entry[1696]_reg`` as the reference of
  the port budgets on the routed database, 0.109 ns after the mean
  register arrival at the fast corner (1.714 against 1.605 ns).
- On the pass's balanced tree the mean is 1.654 ns, that register's clock
  1.687 ns, and the register that the constraints pick afresh,
  ``u_setup.gather_exit[24]_reg``, 1.638 ns: 0.049 ns earlier.
- The pass's repairs ran in the session that had read the constraints
  before the balance, against the old reference. They inserted 40 hold
  buffers and none on the command inputs; ``cmd_data[5]`` to
  ``u_decoder.pin_data[5]_reg`` kept only its input buffer, and its hold
  slack read -0.007 ns at the fast corner under the sign-off constraints
  (-0.015 ns under the flow's).

The balance now runs in a session of its own, which writes the balanced
database and a list of its edits, and the repairs run in a second session
on that database (2a46a7c; Clock balance in doc/implementation.rst).

t29
---

The balance gave the same edits as t28's (16 delay cells inserted, 12
resized). The repairs inserted 55 hold buffers, and the stage kept pass
1's electrical pass::

   database   corner     setup  setup TNS            hold  hold TNS        slew  cap fanout
   route      slow     -0.253     -2.597    21     0.121     0.000     0     5    0     20
   route      fast      3.249      0.000     0    -0.004    -0.004     1     0    0     20
   eco_pass1  slow      0.087      0.000     0     0.119     0.000     0     1    0      9  accept
   eco_pass1  fast      3.442      0.000     0     0.011     0.000     0     0    0      9
   eco_pass2: refuse (no database: [ERROR DRT-0206] checkConnectivity error.)
   eco_pass1e: accept (slow fanout 9 -> 3, typ slew 1 -> 0, typ fanout 9 -> 3, fast fanout 9 -> 3)

The list named only the nets that the balance's insertions and removals
changed. A resized cell's nets were routed again only where the cell moved
in legalization, so that the nets of a cell that pass 2's balance resized
(8 cells) kept their wires where it did not move. Pass 2's detailed route
then stopped with DRT-0206. Which net the router found open was not read
from its log. The list now
also names every net on an inserted or resized cell, and t29 was not kept.

t30
---

The same balance, with the nets of its resized cells routed again. The
repairs inserted 63 hold buffers, since those nets were now timed on their
estimates. Pass 2 routed to its end and was refused, and so was the
electrical pass on pass 1; the stage kept pass 1::

   database   corner     setup  setup TNS            hold  hold TNS        slew  cap fanout  clock  verdict
   route      slow     -0.253     -2.597    21     0.121     0.000     0     5    0     20      0  routed
   route      typ       2.476      0.000     0     0.039     0.000     0     1    0     20      0
   route      fast      3.249      0.000     0    -0.004    -0.004     1     0    0     20      0
   eco_pass1  slow      0.093      0.000     0     0.226     0.000     0     1    0      7      0  accept
   eco_pass1  typ       2.609      0.000     0     0.128     0.000     0     1    0      7      0
   eco_pass1  fast      3.445      0.000     0     0.009     0.000     0     0    0      7      0
   eco_pass2  slow      0.098      0.000     0     0.163     0.000     0     1    0      5      0  refuse
   eco_pass2  typ       2.608      0.000     0     0.113     0.000     0     1    0      5      0
   eco_pass2  fast      3.444      0.000     0     0.002     0.000     0     0    0      5      0
   eco_pass1e slow      0.098      0.000     0     0.213     0.000     0     1    0      3      0  refuse
   eco_pass1e typ       2.609      0.000     0     0.121     0.000     0     0    0      3      0
   eco_pass1e fast      3.445      0.000     0    -0.001    -0.001     1     0    0      3      0

   eco_pass2: refuse (fast hold_wns 0.009 -> 0.002 ns)
   eco_pass1e: refuse (fast hold_wns 0.009 -> -0.001 ns)
   kept: eco_pass1

The slew count is against the flow constraints' maximum transition of
1.0 ns, tighter than sign-off's. The fanout count is of seven buffers
(``fanout21892`` and six more) that the flow finds driving 9 loads against
the library's 8, where the sign-off command finds at most 8 on the same
buffers; the difference was not traced. The command's electrical check
passes (below).

After the balance, the trunk taps' midpoints lie within 3.767 to 3.813 ns
of the port at the slow corner (t28: 3.521 to 3.864 ns), with a register
mean of about 3.76 ns. ``engine_0`` to ``engine_2`` are advanced within
0.02 ns of the partition's 1.899 ns; ``engine_3``'s pin arrives at
2.016 ns, advanced by 1.784 ns. Its branch is the farthest from the clock
port (its pin lies 2,837 um east of the branch root, behind nine
repeaters: eight sg13g2_buf_16 and one sg13g2_buf_8) and holds no delay cell that the balance could remove,
and the top's register mean is held to 3.76 ns within its 3.8 ns budget,
so the balance cannot bring it nearer.

The final stage then wrote t30's database, GDS and SPEF; the pin section
of its DEF equals t28's.

Top sign-off
------------

The first run, with ``--record``, renewed the top's rows of
runs/signoff.csv and failed only because the pending row of the top's
slack no longer had a failing item under it::

   FAIL  slack        39 of 40 items passed, 127 s
           fail pending/*: nothing fails under the pending row renderer:slack: remove the row
   SIGNOFF FAIL renderer (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

With the row removed, the second run passed, its record check included::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS renderer: 31 passed; not applicable: frozen, rebuilt, faults

=================================== ====================================================
Figure                              t30
=================================== ====================================================
setup, slow                         +0.093 ns, u_miss.stage_valid[3]_reg to
                                    u_miss.g_entry[0].q[21]_reg
hold, fast                          +0.051 ns, fill_data[12] to
                                    u_staging.g_ram[0].u_ram.write_data[12]_reg
port register skew, slow            0.134 ns (``clk_core``), 0.390 ns (``clk_mem``)
clock slew, typical                 137.1 ps
placed instances                    74,447
mutants                             27 of 30
lines and branches                  99.37%, 98.57%
IR drop                             0.140% (VDD), 0.115% (VSS)
power at the workload               305.6 mW
=================================== ====================================================

Own checks
----------

=============================== ===================================================================
Step                            Result
=============================== ===================================================================
views                           pass
flat timing, slow               pass: setup +0.033 ns (the partition's own path), hold +0.226 ns
flat timing, fast               pass: hold +0.043 ns (``engine_3/ray_data_q[156]_reg``)
clock budget, partition         fail (p27, runs/p27-t28-make-signoff.rst)
clock budget, top               fail: spread 0.302 ns (``clk_core``) and 0.472 ns (``clk_mem``)
                                against 0.3 ns at the slow corner; partition pins advanced by
                                1.774 to 1.872 ns against 1.899 +- 0.1 ns (slow) and 0.732 to
                                0.851 ns against 0.865 +- 0.1 ns (fast), ``engine_3`` short
scan shift, partition and top   pass
four-state simulation           pass
scripts/check_requirements.py   17 of 18 pass; the die aspect of 3.19:1 fails
=============================== ===================================================================

Extra DRC rules, runs d4 and d5
-------------------------------

``make drc-extra-renderer THREADS=3`` ran on t28's GDS (run d4, in t28's
clone, from 21:39 while the ECO stages above ran) and on t30's (run d5,
beside t30's sign-off and own checks). Both passed, with the command's
verdict and the clip script's::

   PASS  drc          3 of 3 items passed, 5190 s        (d4, t28)
   PASS  drc          3 of 3 items passed, 6237 s        (d5, t30)
           note: black boxes, not checked inside: ray_engine (passed in .../signoff/ray_engine/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS the drc check passed every item

Each ran 862 KLayout rules with no marker, and reported the GDS equal to
the database (no shape missing, no cell differing). The kit's maximal deck
took 4,887 s at 4.0 GB (d4) and 5,877 s at 4.2 GB (d5) and found no error.
The partition, read as a black box, is judged by p27's sign-off, which runs
the extra rules. The clip script had no marker to re-check.

Pictures
--------

``make pictures`` on the final databases replaced the top's pictures under
runs/; the partition's came out unchanged. The top's worst setup path
(runs/renderer_worst_path.png) runs from ``u_miss.stage_valid[3]_reg``
beside ``engine_3`` west to ``u_miss.g_entry[0].q[21]_reg`` above
``engine_1``.

Noticed
-------

Each top ECO pass again left a stray file with a garbled name (control
characters) in the clone's root, holding a global route congestion report.
