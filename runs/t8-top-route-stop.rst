Run t8: the top's routing stopped after timing repair
=====================================================

The top on commit 56e9c53 (route stage of 4cd7f5c) was placed with the
strip at 30% starting utilization (die 6,028 x 1,890 um, 30.1% at global
placement) against the partition views of run p8. Placement read -0.237 ns
with 63,166 instances, and the clock tree stage -0.229 ns with 70,311
instances, hold met, and the partition clock pins advanced by 3.108 ns at
the slow corner (3.075 ns wanted).

Fifteen passes of global routing left 280 overflowing edges, against
14,894 at 40% (run t7):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          760543        339263           44.61%             1 /  0 / 62
   Metal5         1061081        296830           27.97%             3 /  1 / 216
   Total          3261105        900738           27.62%             4 /  3 / 280

Timing at global route read -0.572 ns of setup and -0.209 ns of hold
before repair. The incremental global route that follows timing repair has
no allowance for overflow, and it stopped the stage:

::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: route.tcl, 85 GRT-0232

So the top has no routed database, GDS, flat timing on routed data or whole
sign-off run. The incremental route needs the same allowance as the first
global route, with the overflow then left to the detailed router, and the
band below the east staging buffer still needs attention in the floorplan.
