Runs p23, p24, t25 and t26: the ECO stage's clock balance
==========================================================

These runs try the ECO stage's clock balance (Clock balance in the
implementation document, run cb2 for its cause). None is a release: each
reruns the ECO stage and what follows it on copies of release 1.2's build
folder (runs p22 and t24), whose earlier stages the stamps found up to
date. The tops t25 and t26 read p22's partition views, so they are
complete designs with p22 as their partition. Thread counts differ from
the release's (given below), so a release run may not repeat them exactly.
Figures are the ECO stage's own extraction unless the sign-off command or
``make clock-budget-LEVEL`` is named; the clock budget reads the final
database with the slow or fast SPEF.

p23: partition at e45756e (stopped)
-----------------------------------

p23 is the partition of a ``make signoff THREADS=8 SIGNOFF_THREADS=3`` from
a fresh clone of e45756e with an empty build folder, started as release
1.3 and stopped by hand after its partition's ECO stage, because of what
p23 and t25 showed. (An earlier start at d261d9f was stopped after 37
minutes, before any result, when t25's first attempt at a21c5c5 showed
the garbled report file name that e45756e removes.) Its route stage
repeated p22's. The balance inserted 4 delay cells (the two bank
channels' region tops and banks 0 and 1's leaves). The pass was refused:

================ ========= ========== =========== ========= ==========
Database         Corner    Setup (ns) Setup TNS   Hold (ns) Cap misses
================ ========= ========== =========== ========= ==========
route            slow      -0.056     -0.056      0.250     34
eco_pass1        slow      -0.019     -0.019      0.204     10
================ ========= ========== =========== ========= ==========

``eco_pass1: refuse (slow hold_wns 0.250 -> 0.204 ns)``: the stage's rule
counted a hold slack falling by 46 ps as a loss because it stayed under the
common 1.0 ns guard. 47fb5d4 gives hold a guard of its own of 0.1 ns (see
the ECO stage's settings).

t25: top at e45756e on p22
--------------------------

``make final-renderer -o build/ray_engine/abstract.stamp THREADS=4`` on a
copy of release 1.2's build folder at e45756e, then the sign-off command
(``-j 4``) and ``make clock-budget-renderer``.

The first pass's balance inserted 23 delay cells and resized 3 (its report,
excerpt)::

   target midpoint 3.722 ns (floor 3.611 ns), register mean then about 3.705 ns from the port
   round 1: 7 edits, node registers 3.305 to 3.886 ns, mean 3.585 ns from the port, target midpoint 3.722 ns
   ...
   node clk_core_trunk_w_w_e_1                    1424 registers 3.587 to 3.820 ns, mid 3.704
   node clk_core_trunk_e_w_w_1                    1487 registers 3.629 to 3.886 ns, mid 3.758
   early engine_3/clk_core                                  arrival 1.988 ns, advance 1.753 ns against 1.815
   delay cells inserted 23, removed 0, resized 3

The pass was accepted (slow setup -0.644 to -0.042 ns, hold met at every
corner, slow slew misses 2 to 0). In the second pass the taps' midpoints
read 3.688 to 3.758 ns on the first pass's extraction, and the pass then
stopped in a repair with EST-0104 (inconsistent parasitics state) after
the balance had resized two delay cells through the timer; it was refused
and the first pass kept. 47fb5d4 sets the estimator up afresh after the
balance.

Clock budget of t25's final database (``make clock-budget-renderer``):

====== ================= =========== ================================= ==================
Corner Insertion (ns)    Skew (ns)   Partition pins' advance (ns)      Result
====== ================= =========== ================================= ==================
slow   3.670 (3.8)       0.326 (0.3) 1.716 to 1.748 (1.815 +- 0.1)     skew over budget
fast   1.606 (1.8)       0.135 (0.3) 0.728 to 0.808 (0.818 +- 0.1)     pass
====== ================= =========== ================================= ==================

Against t24 the slow skew fell from 0.720 to 0.326 ns and the fast from
0.322 to 0.135 ns, and the partition pins' advance, 1.559 to 1.816 ns in
t24, came within its tolerance at both corners. The slow corner's earliest
register is ``u_fetch.header_stage[2]_reg`` (3.492 ns, on an sg13g2_buf_8
leaf) and its latest ``u_dispatch.g_engine[0].entry[43]_reg`` (3.818 ns).
The worst clock slew was 230 ps at ``u_packer.entry[1242]_reg`` (slow).

The sign-off command on t25 failed only its slack check, on the one setup
endpoint at -0.042 ns that the kept pass left; every other group that had
reported when this record was written passed, the clocks group among them.
