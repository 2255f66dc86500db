Runs t20a to t20d: the top's clock trunk
========================================

The runs took the placed database of run t19 (20c0a29, with the partition
views of p18) through the clock tree stage alone, on 3 threads. The level
settings are an input of every stage from synthesis on, so ``make
cts-renderer`` would have rebuilt the top from synthesis. The stage was
therefore started with the Makefile's own command line on the copied
database. None of the runs was routed, so every figure of t20 is an
estimate from placement at the end of the clock tree stage. The t19
figures come from its clock tree log and reports, from its clock tree
database timed again in the same way, and from its final database with
its extracted slow-corner parasitics.

Cause
-----

In t19 the branch to ``engine_3`` reached its pin at 1.754 ns at the slow
corner, so with the views' insertion delay of 3.391 ns the top's registers
had to be reached at 5.15 ns. The tree builder's tree reached them 1.148 ns
too soon (``engine_3`` 2.243 ns early). The stage made this up with delay
cells at the port, sized from the step of the first cell. That cell drove
the whole tree and stepped 0.311 ns, while the four cells put ahead of it
drove one cell input each and stepped 0.10 ns:

::

   clk_core (in)                          0.037
   clk_core_tree_delay_519455/X  buf_2    0.160
   ...
   clk_core_tree_delay_119451/X  buf_2    0.780   (94 fF, 0.311 ns)
   delaybuf_223_clk_core/X       buf_16   1.007
   ...
   delaybuf_231_clk_core/X       buf_16   1.885
   clkbuf_regs_0_clk_core/X      buf_16   1.993
   clkbuf_1_0_0_clk_core_regs/X  buf_8    2.254
   ...
   clkbuf_1_0_8_clk_core_regs/X  buf_8    3.389   (fanout 1 each)

The five cells gave 0.74 ns of the 1.148 ns, and the stage ended with
``engine_3`` 0.38 ns short (3.008 ns). Routed, the pins were reached at
1.171, 1.399, 1.339 and 1.708 ns against the register mean of 4.837 ns at
sign-off, so ``engine_3`` stayed 0.262 ns short (3.129 ns). The nine
sg13g2_buf_16 are the tree builder's latency balancing (CTS-0036, 232
delay buffers in all), which delays the tree of the ungated registers to
the depth of the deepest gated tree. The chains of fanout 1 are its H-tree
along the strip, whose first segment of 1,260 um (70 units of 18 um) it
cuts every 150 um (``cts_buffer_distance``).

The worst register over the clock slew limit, ``u_setup.issue_y[5]``
(292.7 ps), hangs with ``issue_y[2]``, ``issue_x[2]`` and ``issue_x[3]`` on
``net19403`` of ``u_setup.issue_clk``. The clock net repair left that
net's sg13g2_buf_16 (``wire19411``) 430 um east of its registers, under the
east staging buffer's halo, and the router took the net down to
y = 1,288 um and back up: 262 um on Metal2, 351 um on Metal3, 592 um on
Metal4 and 77 um on Metal5, 1.28 mm and 257 fF against a direct 555 um.

The staging buffer 1 address pins are driven by hold cells that the clock
tree stage inserted (``hold20114`` and ``hold20162``, sg13g2_dlygate4sd3_1),
each about 230 um from its pin. Routed, the nets are 245 and 242 um, mostly
Metal5, and the weak delay cells give 0.638 ns (``B_ADDR[4]``) and 0.629 ns
(``A_ADDR[1]``) at the slow corner against the pins' 0.595 ns. The route
stage's design repairs, with their 30% slew margin, left both cells in
place, and every repair there ends with a hold repair.

Fix
---

At the top ``clk_core`` runs from a root beside the port to a trunk at
y = 1,480 um that halves three times to eight taps, with equal steps of at
most 400 um and an sg13g2_buf_16 at each (Top trunk in the implementation
document). The tree builder builds the tree below each tap. Every tap more
than 0.05 ns early is delayed ahead of its buffer, the port delay for the
partition pins is measured again after it is added, in up to three rounds
each, and every clock wire is buffered at 400 um after the trees (the
entry wires of gates that the gate balance moves later at 600 um). The
partition's settings and behaviour are unchanged.

Trials
------

Run t20a gave the tree builder the taps and ``clk_mem`` as its clock nets.
It then built no tree below any clock gate, and it was stopped.

Run t20b let the tree builder walk from the port through the trunk. Its
latency balancing then inserted no buffer on ``clk_core``, since it takes
each tap for a tree of its own. The taps came out between 2.742 and 3.991
ns, and one round of tap delays brought them to 3.627 to 3.991 ns, because
the first cell at a tap drives an sg13g2_buf_16 and steps further than
the rest. The stage script was edited while t20b ran, and the run stopped
with a Tcl error after its reports, before the clock check and the
database. Its figures come from its log.

Run t20c measured the taps again in up to three rounds (3.981 to 4.054 ns).
Its gated registers lay from -0.716 to +1.282 ns against the clock's mean
(``u_gather.u_out_gate`` latest), and hold repair stopped with misses at
both corners.

Run t20d added the gate balance at the top (two rounds). It moved 53 and 97
gates and delayed 27 early gates by 100 cells. ``u_gather.u_out_gate``
found no earlier net with a free load and stayed 1.755 ns late, and 125
gates remained more than 0.1 ns from the mean at the end of the stage.

Figures
-------

Register arrival is that of the 9,308 ``clk_core`` registers. The advance
is that of the partition pins against the registers' mean, wanted 3.391 ns
(slow) and 1.477 ns (fast). Setup and hold are after the stage's repair,
WNS with TNS in parentheses, in ns. Clock buffers are the instances that
drive a clock net.

============================== ================= ================= =================
Figure                         t19               t20c              t20d
============================== ================= ================= =================
register arrival, slow         4.313 to 5.078    4.269 to 7.054    4.926 to 7.576
                               (mean 4.679)      (mean 5.316)      (mean 5.367)
register arrival, fast         1.861 to 2.254    1.945 to 3.213    2.170 to 3.431
                               (mean 2.034)      (mean 2.383)      (mean 2.381)
pixel packer output registers  -0.169 to +0.208  -0.651 to -0.431  +0.006 to +0.137
against the mean, slow
dispatch registers against     -0.126 to +0.346  -0.817 to +0.770  -0.419 to +0.401
the mean, slow
advance, slow                  3.008 to 3.465    3.352 to 3.498    3.433 to 3.554
                               (mean 3.319)      (mean 3.453)      (mean 3.511)
advance, fast                  1.131 to 1.449    1.457 to 1.551    1.454 to 1.558
                               (mean 1.336)      (mean 1.513)      (mean 1.513)
worst register clock slew,     141 ps            108 ps            108 ps
typical corner
setup, slow                    -0.765 (-5.36),   -0.461 (-1.59),   -0.257 (-1.56),
                               31 endpoints      6 endpoints       10 endpoints
hold, slow and fast            met, met          -0.555, -0.331    met, met
hold cells inserted            2,756             359               3,050
clock delay cells              11                73                166
clock buffers                  3,532             3,472             3,692
instances                      70,714            71,485            71,225
============================== ================= ================= =================

Run t20b, from its log: setup -0.039 ns (-0.104 ns, 4 endpoints), hold
-0.556 ns (slow) and -0.332 ns (fast) after 365 hold cells, advance 3.357
to 3.513 ns (slow) and 1.459 to 1.554 ns (fast), 63 clock delay cells,
71,396 instances.

Run t20d was then taken through the route stage, started in the same way,
and stopped in its detailed route once global routing and its repair had
ended (21 minutes on 3 threads). Against t19's route stage:

============================== ====================== ======================
Global route                   t19                    t20d
============================== ====================== ======================
total overflow                 14 (2 horizontal)      8 (2 horizontal)
setup, slow, before repair     -0.826 (-33.76), 144   -0.692 (-21.00), 92
hold, slow, before repair      -0.256 (-9.94), 92     -0.320 (-1.87), 32
hold, fast, before repair      -0.508 (-10.45), 208   -0.603 (-4.66), 105
setup after repair             met                    met
hold after repair, slow        met                    -0.090 (-0.19), 4
hold after repair, fast        -0.033 (-0.18), 10     -0.111 (-0.86), 35
============================== ====================== ======================

The overflow is that of the first global route's final congestion report
(Metal3 and Metal5), which for t19 reads 14 where its row in the index
gives 0.

The pixel packer's output registers are the 32 ``pix_data`` registers and
the dispatch registers the 440 of ``u_dispatch``. Before the port delay the
taps of t20d were reached at 3.575 to 3.650 ns, against the plan's 2.9 ns
for the trunk and the tap trees, because the gate balance and the tap
delays both add delay below the root.

The staging buffers' inputs are the same on t20d's clock tree database.
At the slow corner 22 of their input pins have an estimated slew over
0.35 ns, every one driven by an sg13g2_dlygate4sd3_1 hold cell 179 to
248 um away, the worst being ``u_staging.g_ram[1].u_ram.u_macro/A_ADDR[1]``
at 0.491 ns from ``hold20714`` 246 um away. The weak delay cell that hold
repair leaves last on each path drives the whole wire to the macro, and
no repair after it looks at its slew. Where the cells are put against the
launching registers was not checked.

Not checked
-----------

No t20 run was routed in detail, so the routed clock slew of the
``u_setup.issue`` registers, the routed advance and the routed layers of
the trunk are not known, and no t20 database was signed off. The staging buffer address slew was traced but not fixed: the
flow constraints cannot hold those pins to a margin, because OpenSTA
takes no pin in ``set_max_transition`` (STA-0100). The register spread of
t20d is far above the plan's 0.3 ns. Its late end is the registers below
``u_gather.u_out_gate`` and the gates that the gate balance left beyond
0.1 ns, so the balance of the gates below the trunk is still open, and
the setup gain against t19 comes with 294 more hold cells.
