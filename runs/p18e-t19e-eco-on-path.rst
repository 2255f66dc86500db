Runs p18e1 to p18e3: the ECO stage on the way to the final stage
=================================================================

From 207f74c the flow runs route, ECO and final at both levels, and the
final stage reads the ECO stage's database (ECO stage in the implementation
document). Each run below took release 1.0's routed partition (run p18,
``route.odb`` and the stamps up to route, copied from that run's build
folder) through ``make eco-ray_engine final-ray_engine THREADS=4`` on
cores 0 to 3. The stamps up to route stayed valid, and make started at the
ECO stage. The release's routed top (t19) was not run (t19e below).

The stage's extraction of the routed database gives the sign-off figures of
p18 at every corner:

::

   database   corner     setup  setup TNS            hold  hold TNS        slew  cap fanout  clock
   route      slow     -0.930    -32.294   160    -0.135    -1.051    16    91    0      3      0
   route      typ       1.138      0.000     0    -0.162    -3.105    45     9    0      3      0
   route      fast      1.809      0.000     0    -0.163    -8.389   217     0    0      3      0

Run p18e1: the incremental route
--------------------------------

At 207f74c the pass ran as the earlier versions had: an incremental global
route was started before the edits and ended after legalization. The pass
took out 6 buffer chains (61 buffers), added 615 cells (497 of them hold
buffers), resized 232 and routed 1,930 nets again, with no router marker
and one antenna round (21 diodes). The stop rule refused it:

::

   eco_pass1  slow     -1.606    -65.471   141     0.194     0.000     0    72    1      2      0  refuse
   eco_pass1  typ       1.067      0.000     0     0.104     0.000     0    13    1      2      0
   eco_pass1  fast      1.728      0.000     0     0.027     0.000     0     2    1      2      0

   eco_pass1: refuse (slow setup_wns -0.930 -> -1.606 ns, slow setup_tns -32.294 -> -65.471 ns,
     slow cap 0 -> 1, typ setup_wns 1.138 -> 1.067 ns, typ slew 9 -> 13, ...)
   kept: route

Hold was met at every corner, but the worst path ran through two nets whose
new routes went out to the partition's east edge and back:

::

     1    0.353    2.269    1.681    8.629 ^ _67506_/Y (sg13g2_nor2b_2)
     5    0.414    2.608    1.963    6.269 ^ fanout30786/X (sg13g2_buf_1)

======================== ================ ======================== ========================
Net                      Pins, x (um)     Guides in p18, x (um)    Guides after the pass
======================== ================ ======================== ========================
``_05507_``              711 to 844       705.6 to 928.8           705.6 to 1,447.2
``net30782``             643 to 861       640.8 to 856.8           640.8 to 1,404.0
======================== ================ ======================== ========================

The global router's own pin list for ``_05507_`` (``grt::write_pin_locations``)
held the right positions. In a fresh session on the pass's database, with
``scripts/eco_detour_trial.tcl`` and trial scripts in the build folder, the
net routed again alone took x = 705.6 to 849.6 um by a plain
``global_route``, and 727.2 to 849.6 um by an incremental route with its
load moved 21.6 um. On t13's routed database, ``wire9660`` resized from
buf_4 to buf_8 alone gave ``net9653`` 230 um of guides for pins 218 um
apart, with 15 congestion passes and with none, where run t13e's pass had
given it 2,584 um of wire. A trial that ran ``repair_design`` alone on
p18's routed database inside an incremental route and routed its 402
edited nets gave five nets guides over 100 um longer than their earlier
ones (at most 122.6 um, ``fill_data_q[13]``), the same with 15 congestion
passes and with none. The long detours therefore come with an incremental
route held open through a whole pass of edits, and not from the nets or
the congestion passes. Which of the router's records goes stale was not
found. Run p14e's crash came in the same kind of route, in the
second pass of one session, and its stack ends at an address outside the
program.

The fix (aafd711) takes the wires and guides off the changed nets once the
edits are legalized and runs a plain ``global_route``, which routes only
the nets without wires and keeps the others' guides. Each pass already ran
in a session of its own.

Run p18e2: no congestion passes
-------------------------------

At aafd711 the pass made the same edits and the plain route gave no net
guides longer than its earlier ones by more than 27 um, but with no
congestion passes it left 997 markers in the router's congestion report,
and the detailed router stalled on Metal4 shorts:

::

   [INFO DRT-0195] Start 12th optimization iteration.
   [INFO DRT-0199]   Number of violations = 859.
   Short              845      0      5

The run was stopped there. The stage now routes with the route stage's 30
passes for the partition (15 for the top), and makes at most two passes.

Run p18e3
---------

At 28da818 the stage ran from 06:01 to 06:32, its pass in 30 minutes. The
pass made the same edits as in p18e1 and p18e2 (6 buffer chains of 61
buffers taken out, 615 cells added, 497 of them hold buffers, 232 resized,
1,930 nets routed again). With 30 congestion passes the global route left
no overflow, and the net whose guides grew most, ``net37245``, went from
1,115.3 to 1,497.6 um. The detailed router ended with no marker (7,699
violations after its first pass, none after its fifth), and one antenna
round placed 15 diodes and left no faulty pin. From
``reports/eco_passes.rpt``:

::

   database   corner     setup  setup TNS            hold  hold TNS        slew  cap fanout  clock  verdict
   route      slow     -0.930    -32.294   160    -0.135    -1.051    16    91    0      3      0  routed
   route      typ       1.138      0.000     0    -0.162    -3.105    45     9    0      3      0
   route      fast      1.809      0.000     0    -0.163    -8.389   217     0    0      3      0
   eco_pass1  slow     -0.206     -1.211    19     0.198     0.000     0    11    0      1      0  refuse
   eco_pass1  typ       1.159      0.000     0     0.106     0.000     0     3    0      1      0
   eco_pass1  fast      1.802      0.000     0     0.029     0.000     0     1    0      1      0

   eco_pass1: refuse (fast setup_wns 1.809 -> 1.802 ns, fast slew 0 -> 1)
   kept: route

The pass met hold at every corner and took setup from -0.930 to -0.206 ns,
but the stop rule refused it for a 7 ps loss of setup at the fast corner,
which still meets by 1.8 ns, and for one new slew violation there. That
pin is bank 0's ``A_ADDR[1]``, which the pass's new wire buffer
``wire37233`` drives through 0.334 pF, and it is also the end of the
pass's worst setup path. The stage kept p18's database (``eco.odb`` equals
``route.odb`` byte for byte), and the final stage ran on it.

The sign-off command's timing group was run on the flow's final database
(``build/signoff/eco_timing``), and on a final database made by the same
final stage from the refused pass in a scratch copy of the build folder
(``pass1_timing``):

============================== ==================== ==================== ====================
Sign-off, timing group         p18                  p18e3, final         p18e3 pass, refused
============================== ==================== ==================== ====================
setup, slow                    -0.930 ns (150)      -0.930 ns            -0.206 ns (14,
                                                                         -1.054 ns in all)
hold, slow / typ / fast        -0.135 / -0.162 /    -0.135 / -0.162 /    met, +0.028 ns worst
                               -0.163 ns            -0.163 ns
electrical                     pass                 pass                 fail: ``A_ADDR[1]`` of
                                                                         bank 0, 0.752 ns
                                                                         against 0.595 ns slow,
                                                                         0.498 against 0.38 fast
port register skew             0.671 ns             0.671 ns             0.690 ns
verdict of the group           open: slack, clocks  open: slack, clocks  fail: electrical
============================== ==================== ==================== ====================

The stage's slew count at the slow corner fell from 91 to 11 over the same
pass, so the bank pin's new violation was seen only at the fast corner,
where nothing else failed. The rule's refusal kept the partition from
failing electrical at sign-off, at the price of the setup and hold that
the pass had gained.

Checks of the stage
-------------------

- A second ``make eco-ray_engine final-ray_engine THREADS=4`` on the same
  checkout printed ``up to date`` for every stamp from the kit to final and
  ran nothing (``build/make_eco_p18e_again.log``).
- ``tclsh scripts/eco_rule_test.tcl`` passes its 12 cases, among them a
  typical corner that loses 0.45 ns of setup while it still meets, which
  is refused. With the loss test taken out of a copy of the rule, three of
  them fail (``build/eco_rule_test_noloss.log``).
- The three runs made the same edits from the same database, and p18e1 and
  p18e3 were each refused on a loss at one corner. No run reached a second
  pass, so the stop on a pass that neither gains nor loses, and the second
  pass from a kept pass, were not seen outside the test.

What was not run
----------------

The top (t19e) was not run, since one pass of the top takes over an hour
at 4 threads and the partition's runs used the four cores given. Its hold
(-0.018 ns) and clock slew are left as they were. The partition's abstract
was not written from the new final database, and the sign-off command was
run for its timing group alone. The antenna rounds now in
``flow/antenna.tcl`` are used by the ECO stage only. The route stage keeps
its own copy, so that the release's route stamps stay valid.

Run p18e4: an electrical pass on p18e3's pass
---------------------------------------------

After f925cdf a pass refused only for new slew, load or clock pin misses
gets an electrical pass, and a slack loss above 1.0 ns no longer refuses a
pass. p18e3's pass database and its extraction were copied to a scratch
build folder, and the electrical pass was run by hand in one session
(``PASS=1 SOURCE=eco_pass1 ELECTRICAL=1 STAGE=eco_pass1e``, 4 threads),
then extracted at each corner as the stage does. At f925cdf it ran
``repair_design`` alone (36 nets, 109 routed again), and at 4ec5e23 it also
put an sg13g2_buf_4 beside bank 0's ``A_ADDR[1]`` (110 nets routed again,
no router violation, 3 diodes):

::

   database                 corner  setup    hold    slew  fanout
   eco_pass1 (p18e3)        slow    -0.206   0.198   11    1
                            typ      1.159   0.106    3    1
                            fast     1.802   0.029    1    1
   eco_pass1e, f925cdf      slow    -0.142   0.200    2    0
                            typ      1.158   0.105    1    0
                            fast     1.801   0.013    1    0
   eco_pass1e, 4ec5e23      slow    -0.143   0.200    1    0
                            typ      1.158   0.105    0    0
                            fast     1.801   0.014    0    0

Against the routed database (fast slew 0) the first electrical pass would
still have been refused for bank 0's ``A_ADDR[1]`` (0.39 ns against 0.38 ns
at the fast corner), and the second would be kept. The slow corner's last
miss is ``wire30322/A`` (1.13 ns against 1.0 ns), an input of a wire
buffer, which a buffer beside the pin cannot mend. Neither database was
taken through the final stage or the sign-off command.
