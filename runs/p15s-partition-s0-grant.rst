Run p15s: the partition placed with the S0 grant of dc4691b
===========================================================

Run p15s took the partition from synthesis through the placement stage on
the RTL of dc4691b (the S0 grant of a625651 and dc4691b, RTL revisions in
the implementation document), on 4 threads. A trial on a625651 alone ran
before it. Neither was taken further than placement.

Failing endpoints of run p14
----------------------------

Sign-off of run p14 listed the failing setup endpoints at the slow corner
with their slack and start point. The list holds 737 endpoints summing to
-551.9 ns, against the 733 and -550.4 ns of the sign-off summary. Where the
four further endpoints come from was not traced.
Each group's worst path was timed again on p14's final database with its
slow SPEF. Launch is the clock arrival and clock-to-output at the start
point, about 3.0 ns in every group. Logic and buffers are the delays of the
logic cells and of the buffers that repair placed.

================================ ========= ======= ====== ======= ==================================================
Group                            Endpoints Worst   Logic  Buffers Cause
================================ ========= ======= ====== ======= ==================================================
slot state to bank address       36        -2.417  4.72   3.73    ``u_threshold_detector.state`` decides whether a
                                                                  slot claims the bank cycle, and the grant then
                                                                  selects and adds the word address before
                                                                  ``A_ADDR``, which is clocked 1.0 ns early
compare kind to bank enables     9         -1.941  3.85   3.13    ``s5_kind`` (the S4 compare's result kind) steers
                                                                  the midpoint issue, so it reaches ``A_MEN``,
                                                                  ``A_WEN`` and ``A_REN`` through the same grant
slot state to march contexts     203       -1.875  3.89   5.28    the march grant waits for the slot's claim and
                                                                  then loads ``state``, ``sample_index`` and
                                                                  ``remaining`` of the granted context, a fanout of
                                                                  eight contexts
slot state to S1 registers       25        -1.541  4.55   3.90    the same grant loads the S1 weight, local and
                                                                  identity registers of the brick cache
clamp at a new crossing          108       -1.945  4.81   4.34    ``clamp_position`` compares each 28-bit start
                                                                  with both bounds and selects, and the low end
                                                                  then selects between the high end's result and
                                                                  its own, all into ``interval_low_q`` and
                                                                  ``interval_high_q`` in one cycle
candidate registers              143       -0.991  4.51   3.38    the compare kind, the slot state and a compare on
                                                                  ``slot_id`` choose between the averaged and the
                                                                  next gradient position, which is stepped one
                                                                  voxel against the bound, ahead of
                                                                  ``candidate_high``
crossing allocation              52        -0.788  4.90   2.31    the queue head selects one of eight contexts'
                                                                  unclamped positions and directions, followed by a
                                                                  28-bit subtract into ``start_high`` and
                                                                  ``start_low``
march step                       106       -1.134  3.81   3.45    ``e1_context`` selects one of eight floor
                                                                  positions and unclamped positions ahead of the
                                                                  split and the 28-bit add into ``e2``; the step
                                                                  staging adds behind ``staged_step``
S2 select and x lerps            19        -1.011  5.30   2.66    the 8:1 z-pair select ahead of the x lerps, the
                                                                  deepest logic of any group
output ports                     12        -0.788  0      0.71    ``fill_accept``, ``fill_miss_valid``, ``hit_valid``
                                                                  and ``hit_data`` registers reach their port over
                                                                  two buffers against a 5.0 ns output budget from
                                                                  the mean register clock
context gates and report flags   12        -0.528  3.77   2.20    the marcher's context state into the context
                                                                  clock gate enables and ``report_due``
wait count                       8         -0.584  3.05   4.75    ``second_cycle`` into ``record_wait`` through
                                                                  13 buffers
other                            4         -0.665  3.97   3.29    ``s5_kind`` to ``fill_credit``, the gradient
                                                                  record slot to ``hit_data``, ``bound_low`` to
                                                                  ``floor_position``
================================ ========= ======= ====== ======= ==================================================

Slack, logic and buffers are in ns and belong to the worst path of each
group. Away from the ports, buffers take a third to three fifths of the
cell delay of these paths.

Changes
-------

a625651 stores the parts of each bank's word address with every march
context and refinement candidate when it is written, makes every grant
one-hot and leaves the resumed context's decision on the last select only.
dc4691b gives each refinement candidate a grant of its own, so that the
compare result no longer steers a select as wide as the request. Both
benches gave the same figures before and after (3.567 samples per cycle,
6 bisection cycles, 51 added cycles).

Results at placement
--------------------

Figures are at the slow corner with estimated parasitics and ideal clocks,
as the placement stage times them. That stage timed the bank clock pins
without their advance. The last column times p15s's database with the
bank clock pins 1.0 ns early, in a session of its own under the flow
constraints of the next run.

=========================== ================ ================ ================ ================
Figure                      p14              trial, a625651   p15s             p15s, advanced
=========================== ================ ================ ================ ================
WNS                         -0.969 ns        -0.540 ns        -0.417 ns        -0.986 ns
TNS                         -90.8 ns         -6.1 ns          -4.2 ns          -16.5 ns
failing endpoints           not listed       not listed       59               87
starting utilization        51.8%            53.2%            53.1%            53.1%
placed instances            40,663           41,697           41,708           41,708
utilization after repair    57.4%            58.5%            58.3%            58.3%
=========================== ================ ================ ================ ================

The setup repair found 1,431 failing endpoints at -7.422 ns, left 12 at
-0.513 ns, and after the rebuffer chains were removed a second repair left
2 at -0.359 ns. Legalization took the worst path to -0.417 ns. The worst
groups:

======================================================== ========= =========== ===========
Group                                                    Endpoints p15s        advanced
======================================================== ========= =========== ===========
``second_cycle`` to bank address                         15        met         -0.986
slot state and ``result_slot`` to bank address           10        met         -0.831
``remaining`` to bank address                            3         met         -0.777
``e1_context`` to ``e2_base``                            5         -0.417      -0.417
``e1_context`` to ``e2_unclamped``                       9         -0.153      -0.153
``slot_id`` to ``slot_straddle`` and ``slot_parts``      5         -0.139      -0.139
``crossing_context`` to the marcher state                3         -0.120      -0.120
``allocate_context`` to ``start_low`` and ``start_high`` 7         -0.108      -0.108
======================================================== ========= =========== ===========

Without the advance the repair left the bank address paths at up to 8.76 ns
from the clock edge, with zero slack at the pin. The worst of them starts at
``u_ray_marcher.second_cycle_reg``, an sg13g2_sdfrbpq_1 whose fanout goes
through three sg13g2_buf_1 levels of seven or eight loads (1.47 ns), and
ends in nine wire buffers (1.86 ns):

::

   0.373    0.373 ^ u_ray_marcher.second_cycle_reg/Q (sg13g2_sdfrbpq_1)
   0.440    0.813 ^ fanout34929/X (sg13g2_buf_1)
   0.532    1.345 ^ fanout34928/X (sg13g2_buf_1)
   0.499    1.844 ^ fanout34926/X (sg13g2_buf_1)
   ...
   0.376    6.906 v _42134_/Y (sg13g2_o21ai_1)
   0.297    7.203 v wire30379/X (sg13g2_buf_4)
   ...
   0.198    8.761 v wire30370/X (sg13g2_buf_2)
            8.764 v u_brick_cache.g_bank[0].u_bank.u_macro/A_ADDR[7]
            7.778   data required time (advance 1.0 ns, setup -0.488 ns)
           -0.986   slack (VIOLATED)

The placement stage's own hold figure, -0.230 ns at the fast corner on
``A_DIN``, also comes from the missing advance. With the fast corner's
advance of 0.424 ns (p14's clock tree stage) the same paths hold with
0.194 ns to spare.

Not run
-------

Neither run went through the clock tree stage, routing or sign-off.
