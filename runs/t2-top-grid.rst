Run t2: top grid and top area
=============================

The first top runs stopped in the power grid. ``check_power_grid`` reported
the VDD pins of ``engine_1`` to ``engine_3`` and the staging RAMs' ``VDD!``
and ``VDDARRAY!`` as unconnected. The partition abstract blocked TopMetal1
over the whole partition, and pdngen keeps the core grid off every block, so
the top's TopMetal1 straps stopped 3.3 um above the partitions and the north
strip's grid was an island. The abstract now leaves TopMetal1 open, and the
top draws a TopMetal1 strap over each partition supply pin for the full die
height. Both nets are then reported as connected.

A trial global placement ran for over 15 minutes. Its log showed
"GPL-0302 Target density 0.6000 is too low ... adjusting to 0.7800" and a
timing-driven rebuffering pass over 48,830 pins with 24,000 left. Without
timing-driven mode and at density 0.85 global placement took 48 s.

Run t2 placed 57,298 instances at 77.5% utilization of the strip rows, with
setup WNS -4.482 ns on ``clk_core``, -0.547 ns on ``clk_mem`` and recovery
misses of up to 1.417 ns that start at ``scan_mode``. ``repair_timing`` took
WNS from -11.17 to -3.03 ns, and legalization then moved cells up to
1,397 um. The top's own logic is nearly four times the planned 15,000
instances (6,906 of them tie cells of flops without a reset), so the north
strip is too small for it and the cells spread along the whole die. The top's
RTL is being reduced; routing was not attempted.
