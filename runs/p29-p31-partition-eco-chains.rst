Runs p29 to p31: the partition's ECO stage after the boundary diodes
====================================================================

Run p28 (runs/p28-partition-boundary-diodes.rst) laid the partition out
with a diode at each boundary pin and missed setup at sign-off by
0.129 ns, on a path through five ``sg13g2_buf_1`` in series that the ECO
stage's setup repair had built. Runs p29 to p31 repeat the partition's ECO
stage on copies of p28's routed database (its route stage and every stage
before it are p28's), in clone /work/rel12 with a copy of p28's build
folder, at 6 threads beside the top's run t31 (runs/t31-top-boundary-diodes.rst).

Changes
-------

=========== ====================================================================
Commit      Change
=========== ====================================================================
1953ef2     the chains of buffers that a pass's setup repair builds are removed
            after it with ``remove_buffers``, and setup is repaired again with
            ``-skip_buffering`` (run p29)
058db46     three repair passes in place of two (run p30)
c1f3815     a pass whose session ends without a database is tried again from
            the electrical pass of the best database (run p31)
=========== ====================================================================

Where the chain came from
-------------------------

p28's second pass was repeated by hand from p28's first-pass database,
with a report of the path through ``_67683_/Y`` before and after setup
repair. Before it, the worst path (-0.208 ns, estimated) ran from
``_67683_/Y`` to ``_67732_``; ``_67683_`` had two loads, ``_67732_`` and
the single-load buffer ``rebuffer40399`` on a side branch to ``_67844_``.
The repair mended the critical branch and built five buffers at once
(``rebuffer40432`` to ``rebuffer40436``): one of them, ``rebuffer40433``,
drives ``_67066_/A`` and stands about 290 um (Manhattan) from the rest;
the other four stand in series, within 15 um of each
other, ahead of ``rebuffer40399``. The side path, estimated at -0.035 ns
in the pass, extracted at -0.129 ns once routed. The stage took chains out
only before a pass's repair, so one that the repair built reached the
final database. The record's two extra endpoints were traced too: see
below.

With 1953ef2, the same repeated pass found that chain after setup repair,
removed its five buffers and repaired again by sizing and pin swaps; its
estimated worst slack went from -0.085 to -0.006 ns.

p29 (1953ef2)
-------------

========================= =========================================================
Database                  Slow setup (ns), endpoints; fast hold (ns)
========================= =========================================================
route (p28's)             -0.212, 4; -0.017
eco_pass1                 -0.134, 2; +0.047 (one chain of 7 buffers removed after
                          the repair, 15 diodes in its antenna round)
eco_pass2                 -0.001, 1; +0.047 (no chain after the repair)
eco_pass2e (kept)         -0.002, 1; +0.050 (slew misses 10 to 0)
========================= =========================================================

The last endpoint is ``slot_parts[5]_reg``, from
``u_threshold_detector.state[1]_reg``, with no buffer chain on the path.
The stage had no pass left, and the run was stopped in its final stage.

p30 (058db46)
-------------

Passes 1 and 2 repeated p29's to the picosecond. Pass 3, from pass 2's
database, ended with signal 11 in setup repair, in the global router's
``getPinGridPositions`` under a buffering move (``Rebuffer::rebufferPin``);
the stage refused it and kept ``eco_pass2e`` at -0.002 ns, as in p29.
Repeated by hand from the same database, the pass ended the same way with
``est::set_parasitics_src placement`` after the SPEF was read, and with
``-skip_buffering`` it ended in the router's database callback
(``GRouteDbCbk::instItermsDirty``) under a resize. Started from
``eco_pass2e``, it repaired setup to an estimated +0.001 ns, routed with
one antenna diode and no router violation, and extracted at -0.051 ns at
the slow corner (``u_threshold_detector.result_slot_reg`` to
``slot_parts[5]_reg``). The second pass's session had routed its edits
with no antenna round; every database that a pass started from without a
crash had been written after one. Why that matters to the router's code
was not traced.

p31 (c1f3815)
-------------

The stage ran as planned by c1f3815. Passes 1 and 2 and pass 2's
electrical pass repeated p29's; pass 3 ended with signal 11 from pass 2's
database (its log is kept as ``eco_pass3_ended.log``), was tried again
from ``eco_pass2e``, and was refused:

========================= =========================================================
Database                  Slow setup (ns), endpoints; fast hold (ns)
========================= =========================================================
route (p28's)             -0.212, 4; -0.017
eco_pass1                 -0.134, 2; +0.047
eco_pass2                 -0.001, 1; +0.047
eco_pass2e (kept)         -0.002, 1; +0.050
eco_pass3 (from 2e)       -0.051, 1; +0.050 (refused)
========================= =========================================================

The final stage holds 48,620 instances, no boundary pin without a diode,
201 with their diode beyond the reach, and -0.002 ns of slow setup
(``u_threshold_detector.state[1]_reg`` to ``slot_parts[5]_reg``). The ECO
stage took about 90 minutes at 6 threads beside the top's run.

Every kept pass's worst path ends at ``slot_parts[5]_reg`` through the
same tail (``_38256_`` to ``_38368_``, with ``rebuffer37572`` and
``rebuffer39572`` in series), from a different start point each time:
``slot_id[1]_reg`` after pass 1, ``u_threshold_detector.state[1]_reg``
after pass 2, ``u_threshold_detector.result_slot_reg`` after pass 3.
Setup repair's own estimate of the worst slack was -0.085 ns at the end of
p28's second pass, which extracted at -0.129 ns, and +0.001 ns at the end
of p31's third, which extracted at -0.051 ns. What took the partition from p27's +0.033 ns to these
figures, beyond the boundary diodes' cells and wires, was not traced.

Record
------

p28's sign-off found 8 endpoints under the constraints' exceptions against
p27's 6. The two exceptions on ``rst_core_n`` (``set_max_delay`` of one
period and ``set_false_path -hold``) each cover one endpoint more: the
input pin ``A`` of ``boundary_antenna_266``, the ``sg13g2_antennanp`` that
the route stage puts on the port's net beside the input buffer
``input30855``. A walk of the port's fanout in odb found the pin on the
route stage's database and not on the clock tree stage's. The constraints
did not change. The record is to be renewed once the partition meets
setup (``ray_engine:record`` in signoff/pending).


Sign-off
--------

``signoff run signoff/ray_engine.toml -j 7`` in the clone at 9fbe99a, with
the pending rows of that commit, on p31's results, beside the top's run
t31 and its checks and a CI run, took 62 minutes::

   SIGNOFF OPEN ray_engine (not signed off): 28 passed; open: slack, record;
   not applicable: frozen, rebuilt, levels, faults

slack: setup -0.002149 ns at the slow corner, ``u_threshold_detector.state[1]_reg/Q``
to ``slot_parts[5]_reg/D``, 1 of 14,742 endpoints; record: excepted_endpoints
8 against 6. DRC with the kit's extra rules (3,405 s), LVS, IR, power,
equivalence, the gate-level bench (24 of 24) and mutants passed.

The partition's pictures in runs/ are still drawn from p28's final
database; p31's were not drawn.
