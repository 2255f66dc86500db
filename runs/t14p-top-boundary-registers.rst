Run t14p: boundary registers of the top
=======================================

Run t13 missed setup by 1.059 ns at sign-off on the path from
``ray_data[160]_reg`` to ``engine_0/ray_data[98]``. The ray dispatch stage
register held the queue entry, and the packet was decoded from it and the
live configuration after the register, so an sg13g2_o21ai_1 drove 61 fF at
a slew of 0.943 ns into eleven wire buffers down to the pin. The same run
left the staging buffers' write inputs short of hold in ``clk_mem`` and
``B_DOUT[17]`` of buffer 1 at 80 fF against 64 fF.

Changes
-------

- Ray dispatch forms each packet ahead of the stage register, which is
  loaded at the same edge as before. The miss report stage takes
  ``fill_miss_data`` through a clock gate in place of a load enable. The
  top's bench (``signoff run --only design,bench``) gave the same 15
  passing runs and the same figures before and after (3.567 samples per
  cycle, 6 bisection cycles, 51 added cycles, 84 refine wait cycles, 0.622
  streamed).
- The floorplan stage fixes the boundary registers of every partition pin
  in the rows above it, and the staging buffers' capture registers below
  their ``B_DOUT`` pins (Top level in the implementation document). On
  t13's netlist it stopped, as it must:

  ::

     Error: floorplan.tcl, 127 engine_0: 177 pins reached through logic: {fill_miss_data[0]} ...

  On the new netlist it placed 333 registers per partition:

  ::

     engine_0: 333 boundary registers placed, at most 27.9 um along and 41.6 um above their pins
     u_staging.g_ram\[1\].u_ram.u_macro: 32 read data registers placed, at most 0.2 um along and 4.6 um below its halo

  A first placement with the registers packed at their own width failed
  ``check_placement`` with 236 overlaps, because setup repair had sized
  fixed flops up in place. Each register now keeps room for the widest
  drive strength of its master.
- The flow constraints give ``clk_core`` 0.2 ns of hold uncertainty, the
  staging buffers' ``A_CLK`` pins 0.3 ns, and the scan inputs of the top's
  ``clk_core`` chains a minimum input delay of -1.2 ns. These act only in
  the hold repair of the clock tree and route stages.

Results at placement
--------------------

The run was ``make place-renderer THREADS=3`` on 3 of the shared cores,
from synthesis, with the partition of run p14. Every partition stage
reported ``up to date``. Figures are at the slow corner with ideal clocks
and placement parasitics.

=================================== ================== ==================
Figure                              t13                t14p
=================================== ================== ==================
WNS / TNS ``clk_core``              -0.101 / -0.54 ns  -1.111 / -2.35 ns
WNS without the fill send path      -0.101 ns          -0.129 ns
worst ``ray_data`` slack            1.200 ns           7.078 ns
partition pins on a register's net  113 to 144 of 333  330 of 333
farthest such register from its pin 728.6 um           54.1 um
largest ``B_DOUT`` load (estimate)  62.9 fF            6.4 fF
placed instances                    63,595             63,892
utilization after repair            34.6%              35.1%
=================================== ================== ==================

The three pins without a register on their net are the handshake pins
``ray_ready``, ``hit_valid`` and ``fill_miss_valid`` (with ``hit_ready`` and
``fill_miss_ready`` through the inverter of their stage register). The
``ray_data`` paths are now a register and a short wire:

::

   ray_data         worst setup slack 7.078 ns from ray_data[107]_reg/Q to engine_0/ray_data[107]

The new worst path is not a boundary path. Each engine's send valid
register in brick fetch feeds only that engine's fill stage, which is now
fixed above the engine, and global placement drew the register after it,
3 mm from the fetch logic:

::

   Endpoint: u_fetch.g_engine[0].u_stage_gate.enable_reg
     4.043 ^ fanout15805/X (sg13g2_buf_2)
     ...
     9.056 ^ u_fetch.g_engine[0].u_stage_gate.enable_reg/D (sg13g2_sdfrbpq_1)
    -1.111   slack (VIOLATED)

In t13 the same register stood beside engine_0 as well, and its path met
timing. A further floorplan step fixes the four send valid registers below
the gap between the staging buffers. It was run through the floorplan stage
(``fill send registers: 4 placed``) and global placement, and the placement
stage was stopped unfinished at the report deadline, so its effect is not
known.

Not run
-------

The clock tree, routing and sign-off were not run, so the hold changes
(staging buffer inputs, the pixel packer scan path, the scan chain heads
under the flat-timing reference) and the routed ``B_DOUT`` loads are
unchecked. No layout picture was made. The placed database of this record
is that of commit 9f456a8.
