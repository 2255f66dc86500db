Run p2: a 17.8 ns path in the threshold detector
================================================

The first placement of the full ray engine, with ``WEIGHT_WIDTH`` 8, ended
with a setup slack of -12.903 ns and a TNS of -6,409 ns at the slow corner.
The placement itself was legal at 55.4% utilization with 43,906 instances.

The worst path ran from the refinement state through the interval update
into ``u_threshold_detector.candidate_high[83]_reg``, about 17.8 ns of logic.
The detector computed the midpoint, the clamps of all six gradient positions
and the next interval in one cycle from the compare result, for both
refinement slots.

The detector was restructured so that the compare's effect on the interval
is registered one stage later (S5), the slot clamps and averages over three
cycles before its first midpoint, and the midpoint adder feeds only the
address. The march loop stays at 5 cycles and the bisection iteration at 6.
Run p3, on the restructured RTL with ``WEIGHT_WIDTH`` 6, gave -1.544 ns.

======== ======== ============
Run      WNS (ns) TNS (ns)
======== ======== ============
p2       -12.903  -6,409
p3       -1.544   -45.5
======== ======== ============

Not checked: hold, the clock tree and routing. The reset input still missed
recovery in both runs because it fanned out from the pin to every flop.
