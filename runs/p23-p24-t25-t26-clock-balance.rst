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

p24: partition at 47fb5d4
-------------------------

``make final-ray_engine abstract-ray_engine THREADS=3`` on a copy of
release 1.2's build folder at 47fb5d4 (hold's own guard of 0.1 ns, the
estimator set up afresh after the balance), then ``make
clock-budget-ray_engine`` and the sign-off command (``-j 3``), which was
stopped after its slack check had failed, to leave the machine to t26.

================ ========= ========== =========== ========= ========== =================================
Database         Corner    Setup (ns) Setup TNS   Hold (ns) Cap misses Verdict
================ ========= ========== =========== ========= ========== =================================
route            slow      -0.056     -0.056      0.250     34         routed
eco_pass1        slow      -0.023     -0.023      0.201     10         accept
eco_pass2        slow      -0.019     -0.049      0.249     10         refuse (slow setup TNS)
eco_pass1e       slow      -0.496     -20.931     0.205     0          refuse (slow setup)
================ ========= ========== =========== ========= ========== =================================

The first pass's balance was p23's (4 delay cells); the second pass's, on
the first pass's extraction, inserted 1, removed 1 and resized 2, and was
refused with its pass. The stage kept the first pass.

Clock budget of p24's final database:

====== ================= =========== ================================= ==================
Corner Insertion (ns)    Skew (ns)   Banks' advance (ns)               Result
====== ================= =========== ================================= ==================
slow   1.833 (2.0)       0.308 (0.35) 0.809 to 0.954 (1.0 +- 0.1)      banks' advance off
fast   0.819 (0.95)      0.152 (0.2) 0.301 to 0.433 (no target)        pass
====== ================= =========== ================================= ==================

Against p22 the slow skew fell from 0.454 to 0.308 ns and the fast from
0.204 to 0.152 ns, both within budget; banks 2 and 3 stayed short of
their advance. The sign-off command's slack check failed on one endpoint::

   fail setup/func/slow_1p08V_125C: -0.023026 ns (at least 0), u_threshold_detector.state[5]_reg/Q to u_brick_cache.g_bank[0].u_bank.u_macro/A_ADDR[7]; 1 of 14583 endpoints miss, by 0.02303 ns in all

Every other check that had reported when it was stopped passed (design,
size, structure, placement, antenna, equiv, grid, crossings, routing,
lvs, parasitics, corners, electrical, rtl). p22's worst setup slack was
+0.029 ns; which clock edit moved this path was not traced. At de5facc the
partition has no balance nodes, and its ECO stage repeats p22's.

t26: top at 47fb5d4 on p22
--------------------------

As t25, at 47fb5d4, with the partition's own sign-off folder of release
1.2 (p22) copied beside the top's, so that the sign-off command finds the
run that judged the partition's GDS.

================ ========= ========== =========== ========= ============ ==========
Database         Corner    Setup (ns) Setup TNS   Hold (ns) Fanout       Verdict
================ ========= ========== =========== ========= ============ ==========
route            slow      -0.644     -6.624      -0.054    26           routed
route            fast      3.157      0.000       -0.080    26
eco_pass1        slow      -0.042     -0.042      0.169     7            accept
eco_pass1        fast      3.328      0.000       0.023     7
eco_pass2        slow      0.015      0.000       0.184     4            accept
eco_pass2        fast      3.310      0.000       0.051     4
================ ========= ========== =========== ========= ============ ==========

The first pass was t25's. The second pass's balance, on the first pass's
extraction, removed 2 delay cells and resized 10; its target midpoint was
3.735 ns, and in its rounds 2 to 5 one cell was resized back and forth,
one edit a round. Its partition pins ended at an advance of 1.743 to
1.856 ns on the estimate. The stage kept the second pass.

Clock budget of t26's final database (``make clock-budget-renderer``):

====== ================= =========== ================================= ======
Corner Insertion (ns)    Skew (ns)   Partition pins' advance (ns)      Result
====== ================= =========== ================================= ======
slow   3.683 (3.8)       0.293 (0.3) 1.744 to 1.818 (1.815 +- 0.1)     pass
fast   1.611 (1.8)       0.130 (0.3) 0.733 to 0.837 (0.818 +- 0.1)     pass
====== ================= =========== ================================= ======

``clk_mem`` passed as well (0.290 ns slow, 0.122 ns fast). The slow
corner's earliest ``clk_core`` register is
``u_packer.g_entry[45].u_gate.enable_reg`` (3.525 ns) and its latest
``u_dispatch.g_engine[0].entry[43]_reg`` (3.818 ns); the worst clock slew
was 230 ps at ``u_packer.entry[1242]_reg`` (slow), 82 ps fast.

The sign-off command on t26 (``-j 4``, 41 minutes beside other runs)::

   SIGNOFF PASS renderer: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` was not applicable because the clone stood where no
``../shared/lock`` was found; in the release runs it passes. Its figures:
setup +0.015 ns (``u_packer.head_select[44]_reg`` to ``pix_data[23]_reg``),
hold +0.048 ns (fast), port register skew 0.146 ns for ``clk_core`` at the
slow corner (0.320 ns in t24) and 0.250 ns for ``clk_mem``, clock slew
137.3 ps at the typical corner, power 323.2 mW, 26 of 30 mutants caught,
and the record within 2% of t24's row. ``scripts/flat_timing.tcl`` on t26
with p22 passed at both corners: slow setup +0.015 ns at
``pix_data[23]_reg``, fast hold +0.048 ns at the west staging buffer's
write data registers.

So a top built with the balance on p22's partition passed both the
sign-off command and the project's clock budget check. t26 is a rerun of
the ECO stage on a copied build at four threads, not a release; a release
run at eight threads is not bound to repeat it exactly.
