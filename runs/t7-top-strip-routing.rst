Run t7: the strip sized for its routing
=======================================

Run t6 could not be routed. Two passes of global routing on its clock tree
database (commit 5abc5d6) left 311,191 overflowing edges, half of them over
the partitions, where the router has no capacity, and the rest in the
strip between x = 2,500 and 4,500 um. The strip's horizontal layers were
loaded to 89% of their capacity on average:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          346821        396421          114.30%            29 /  1 / 154575
   Metal5          635738        474099           74.57%            20 /  1 / 82427

The strip carries every bus between the partitions along its length, so its
demand follows the die's width and not its cell area. The floorplan stage
now sizes the strip at 40% starting utilization (52% before), and global
placement runs routability-driven at a density of 0.60 (0.70 before). The
die grew from 6,028 x 1,663.2 um to 6,028 x 1,753.92 um. The same two
passes on the placed design then left 6,608 overflowing edges, and Metal3
was loaded to 58%.

The clock tree and route stages also remove chains of rebuffer cells after
setup repair (flow/repair.tcl). The top's clock tree stage found none. In
the partition's clock tree stage of run p9 a chain of 45 such cells in
series had cost about 5 ns on one path.

The run used the partition views of run p8, written from its final
database, which give the partition clock pin an insertion delay of
3.075 ns at the slow corner and 1.478 ns at the fast corner.

================ ============= ============= =============
Figure           t6 clock tree t7 placement  t7 clock tree
================ ============= ============= =============
``clk_core`` WNS -2.102 ns     -0.310 ns     -0.237 ns
``clk_core`` TNS -200.1 ns     -0.77 ns      -0.69 ns
``clk_mem`` WNS  -2.409 ns     met           met
hold, both       met           n/a           met
instances        72,329        63,038        71,184
utilization      69.9%         45.6%         53.4%
================ ============= ============= =============

Before repair the clock tree stage read -2.550 ns of setup and -0.478 ns of
hold at the fast corner on 1,394 endpoints. The partition clock pins were
advanced by 3.122 ns at the slow corner (3.075 ns wanted) and 1.324 ns at
the fast corner (1.478 ns wanted), with input hold slack of 0.824 ns and
0.169 ns.

Global routing
--------------

With the partition's layer adjustments the router was still in its
overflow passes after 35 minutes (17 of 30), and the run was stopped. The
top then got adjustments of its own (Metal2 0.5, Metal3 0.3, Metal4 and
Metal5 0.1) and 15 passes, with what overflow is left handed to the
detailed router. The clock tree stage was run again for the changed
settings file and gave the same figures. After 15 passes 14,894 edges
overflowed:

::

   ('Horizontal', 'partition', capacity 0) 6921
   ('Horizontal', 'strip')                 6491
   ('Vertical', 'partition', capacity 0)    738
   ('Vertical', 'strip')                    744

Most of the strip's overflow lay between x = 3,000 and 3,750 um and
y = 1,300 and 1,700 um, the band below the east staging buffer, which
leaves only Metal5 over the upper half of the strip there. The overflow
over the partitions came from strip nets of that band (``net14129`` from
x = 3,025 to 3,884 um at y = 1,308 um, for one) that the router had sent
across ``engine_2`` at mid-height, where it has no capacity. Timing at
global route was -0.702 ns before repair. The run's incremental global
route after repair ran for 40 minutes without ending and was stopped. The
strip was then sized at 30% (run t8).
