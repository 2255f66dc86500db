Runs p28a and p28: the partition with a diode at each boundary pin
==================================================================

The top's GDS of afb8fcc (run t30, with the partition of p27) breaks the
kit's antenna rule on one net once the partition's gates and wires are
counted with the top's: ``engine_2/scan_in[2]`` (top net ``net18939``)
reaches a cumulative ratio of 348 on Metal4 against 200, counting a diode
or driver only from the metal that joins it. The sign-off command's
antenna check runs ``check_antennas`` on each level's routed database,
which sees neither the gates and wires inside a macro nor the metal that
the level above adds to a pin, and passed at both levels. The kit's own
antenna deck counts any diffusion on the net wherever the metal joins it.
An SRAM input's own wire takes up to 41% of the limit.

Changes
-------

=========== ====================================================================
Commit      Change
=========== ====================================================================
38b6e05     ``boundary_pins`` and the route stage's boundary diodes at both
            levels, the antenna rounds shared by the route and ECO stages, and
            the own check ``make antenna-gds-LEVEL`` (scripts/antenna_gds.py)
            with its CI cases (Antennas in doc/implementation.rst)
8c56a95     the diode reach set in ``flow/antenna.tcl`` and not in the back-end
            settings, which every stage from global placement reads
3f220d4     each boundary pin gets one diode; the pins whose diode stands beyond
            the reach are counted apart
=========== ====================================================================

How it was built
----------------

Clone /work/rel10 with a build folder that started empty this session.
The partition was synthesized and placed by ``make place-ray_engine
THREADS=8`` at afb8fcc's flow (the changes touch no stage before the
route stage), and its placement was made again at 8 threads after a
change to the back-end settings that 8c56a95 took back. Its placement
(-0.071 ns, 42,224 instances) and clock tree (-0.104 ns) figures equal
p27's. Every later stage ran in ``make
signoff THREADS=12 SIGNOFF_THREADS=3`` at the commit named.

p28a (38b6e05, stopped in the route stage)
------------------------------------------

The route stage gave 595 boundary pins a diode before global routing.
Legalization put 177 of them more than 30 um from their pins, nearly all
at the hold cells (``sg13g2_dlygate4sd3_1``) of the input ports along the
partition's north edge, where the rows are full. Each antenna round then
put another diode for each such pin, and legalization put those far away
as well: 192 pins were still without a diode within the reach after the
first round and after the second, with 419 diodes placed. The ECO stage
would have done the same in every pass, so the run was stopped in the
third round. 3f220d4 gives each pin one diode.

p28 (3f220d4)
-------------

========================== ============================================================
Step                       Result
========================== ============================================================
route stage                595 boundary diodes before global routing, 177 of them beyond
                           the reach; two antenna rounds after the detailed route,
                           33 diodes (12 faulty pins and 20 boundary pins that the
                           repairs had added), no faulty pin left, 205 pins with their
                           diode beyond the reach; no router violation; 48,575
                           instances
ECO stage                  passes 1 and 2 and pass 2's electrical pass kept; slow setup
                           -0.212 (routed) to -0.129 ns, fast hold -0.017 to
                           +0.051 ns; 17 diodes in pass 1's antenna round
final stage                48,637 instances, no antenna violation by
                           ``check_antennas``; 201 boundary pins with their diode
                           beyond the reach, none without one
partition flow             7,983 s for the route stage to the abstract
========================== ============================================================

The worst setup path at the slow corner, on the final database
(``s5_kind[0]_reg`` to ``slot_parts[5]_reg``), runs through five
``sg13g2_buf_1`` in series, one fanout each, between ``_67683_`` and
``_67844_`` (``rebuffer40399`` and ``rebuffer40432`` to ``rebuffer40436``),
which add 0.596 ns. They are the ECO passes' setup repair's: pass 1's worst
path held another such chain (``rebuffer40391`` to ``rebuffer40396``),
and the route stage's database holds none of them. Why the repair builds
them on this database, and why the stage's removal of buffer chains leaves
them, was not traced.

After the stage, the partition's sign-off and ``make
antenna-gds-ray_engine`` ran side by side in place of the top's flow,
which ``make signoff`` had started and which was stopped: the top was not
laid out with the boundary diodes in this run.

========================================== ===================================================
Check                                      Result
========================================== ===================================================
``make antenna-gds-ray_engine THREADS=2``  pass: no marker, on the GDS with the four SRAMs
                                           (2,108,112 GatPoly shapes), in 23 minutes
partition sign-off, ``-j 12``              SIGNOFF FAIL, 28 passed; slack failed (setup
                                           -0.12859 ns, 2 of 14,742 endpoints), record failed
                                           (excepted_endpoints 8 against 6 recorded); DRC
                                           with the extra rules, LVS, antenna, equivalence,
                                           gate-level bench and mutants passed; 48 minutes
                                           beside a CI run
========================================== ===================================================

The pending rows ``ray_engine:slack`` and ``ray_engine:record`` were added
after that run, which was not repeated with them.

The partition's pictures in runs/ (``ray_engine_place_units.png``,
``ray_engine_clock_tree.png`` and ``ray_engine_worst_path.png``) are drawn
from p28's final database and slow SPEF, by scripts/picture_data.tcl and
scripts/layout_picture.py run by hand as ``make pictures`` runs them for
the partition, since that target also needs the top's final database.
