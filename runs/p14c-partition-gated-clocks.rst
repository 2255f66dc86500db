Run p14c: trees for the partition's gated clock nets
====================================================

Run p14c took the placed database of run p14 (RTL 3018df3) through the
clock tree stage of 378af5c, on 3 threads. It was not routed, so every
figure below is from the clock tree stage with parasitics estimated from
placement.

Cause
-----

Sign-off of p14 failed the clock slew at the typical corner (740.6 ps on 99
of 5,821 pins against 150 ps) and the scan-shift port register skew
(1.283 ns against 1.2 ns). Both are on gated nets. The register with the
skew, ``u_ray_marcher.floor_position[59]_reg``, is clocked by
``g_context[5].gated_clk`` and sits in channel B at (561, 384) um, while the
buffer that drives it (``max_length35255``) stood in channel A at
(572, 845) um. The tree builder clusters sinks only on nets of more than
200 sinks, so the leaves of the gated trees were matched to sinks hundreds
of microns away, and several leaf wires ran from one channel to the other.
Over the banks only Metal5 is free, so the router took those wires around
the banks' east end:

::

   net        driver           estimate       routed, typical
   net35254   max_length35258  110 ps, 88 fF  741 ps, 441 fF
   net35245   max_length35249   69 ps         687 ps
   net35251   max_length35255   71 ps         418 ps

Nets that crossed no bank routed within 1.16 times their estimated slew in
95 of 100 cases.

Fix
---

The stage takes out the tree below every clock gate and builds its own,
grouping at most 8 points of one region per buffer, with 60 um leaf groups.
A load across a bank from its driver gets an entry buffer east of the
banks, and nets still over the slew limit get extra buffers. The stage
then checks every clock net for a fanout over 8, a load across a bank and
an estimated slew over 120 ps at the typical corner, and stops if any is
found (Clocks in the implementation document). The bank clock branch is
built as before.

Figures
-------

=============================================== =================== ===================
Figure, clock tree stage                        p14                 p14c
=============================================== =================== ===================
worst estimated clock slew, typical             195 ps              117 ps
clock nets over a stage limit                   not checked         0 of 3,775
register clock arrival, slow, mean              not measured        2.602 ns
register clock arrival, slow, range             not measured        1.804 to 3.464 ns
bank clock advance, slow                        not listed          1.013 to 1.086 ns
setup, slow                                     -1.879 ns (-179.5)  -1.811 ns (-207.4)
hold, fast                                      met                 -0.005 ns, 1 endpoint
hold buffers inserted                           435                 1,037
instances                                       43,875              45,911
utilization                                     64.4%               69.1%
=============================================== =================== ===================

The p14 slew was measured on its clock tree database with the same
placement estimate. In p14c the largest distance of a register's arrival
from the mean is 0.862 ns at the slow corner, within the scan-shift budget
of 1.2 ns before routing.

Not run
-------

The route, final and sign-off stages were not run, so the sign-off clock
slew and skew of this tree are not known. The clock check was seen to fail
on a shortened run of the stage (up to legalization, then the check) with
the gated trees and the slew rounds left out: it listed 30 nets, worst
slew 289 ps, and stopped with its error. The larger hold repair and the 2,036 added instances have
not been looked into.

The top's clock slew in run t13 (219 ps on 9 pins) comes from the same
structure. ``settings[314]_reg`` is driven by ``wire19315``, a buffer of the
gated net ``u_decoder.g_register[14].gated_clk`` about 455 um away. The top
uses the same stage, which rebuilds every ``sg13g2_slgcp_1`` tree, but it
was not run at the top.
