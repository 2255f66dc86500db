Run p4: partition reset and lerps
=================================

Run p3 missed setup by 1.544 ns on the S2 select into ``s3_column`` and
missed recovery by 0.177 ns from ``rst_core_n``. The placement log showed the
reset input fanning out from the pin through eight levels of ``sg13g2_buf_1``
to every flop. ``repair_timing`` only upsized the first buffer.

Two RTL changes followed. The partition now releases its reset through its
own ``sync_cell``, with ``scan_mode`` selecting the pin, so the reset tree
starts from a register. Each lerp became one shift-and-add of the operand
pair selected by the weight bits, which is exactly equal to the two-product
form and cut the interpolator from 9,013 to 2,675 generic cells. The
constraint on ``rst_core_n`` became a one-period ``set_max_delay`` without a
hold check, as at the top.

=============== =========== ========== ================ =========
Run             Setup WNS   Setup TNS  Recovery WNS     Instances
=============== =========== ========== ================ =========
p3              -1.544 ns   -45.5 ns   -0.177 ns        46,644
p4              -0.330 ns   -6.46 ns   0.658 ns (met)   39,691
=============== =========== ========== ================ =========

The remaining setup misses are within the 0.43 ns allowed at placement.
Parasitics are estimated from placement only; hold, the clock tree and
routing were not run.
