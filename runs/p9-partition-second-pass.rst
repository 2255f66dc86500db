Run p9: the partition's second pass
===================================

The partition on commit 9492bbb (RTL of 5abc5d6) was taken from synthesis
to GDS at 4 threads and its views written at 6 threads. Two flow changes
came in against run p8: banks 1 and 2 stand one row further apart, and the
clock tree stage removes chains of rebuffer cells after setup repair. In
this run's first clock tree a chain of 45 rebuffer cells in series on one
marcher path had cost about 5 ns; removing the 221 cells of such chains
took the stage from -1.41 to -0.89 ns before further repair. The route
stage at first removed chains as well, and crashed there (signal 11 in
GlobalRouter::removeNet), so it no longer does.

================== ============ ============ ============
Figure             p8 sign-off  p9 flow STA  p9 sign-off
================== ============ ============ ============
setup, slow        -1.654 ns    -1.452 ns    -1.878 ns
hold, worst corner -0.128 ns    -0.398 ns    -0.407 ns
NW.b1 markers      260          n/a          0
antenna nets       9            14           14
instances          44,640       46,086       n/a
================== ============ ============ ============

The whole sign-off run (``signoff run signoff/ray_engine.toml -j 6``) ended
SIGNOFF FAIL with 21 checks passed. DRC now finds no marker, and the reset
crossing entry is accepted, so both checks failed only on their stale
pending rows, which are removed. It failed or left open:

::

   OPEN  slack        setup/func/slow_1p08V_125C: -1.8784 ns, slot_id[3]_reg/Q to u_threshold_detector.candidate_high[82]_reg/D; 747 of 11997 endpoints miss
   OPEN  slack        hold/func/slow_1p08V_125C: -0.40673 ns, ... to u_ray_marcher.floor_position[29]_reg/SCD; 50 of 11996 endpoints miss
   OPEN  electrical   slew/func/slow_1p08V_125C: 8 pins over; worst u_brick_cache.g_bank[1].u_bank.u_macro/A_ADDR[3] 1.493 ns (at most 0.5952)
   OPEN  clocks       slew/func/typ_1p20V_25C: 522.27 ps (at most 150), u_ray_marcher.e2_unclamped[78]_reg/CLK; 62 of 5821 pins over
   OPEN  clocks       port_skew/func/slow_1p08V_125C/clk_core: 0.88447 ns (at most 0.5), u_brick_cache.capture[150]_reg/CLK
   OPEN  antenna      14 nets break an antenna rule, up to a ratio of 254.23
   OPEN  mutants      24 of 30 caught
   OPEN  record       runs/signoff.csv has no row for ray_engine

Setup and hold are worse than in run p8, on paths into the bank pins and on
scan shift paths, and the cause was not analysed. The routed abstract's
obstruction differs from p8's at the east edge (1,471.825 against
1,467.985 um), so p9's layout cannot be swapped into a top routed against
p8's views.
