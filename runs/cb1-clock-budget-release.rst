Run cb1: clock budget of release 1.0
====================================

Run cb1 is ``make clock-budget-ray_engine`` and ``make
clock-budget-renderer`` on one core (``taskset -c 11``, ``THREADS=1``),
on copies of the final databases, SPEF files and partition views of runs
p18 and t19 (release 1.0, 20c0a29). ``scripts/clock_budget.tcl`` loads one
corner to a session, reads the func constraints and the level's SPEF for
that corner, and measures the rising clock arrival at every register clock
pin, midway between its early and late path. The partition took 90 s for
both corners and the top 148 s.

The budgets are the working figures of ``flow/settings/clock_budget.tcl``
(2.0 ns of insertion delay for the partition and 3.6 ns for the top at the
slow corner, 0.35 ns of skew, 0.1 ns around every advance). Release 1.0's
trees are well over them, so both levels fail at both corners, as intended:

=========== ====== ========== ================ ======= =============== ============================
Level       Corner Clock      Insertion (ns)   Skew    Advance (ns)    Result
                              mean, range      (ns)    mean, range
=========== ====== ========== ================ ======= =============== ============================
ray_engine  slow   clk_core   2.813,           1.619   1.186,          fail: insertion, skew,
                              1.865 to 3.484           1.112 to 1.298  banks 0.298 off 1.000
ray_engine  fast   clk_core   1.243,           0.666   0.515,          fail: insertion, skew
                              0.842 to 1.508           0.450 to 0.592
renderer    slow   clk_core   4.837,           1.007   3.499,          fail: insertion, skew,
                              4.414 to 5.421           3.210 to 3.722  partitions 0.330 off 3.391
renderer    slow   clk_mem    1.046,           0.062                   pass
                              1.025 to 1.086
renderer    fast   clk_core   2.010,           0.410   1.414,          fail: insertion, skew,
                              1.838 to 2.248           1.248 to 1.503  partitions 0.229 off 1.477
renderer    fast   clk_mem    0.430,           0.028                   pass
                              0.420 to 0.448
=========== ====== ========== ================ ======= =============== ============================

The advance of the banks is that of their ``A_CLK`` pins and the advance of
the partitions that of ``engine_0`` to ``engine_3``/``clk_core``, each
against the mean of its level's ``clk_core`` registers. The worst clock
slew at a clock pin, which the check gives without a budget, was 135 ps
(slow) and 55 ps (fast) in the partition and 353 ps (slow) and 248 ps
(fast) at the top, on ``u_setup.issue_y[5]_reg``. The top's tree reached
the partition pins at 1.115 (``engine_0``) to 1.627 ns (``engine_3``) at
the slow corner. The partition's latest register (3.484 ns) lies above the
3.38 ns of the pending list, which gives the clock tree stage's estimate.

From the partition's slow report::

   figure                                         clock       pins  measured                               budget           result
   insertion delay                                clk_core    5967  mean 2.813, 1.865 to 3.484             latest 2.000     FAIL
   register skew                                  clk_core    5967  1.619                                  0.350            FAIL
   advance RM_IHPSG13_1P_512x64_c2_bm_bist/A_CLK  clk_core       4  mean 1.186, 1.112 to 1.298, off 0.298  1.000 +- 0.100   FAIL
   Error: clock_budget.tcl, 273 clock budget: 3 figures of ray_engine over budget at the slow corner

Cross-checks
------------

Two figures were checked against ``report_checks -format
full_clock_expanded`` in a session of their own on the same database and
slow SPEF. ``fill_data_q[36]_reg/CLK``, the partition's latest register,
is reached at 3.6582 ns on the late path (launch, setup) and 3.3098 ns on
the early one (launch, hold), whose mean is the check's 3.484 ns. Bank 0's
``A_CLK`` is reached at 1.4392 ns (capture, setup) and 1.5907 ns (capture,
hold), whose mean is the check's 1.515 ns. ``report_clock_latency`` gives
the same 3.6582 and 1.4392 ns. The release's sign-off reports, which
extract their own parasitics, give the same register means (2.8128 and
1.2432 ns in the partition, 4.8366 and 2.0097 ns for ``clk_core`` and
1.0464 and 0.4299 ns for ``clk_mem`` at the top) and the same skew at the
slow corner (1.6195 and 1.0068 ns).

Failures seen and left unchecked
--------------------------------

With the partition's slow SPEF moved away, the slow session stopped before
loading anything (``clock budget: build/ray_engine/final_slow.spef is
missing``) and the make target failed. At the top's slow corner, the
session failed in the same way without the partition's slow Liberty view,
and with a copy of that view whose rising ``max_clock_tree_path`` was
renamed it stopped at the advance (``build/ray_engine/views/ray_engine_slow.lib
gives no rising max_clock_tree_path for clk_core``). Both levels and
corners failed on the release's trees as listed above.

The budgets are working figures until Clocks in the implementation
document gives them. A fixed
advance, such as the banks' 1.0 ns, is held at the slow corner only, as in
the clock tree stage, so the banks' fast advance is given without a
target. The typical corner, where sign-off holds the clock slew, is not
measured. The staging buffers' clock pins have no planned offset and are
not reported.
