Runs p15a to p15d: the partition placed with the bank clock advance
===================================================================

Runs p15a, p15b and p15c placed the partition on the RTL of cedbc72 (the
S0 grant of run p15s and the brick tags header wait), on 3 threads pinned to
3 of the shared cores. p15a ran from synthesis. p15b and p15c changed only
the placement stage, so they kept p15a's global placement, whose inputs
were the same. p15d ran the flow of p15b from synthesis on ef0bfe0, which
gives each channel its own S2 select register. Every figure is at the slow
corner with estimated parasitics, the bank clock pins advanced by 1.0 ns
until the clock tree is built.

Cause
-----

The placement stage of run p15s timed the bank clock pins with ideal clocks
and no advance, so its repair stopped at zero slack at the bank address
pins. Timed with the advance, p15s's database read -0.986 ns (Run p15s
record). The S0 address paths went through three levels of sg13g2_buf_1
fanout trees and ended in nine wire buffers, 8.76 ns in all.

Changes
-------

- p15a: the flow constraints give the bank clock pins the advance of the
  clock tree stage's setting as an ideal latency until the tree is built,
  global placement included (Bank hold in the implementation document).
  The placement stage puts a buffer beside every bank input whose
  estimated slew is over 0.36 ns and every read data pin whose load is over
  45 fF (Bank pin limits in the same document).
- p15b: setup repair and the electrical repair run once more on the legal
  placement, and what they add is legalized again. In p15a the first
  legalization had taken the worst path from -0.022 ns to -0.477 ns.
- p15c: before repair, each cell that drove bank address or enable pins
  alone was moved to the middle of its pins' rows, or to the logic
  column's edge where that fell on a bank. It was not kept.
- p15d: the flow of p15b on ef0bfe0, where each channel has its own copy of
  the S2 z-pair select register.

The latency was checked on the databases of p15s and p14 before the runs.
With ideal clocks the bank 0 address slack moved by exactly the advance
(0.014 to -0.986 ns). On p14's clock tree database with propagated
clocks, a pin latency replaced the propagated arrival (-1.684 ns became
-3.565 ns), so the constraints remove it when they are read on a built
tree. Read first without a tree and then on it, as the
clock tree stage does, the slack was the same as with no latency at all
(-1.879 ns).

Results at placement
--------------------

The make signoff run of cedbc72 that ran at the same time on 8 threads
(column main) places the same RTL without these changes. Its figures with
the advance were taken from its placement database in a session of its
own, as were those of p15s.

=============================== ============ ============ ============ ============ ============
Figure                          p15s         main         p15a         p15b         p15c
=============================== ============ ============ ============ ============ ============
placement timed with advance    no           no           yes          yes          yes
WNS, stage report               -0.417 ns    -0.746 ns    -0.477 ns    -0.079 ns    -0.364 ns
WNS with the advance            -0.986 ns    -1.112 ns    -0.477 ns    -0.079 ns    -0.364 ns
TNS with the advance            -16.5 ns     -36.0 ns     -6.1 ns      -0.33 ns     -1.9 ns
failing endpoints               87           162          62           12           18
worst bank input slew           not checked  not checked  0.386 ns     0.358 ns     0.358 ns
worst read data load            not checked  not checked  44.7 fF      44.7 fF      44.7 fF
bank pin buffers                none         none         165          167          168
placed instances                41,708       41,458       41,636       41,693       41,688
utilization after repair        58.3%        58.1%        58.4%        58.5%        58.5%
=============================== ============ ============ ============ ============ ============

Worst path groups with the advance, slack in ns (endpoints):

=================================================== ============ ============ ============ ============ ============
Group                                               p15s         main         p15a         p15b         p15c
=================================================== ============ ============ ============ ============ ============
grant to bank address and enables                   -0.986 (28)  -1.112 (31)  -0.477 (7)   met          -0.364 (8)
crossing allocation (``allocate_context``)          -0.108 (7)   -0.746 (61)  -0.081 (5)   met          met
march step (``e1_context`` to ``e2``)               -0.417 (15)  -0.135 (8)   -0.122 (10)  -0.037 (2)   met
fill credit (``queue_count``)                       -0.075 (1)   -0.484 (9)   -0.375 (7)   -0.079 (1)   -0.074 (1)
bounds to ``context_request``                       -0.072 (8)   -0.101 (16)  -0.096 (16)  -0.024 (8)   -0.021 (8)
slot registers (``slot_parts``, ``slot_straddle``)  -0.139 (8)   -0.202 (10)  -0.162 (9)   -0.008 (1)   -0.014 (1)
=================================================== ============ ============ ============ ============ ============

In p15a the setup repair brought the worst path to -0.022 ns, and
legalization moved cells by up to 202.1 um and left it at -0.477 ns. The
path was bank 0's ``A_ADDR[6]``, whose select stood at (890, 174) um near the
partition's south end while the pin lies at (382, 1081) um. Two of its seven
wire buffers stand just outside the halos of banks 2 and 1, at (620, 427)
and (519, 843) um, on the straight line from the select to the pin, which
is where legalization leaves a buffer that repair put over a bank. The
database before legalization was not kept. In p15b, repair_design on the
legal placement added 22 buffers, setup repair 54 more and resized 59
cells, and the second legalization moved a cell by at most 118.9 um.

The worst S0 path of p15b ends the same way. The select of ``A_ADDR[5]``
(``_41998_``) stands at (908, 166) um, and its net to bank 0's pin takes
1.66 ns in seven wire buffers. Synthesis shares an address select among
the banks whose address bits are equal (this one drives ``A_ADDR[5]`` of
banks 0 and 1, and ``A_ADDR[0]`` and ``A_MEN`` go to all four banks from one
cell each), and global placement put this one far from both of its pins.
p15c moved 16 such selects, by up to 1,288.7 um. Its worst path then ran
from ``s5_above`` through the write enable (``_73205_``, which drives the
four ``A_WEN`` pins and 28 other cells) and four fanout buffers into the
moved select of bank 0's ``A_ADDR[1]``, -0.364 ns against -0.019 ns before
its second legalization, so the move was taken out again.

Clock tree stage
----------------

The clock tree stage of cedbc72 ran on p15b's placement. It built the
trees, the bank branch and the repairs, and then stopped at its clock check:

::

   clock nets 3968, fanout limit 8, slew limit 0.120 ns at the typ corner
   worst slew 0.126 ns on gated_tree_34_4_3_clock
   nets over a limit 2
     gated_tree_31_5_2_clock_slew_tree_1_2_clock                      slew 0.123 ns
     gated_tree_34_4_3_clock                                          slew 0.126 ns

The slew rounds after repair added 8, 4, 4 and 4 buffers without bringing
these two nets under the limit. The stage wrote its reports but no
database, so the route stage could not follow. On p15c's placement, which
has the same global placement, it stopped on the same two nets with the
same slews, after setup repair had left -0.288 ns (TNS -2.9 ns, 24
endpoints). The reports of p15b give:

=================================== ================== ================== ==================
Figure, clock tree stage            p14                main               p15b
=================================== ================== ================== ==================
setup before repair                 -3.097 ns (609)    -2.318 ns (503)    -1.861 ns (287)
setup after repair                  -1.879 ns (-179.5) -0.676 ns (-14.3)  -0.354 ns (-3.6)
failing setup endpoints             not listed         69                 22
hold, fast                          met                met                -0.080 ns (21)
bank advance, slow                  1.019 ns           1.023 ns           1.060 ns
bank advance, fast                  0.424 ns           0.420 ns           0.435 ns
bank input hold slack, fast         0.092 ns           0.086 ns           0.086 ns
bank input setup slack, slow        -1.879 ns          -0.266 ns          -0.354 ns
instances                           43,875             46,924             46,836
=================================== ================== ================== ==================

The worst p15b path after the tree is the bank 0 address path of p15a
again, from ``u_threshold_detector.result_slot_reg`` through the midpoint
grant and the same select at the south end to ``A_ADDR[6]`` (-0.354 ns),
followed by ``e1_context`` to ``e2_unclamped`` (-0.310 ns), ``slot_id`` to
``slot_parts`` (-0.293 ns), ``queue_count`` to ``fill_credit``
(-0.196 ns) and ``fill_miss_ready`` to ``report_due`` (-0.154 ns). The
fast corner's hold misses are ``ray_data`` port paths into ``ray_data_q``.

S0 and S1 budget
----------------

The specification's budget table (Sample pipeline) was made from p15b's
placement database with the fast advance of its own clock tree stage
(0.435 ns) by scripts/bank_stage_budget.tcl. The worst S0 setup path
arrives at 7.849 ns (launch 0.416, logic 2.698, wire 4.736 ns) with
0.041 ns to spare, against 8.764 ns in p15s. The script stopped, as it
must, on p14's clock tree database (it times ideal clocks only), on a
report without a fast advance, and, before its units were fixed, on a path
whose terms did not add up to its arrival.

The make signoff run of cedbc72
-------------------------------

The make signoff run of cedbc72 (main) routed the partition with the flow of
cedbc72, whose placement times the banks without their advance. Its final
stage and its sign-off agree at the slow corner: setup -2.286 ns on 151 of
12,273 endpoints (TNS -60.4 ns), and hold -0.249 ns at the fast corner (486
endpoints). Sign-off also found ``A_WEN`` of banks 0 and 1 at 0.932 ns of
slew against 0.595 ns and ``A_DOUT[58]`` of bank 0 at 74.69 fF against
64 fF. Grouped in a session of its own on its final database and slow
SPEF, the setup misses are:

============================================================== ========= ======
Group                                                          Endpoints Worst
============================================================== ========= ======
S2 select to x lerps (``s2_z_select`` to ``s3_column``)        19        -2.286
march step writeback (``e2_unclamped`` to ``context_request``) 37        -1.124
bounds to ``context_request`` and ``floor_position``           40        -0.657
bank address (slot state and ``result_slot`` to ``A_ADDR``)    3         -0.562
clamp (bounds to ``interval_low_q``, ``interval_high_q``)      34        -0.488
march step (``e1_context`` to ``step_key`` and ``e2``)         6         -0.363
============================================================== ========= ======

The S2 path starts with a select register that steers the z-pair select of
all four banks, and the buffer after it drives 0.520 pF, a net wired to both
channels around the banks:

::

   0.239    3.176 v wire33185/X (sg13g2_buf_8)         5 loads, 0.520 pF
   1.048    4.224 v fanout33183/X (sg13g2_buf_8)
   ...
   1.468    9.245 v _57699_/Y (sg13g2_nand2_2)         0.444 pF, slew 2.169 ns
           -2.286   slack (VIOLATED)

A global route of p15b's placement in a session of its own (the route
stage's layer settings, ideal clocks, no clock tree and no repair) also put
this group first, at -3.807 ns on 28 endpoints, in a total of -257.4 ns on
417 endpoints, with the bank address group at -0.997 ns (17 endpoints).

S2 select copy for each channel
-------------------------------

ef0bfe0 gives each channel a select register of its own, loaded from the
same S1 terms at the same enable. A keep attribute holds the two apart,
since synthesis merges equal flops: a trial gave 8 flops for two 8-bit
copies without it and 16 with it, and the synthesized netlist of p15d has
all 16 (14 select and 2 straddle bits). Both benches gave the same figures
before and after (ray_engine 15 of 15, renderer 16 of 16, 3.567 samples per
cycle, 6 bisection cycles, 51 added cycles, 84 refine wait cycles, 0.622
streamed), and the copies hold the old register's value in every cycle.
The partition's coverage check gave 98.42% of lines and 96.43% of branches
before and 98.43% and 96.46% after.

Run p15d, from synthesis on ef0bfe0 with the flow of p15b, placed the
partition at -0.294 ns (two endpoints, bank 0's ``A_ADDR[0]``, which one
select drives for all four banks, and ``slot_straddle[2]``). Its clock tree
stage passed its clock check (worst slew 118 ps, no net over a limit) and
left -0.401 ns on 16 endpoints, the worst again ``result_slot`` to bank 0's
address and then the S2 select of channel A (-0.226 ns). A global route in
a session of its own, as for p15b above, put the S2 group at -0.747 ns on
5 endpoints, against -3.807 ns on 28 for p15b, and ended without overflow,
where p15b's had left 270 congestion markers. The two have
different global placements, so only the S2 group's change is set down to
the new registers. After b931f85 made the repair on the legal placement a
setting of the partition's, a run from synthesis repeated p15d's placement
database exactly. The same global route on p15d's clock tree database,
with propagated clocks and no repair, read -1.437 ns (TNS -93.6 ns, 332
endpoints), still led by the S2 group (-1.437 ns from ``s2_z_select`` and
-1.400 ns from ``s2_straddle``, 17 endpoints), with the bank address at
-0.971 ns. The route stage of main read -2.929 ns (TNS -240.6 ns, 481
endpoints) at the same point, before its repair, also led by the S2 group.

=================================== ================== ==================
Figure                              p15b               p15d
=================================== ================== ==================
placement, WNS / TNS                -0.079 / -0.33 ns  -0.294 / -0.36 ns
placement, failing endpoints        12                 2
bank pin buffers                    167                152
worst bank input slew, read load    0.358 ns, 44.7 fF  0.356 ns, 42.6 fF
placed instances                    41,693             41,687
clock tree, clock check             2 nets over        passed
clock tree, setup after repair      -0.354 / -3.6 ns   -0.401 / -2.4 ns
clock tree, failing endpoints       22                 16
clock tree, hold (slow)             -0.029 ns (2)      -0.122 ns (1)
clock tree, hold (fast)             -0.080 ns (21)     -0.063 ns (7)
bank advance, slow and fast         1.060, 0.435 ns    1.029, 0.428 ns
bank input hold slack, fast         0.086 ns           0.045 ns
global route session, no tree       -3.807 / -257 ns   -1.560 / -159 ns
  failing endpoints                 417                418
  S2 select group                   -3.807 ns (28)     -0.747 ns (5)
  bank address group                -0.997 ns (17)     -1.017 ns (17)
  worst group                       S2 select          bounds to
                                                       ``context_request``
                                                       (-1.560 ns, 63)
=================================== ================== ==================

RTL changes not made
--------------------

The changes below would act at the cause of the other groups:

- Bank address and enables: the midpoint grant depends on the S5 result's
  kind and slot in the same cycle. Decoding ``midpoint_result`` for each
  slot ahead of the S5 register, from the S4 kind and identity, would take
  the slot decode and the ``result_slot`` fanout tree off S0 without
  changing a cycle. The S5 registers are in ``rtl/ray_engine.sv``. Deciding
  the midpoint issue a cycle ahead would take the compare off S0 altogether,
  but makes a bisection iteration 7 cycles and adds 6 cycles per hit (57 of
  60). Registering the march pick one cycle ahead acts only on the march
  grant, which was not on the worst S0 path of p15b, and makes the march
  loop 6 cycles, whose samples per cycle are not known without the bench.
- March step writeback: since a625651 the context's address parts are
  formed when the step writes the context, so ``e2_unclamped`` is clamped
  against the bounds and split into the parts in the same cycle
  (``context_request``, -1.124 ns routed on main). A register after the
  clamp would take it apart, at a cycle in the step pipeline whose cost to
  the march loop was not measured.
- Shared selects: a select for each bank, kept apart in synthesis, would let
  each stand in its own channel.
- Fill credit: ``fill_credit_reg`` is loaded from the scheduler's fill write
  issue. The path to it from the gradient unit's queue count passes about
  30 cells and was not traced back to its RTL.

Not run
-------

Routing, the final stage and sign-off were not run. The clock tree stage
stopped at its clock check on p15b and p15c. On p15d it passed, but the
route stage of the make signoff run of cedbc72 took about 90 minutes on 8
threads, and a route on 3 threads would not have ended before this record
was due. The bank pin slew and load are therefore known only as placement
and global route estimates (up to 0.416 ns and 45.7 fF in p15d's global
route session), and the routed ratios of run p14 have not been checked
against these nets. The global route sessions had ideal clocks and no
repair, so their figures compare with each other and not with a route
stage.
