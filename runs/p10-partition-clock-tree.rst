Run p10: the partition's clock trees kept out of the bank seam
==============================================================

Run p10 took the placed database of run p9 (RTL 5abc5d6, unchanged through
placement) through a new clock tree stage and routing, with the clock tree
and repair changes of c2d505d on the flow of b5325bd. The later route
changes (congestion passes of the incremental route, antenna rounds at the
top) do not touch the partition's figures, since its global route has no
overflow and it keeps three antenna rounds.

Cause
-----

In run p9 sign-off found hold misses of up to 0.41 ns at the slow corner on
scan shift paths, port register skew of 0.884 ns and a worst setup path that
carried two hold delay cells (1.8 ns). The capture clocks of those paths
arrived about 1 ns after their launch clocks. The trees showed why:

- The tree builder keeps its buffers off the macros but not off their halos.
  The 1.8 um seam between banks 1 and 2 lies outside both banks, and the
  centre of every tree that spans the partition fell into it. Legalization
  then moved those buffers up to 215 um north or south into the channels or
  east into the logic (``clkbuf_1_0_x`` of every ``g_context`` tree,
  ``delaybuf_28`` to ``31`` of ``clk_core``).
- The tree builder clusters sinks only on nets of more than 200 sinks, and
  the gated nets have at most 169. Their leaf buffers stand 114 to 161 um
  from their sinks on average, against 21 um on the register tree.
- The lower levels of the ``queue_clk`` tree were too short to be buffered,
  so ``clkbuf_1_0_0_queue_clk`` and ``clkbuf_1_1_0_queue_clk`` drove 16
  loads each.
- Nets that setup repair added at global route, such as the one to bank 1's
  ``A_ADDR[3]`` from channel B, were timed on straight lines across the
  banks. Routed around them, that net loaded the pin with 0.54 pF against
  0.12 pF estimated.

The hold repair's RSZ-0064 in p9 was not a buffer limit. The repair backs
out a hold buffer that lowers the worst setup slack while that slack is
below the setup margin.

Fix
---

The clock tree stage blocks every macro with its halo while the trees are
built, places buffers every 150 um instead of 100 um, and splits a tree
buffer that drives more than 8 loads. The route stage repairs slew and load
with a 30% margin, and repairs slew, load and hold a second time on the
global routes of the repaired design.

Figures
-------

============================================= ========================= =========================
Figure                                        p9                        p10
============================================= ========================= =========================
hold after the clock tree stage, fast corner  -0.158 ns, 102 endpoints  -0.021 ns, 12 endpoints
hold delay cells after the clock tree         843                       394
register clock arrival spread, routed, slow   2.23 ns                   0.97 ns
setup at global route after repair, slow      -1.686 ns (448)           -1.398 ns (121)
router violations                             0                         0
instances, routed                             46,086                    44,803
sign-off setup, slow                          -1.878 ns, 747 endpoints  -1.964 ns, 514 endpoints
sign-off setup, total                         -491.4 ns                 -219.1 ns
sign-off hold, slow                           -0.407 ns                 met
sign-off hold, fast                           -0.295 ns, 172 endpoints  -0.044 ns, 6 endpoints
sign-off port register skew, slow             0.884 ns                  met
sign-off clock slew, typical                  522.3 ps, 62 pins         523.8 ps, 59 pins
sign-off bank pin slew, slow                  8 pins, up to 1.493 ns    1 pin, 0.653 ns
sign-off bank output load                     16 pins, up to 92.2 fF    14 pins, up to 92.07 fF
sign-off clock fanout                         16                        met
============================================= ========================= =========================

The sign-off figures of p10 come from ``signoff run --only timing`` on its
final database, and the whole run is listed in runs/index.rst.

Still open
----------

The clock slew at the typical corner remains, because the gated nets still
have no leaf clusters. ``clkbuf_5_9_0`` of ``g_context[2].gated_clk`` drives
five flops between y = 357 and 951 um through 0.364 pF of routed wire. The
bank output loads grow by more than the 30% margin between global routing
and extraction. The worst setup path (``bound_high[44]`` to
``interval_low_q[46]`` of the threshold detector) is now a data path, with
a sg13g2_buf_1 fanout buffer driving 131 fF (0.87 ns) and a chain of wire
buffers after it. The clock tree stage still moves one cell by 201 um in its
first legalization, and the cell was not identified.
