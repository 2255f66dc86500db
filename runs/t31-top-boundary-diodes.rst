Run t31: the top with boundary diodes, on p28's partition
=========================================================

Run t31 lays the top out with the boundary diodes of 3f220d4, on the
partition of run p28 (runs/p28-partition-boundary-diodes.rst), so that
the top's GDS, where the antenna fault on ``engine_2/scan_in[2]`` had been
found, could be checked with them. It ran in clone /work/rel11 at 103e954
(whose flow is 3f220d4's), in p28's build folder, by ``make final-renderer
THREADS=8``, beside the partition's runs p29 to p31
(runs/p29-p31-partition-eco-chains.rst). Its ECO stage is therefore that
of 103e954: two passes, with chains removed only before a pass's repair.
The partition that it holds misses setup by 0.129 ns (p28), and the top
was not signed off.

Stages
------

========================== ============================================================
Stage                      Result
========================== ============================================================
placement                  -0.683 ns at the slow corner, estimated (t28's figure);
                           65,283 instances, 36.0% utilization after repair
clock tree                 -0.582 ns, estimated; hold met
route stage                995 boundary diodes before global routing, 515 of them
                           beyond the reach of their pins (30 um, and the halo for
                           a partition's or an SRAM's pin); global route with an
                           overflow of 3 on Metal5, setup and hold met there after
                           repair; four antenna rounds after the detailed route
                           (223 faulty pins and 32 boundary pins without a diode
                           after the first route, 277 diodes in all, none left
                           faulty), 556 boundary pins with their diode beyond the
                           reach, no router violation, 73,880 instances
ECO stage                  slow setup -0.300 (routed) to +0.062 (pass 1) and
                           +0.079 ns (pass 2), fast hold -0.131 to +0.038 and
                           +0.052 ns; pass 2's electrical pass kept (+0.079 ns,
                           one slew miss left at the slow corner)
final stage                74,123 instances, no boundary pin without a diode, 551
                           with their diode beyond the reach; setup and hold met at
                           every corner on its own extraction
========================== ============================================================

Stage times at 8 threads, beside the partition's runs: floorplan to
placement 33 minutes, clock tree 12, route stage 118, ECO stage 113,
final stage 7.


Checks
------

After the final stage, ``make antenna-gds-renderer THREADS=4`` and the
top's sign-off (``signoff run signoff/renderer.toml -j 4``) ran beside the
partition's sign-off of p31 and a CI run. The sign-off was stopped by hand
after 16 checks, to free the machine for the antenna check; every check
that had ended had passed: lock, design, size, structure, crossings,
equiv, antenna (``check_antennas``, which leaves out the partitions'
inputs for want of ``ANTENNAGATEAREA`` in their LEF), placement, coverage,
bench, grid, electrical, parasitics, slack (39 of 39 items), corners, rtl
and routing. DRC, LVS and the rest had not ended.

``make antenna-gds-renderer THREADS=4`` on t31's GDS, with the
partitions' and SRAMs' gates and wires, passed in 60 minutes (5.4 GB)::

   antenna markers: 0 failing, 8 standing at a ratio of at most 220
   PASS

The eight standing markers are cumulative metal ratios (Ant.b) of 200.0
on Metal4 at four gates near x = 2,980 to 2,982 um and two near
x = 2,989 um, y = 1,301 to 1,303 um, and of 200.2 at two gates near
x = 3,872 um, y = 1,317 um, all in the top's strip just above the
partitions' north edge (1,281.42 um). Which nets they lie on was not
traced. No marker exceeds 200.2, where t30's GDS had reached 348 on
``engine_2/scan_in[2]``. This top holds p28's partition; the top has not been laid
out on p31's. ``make drc-extra-renderer`` was not run on t31's GDS. The
top's pictures in runs/ are still t30's.
