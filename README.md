# Kamacite-VR surface renderer

The surface renderer of the Kamacite-VR obstetric 4D ultrasound ASIC casts one
ray per pixel through an 8-bit echo volume, finds the first crossing of a
threshold, refines it by six bisection iterations, takes a central-difference
gradient and shades the surface with Phong lighting from a 16-entry light
table. Four ray engines (`ray_engine`, a hardened partition placed four
times) sample the volume from brick caches of four RM_IHPSG13_1P_512x64 SRAMs
each. The top level (`renderer`) decodes commands, sets up and clips rays,
stages volume fill through two RM_IHPSG13_2P_512x32 SRAMs, shades hits and
returns pixels in command order. The target is IHP SG13G2 at 117 MHz.

![placement of the renderer top, run t30: cells of the north strip coloured by unit, with the two staging buffers and the four partitions as outlines](runs/renderer_place_units.png)

**Release 1.3.** Release 1.3 is the RTL, testbench, constraints, flow and
sign-off configuration of commit f7535fe. Its figures come from runs p25
(partition) and t27 (top), built from an empty build folder by `make
signoff THREADS=8` at f7535fe and signed off by a second `make signoff`
of the same commit on that folder, with every flow stage up to date. The
first clone stood where the sign-off limits' source could not be found,
so its lock check was not applicable (runs/p25-t27-make-signoff.rst).

- `ray_engine` (p25): **SIGNOFF PASS**, 30 checks passed, among them setup
  (+0.029 ns), hold (+0.042 ns), port register skew (0.244 ns), DRC with
  the kit's extra rules, LVS, equivalence, the gate-level bench, mutants
  (26 of 30) and the record. p25 is the same database as p22 of release
  1.2.
- `renderer` (t27): **SIGNOFF PASS**, 31 checks passed, with setup
  +0.015 ns, hold +0.048 ns (fast), port register skew 0.146 ns on
  `clk_core` and 0.250 ns on `clk_mem`, clock slew 137.3 ps at the
  typical corner, and 26 of 30 mutants.

Flat timing across both levels passes at both corners (slow: setup
+0.015 ns, hold +0.184 ns; fast: hold +0.048 ns). The top's clock budget
check passes at both corners (register spread 0.293 ns against 0.3 ns at
the slow corner; partition pins advanced by 1.744 to 1.818 ns against
1.815 +- 0.1 ns). Three items stay open (signoff/pending):

- the partition's clock budget (spread 0.454 ns against 0.35 ns; banks 2
  and 3 advanced by 0.790 ns against 1.0 +- 0.1 ns);
- the partition's WNS at placement;
- the die aspect of 3.19:1.

The kit's extra DRC rules are left out of the top's sign-off. They ran to
their end with no marker on release 1.2's top GDS (t24, run d3), whose
flow is t27's up to the ECO stage. They were not run on t27's GDS.

The RTL was frozen at 3018df3 (RTL freeze in doc/specification.rst) and
revised four times in closure (RTL revisions in doc/implementation.rst),
each revision reviewed against the requirements and the specification
(doc/design_review.rst). The RTL of 20c0a29 is that of every release.
Main's RTL has three more revisions, each with the test that its row in
that table names. The die is fixed at 6,028 x 1,890 um (11.393 mm2) with
partitions of 1,472 x 1,281.42 um.

**Main since release 1.3.** Main mends three faults of release 1.3's RTL
and one of its flow (Changes since release 1.3, below), and both levels
were laid out again and signed off: the partition in run p27, built by
`make signoff` in a clone under /work from an empty build folder
(runs/p27-t28-make-signoff.rst), and the top in run t30, whose ECO stage
was run again at 2a46a7c on a copy of that run's build folder after run
t28's had failed (runs/t29-t30-top-balance-session.rst). Main is not a
release: its results come from two commits' flows in one build folder and
not from one `make signoff` at one commit.

- `ray_engine` (p27): **SIGNOFF PASS**, 29 checks passed, with setup
  +0.033 ns, hold +0.041 ns, port register skew 0.265 ns, DRC with the
  kit's extra rules, LVS, equivalence, the gate-level bench and 26 of 30
  mutants. Its record was renewed by the same run (`--record`), so that
  check was not judged.
- `renderer` (t30): **SIGNOFF PASS**, 31 checks passed, the record among
  them: setup +0.093 ns at the slow corner (u_miss.stage_valid[3]_reg to
  u_miss.g_entry[0].q[21]_reg), hold +0.051 ns at the fast corner
  (fill_data[12] to a staging write register), port register skew
  0.134 ns on `clk_core` and 0.390 ns on `clk_mem`, clock slew 137.1 ps
  at the typical corner, and 27 of 30 mutants. The ECO stage's clock
  balance now runs in a session of its own, so that the pass's repairs
  read the port budgets on the balanced tree (2a46a7c). t28's stage had
  refused its only pass for the hold that this left at the command inputs.

Flat timing across both levels passes at both corners on t30 with p27
(slow: setup +0.033 ns, hold +0.226 ns; fast: hold +0.043 ns). The top's
clock budget fails (below).

**Boundary antenna diodes (main's flow since 3f220d4).** The top's GDS of
t30 breaks the kit's antenna rule on one net once the partition's gates
and wires are counted with the top's metal and a diode or driver counts
only from the metal that joins it: `engine_2/scan_in[2]`, a cumulative
ratio of 348 on Metal4 against 200. The sign-off command's antenna check
(`check_antennas` on each routed database) sees neither a macro's
insides nor the metal of the level above, and passed. That figure was not
measured again here: the build folder of t30 is no longer at hand. Main's
flow now puts a diode beside each macro input pin (partitions and SRAMs)
and each gate that a level input port or a macro output drives, at both
levels, within 30 um where the rows leave room (201 of p28's pins have
theirs farther away), and `make antenna-gds-LEVEL` checks each level's
GDS with the macros included (Antennas in doc/implementation.rst). The
partition was laid out again with it (run p28,
runs/p28-partition-boundary-diodes.rst):

- `make antenna-gds-ray_engine` on p28's GDS, with the four SRAMs'
  gates and wires: **pass**, no marker, in 23 minutes at 2 threads.
- `ray_engine` (p28): **SIGNOFF FAIL**, 28 checks passed (DRC with the
  kit's extra rules, LVS, antenna, equivalence, the gate-level bench and
  mutants among them), slack and record failed. Setup was -0.129 ns at
  the slow corner, on a chain of five single-fanout buffers that the ECO
  stage's setup repair had built; the record has 8 endpoints under the
  constraints' exceptions against p27's 6, the two more being the input
  pin of the reset port's boundary diode.
- The ECO stage now removes the chains that setup repair builds, has three
  passes, and tries a pass again once when its session ends without a
  database (1953ef2, 058db46, c1f3815). On p28's routed database it came
  to -0.002 ns of setup at the slow corner on one endpoint (run p31,
  runs/p29-p31-partition-eco-chains.rst), hold met, in place of p28's
  -0.129 ns. `ray_engine` (p31): **SIGNOFF OPEN**, 28 checks passed (DRC
  with the kit's extra rules, LVS, IR, the gate-level bench and mutants
  among them), open only on slack (-0.002149 ns on one of 14,742
  endpoints) and record, both listed in signoff/pending.
- `renderer` was laid out on p28's partition in run t31 at 103e954, whose
  flow is 3f220d4's (runs/t31-top-boundary-diodes.rst): setup +0.079 ns
  and hold +0.052 ns in its ECO stage. `make antenna-gds-renderer` on
  its GDS, with the partitions' and SRAMs' gates and wires: **pass**, no
  failing marker, 8 standing at ratios of 200.0 to 200.2 on Metal4 (at
  most 220 may stand), in 60 minutes at 4 threads. The top was not signed off, and t30's figures above are of the flow before the diodes.

Release 1.3's figures below describe the RTL of 20c0a29. Where main's runs
differ, the figures of p27 and t30 are:

| Figure | p27 (partition) | t30 (top) |
| --- | --- | --- |
| Placement WNS, slow, estimated | -0.071 ns | -0.683 ns (t28's placement) |
| Setup and hold at sign-off | +0.033 ns, +0.041 ns | +0.093 ns, +0.051 ns |
| Register spread (clock budget), slow | 0.536 ns against 0.35 ns | 0.302 ns against 0.3 ns (`clk_core`), 0.472 ns (`clk_mem`) |
| Cycles added per hit | 48 in the workload case, 59 in straddle_hits | as p27 |
| Wait for a refinement slot | 91 cycles | as p27 |
| Samples per cycle, bricks resident | 3.568 | as p27 |
| Placed instances | 47,863 | 74,447 |
| Coverage, lines and branches | 98.77%, 97.30% | 99.37%, 98.57% |
| Static IR drop | 0.075% (VDD) | 0.140% (VDD) |
| Port register skew, slow | 0.265 ns | 0.134 ns (`clk_core`), 0.390 ns (`clk_mem`) |
| Mutants caught | 26 of 30 | 27 of 30 |
| Power at the workload | 61.5 mW | 305.6 mW |

## Targets and results

Figures from runs p25 and t27 (release 1.3, `make signoff` at f7535fe on
the RTL of 20c0a29) unless another run is named (runs/index.rst lists
every run).

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Samples per cycle, bricks resident | at least 3.5 | 3.567 | p25 sign-off bench; `make cycles` run c2, afbed78 |
| Bisection iteration | at most 7 cycles | 6 | p25 sign-off bench (status register 0) |
| Cycles added per hit | at most 60 | 51 (workload) | p25 sign-off bench (status register 1) |
| Wait for a refinement slot | reported | 84 cycles | p25 sign-off bench |
| Samples per cycle, bricks streamed on misses | reported | 0.622 | p25 sign-off bench |
| `clk_core` 117 MHz, partition, placement | WNS about -0.43 ns or better | -0.782 ns with the wire models fitted to extraction (missed); -0.294 ns with the kit's models in p18 | p25; p18, 20c0a29 |
| `clk_core` 117 MHz, top, placement | WNS about -0.43 ns or better | -0.309 ns | t27 |
| `clk_core` 117 MHz, partition, routed, sign-off | no violation | setup +0.029 ns, hold +0.042 ns | p25 |
| `clk_core` 117 MHz, top, routed, sign-off | no violation | setup +0.015 ns, hold +0.048 ns | t27 |
| `clk_core` 117 MHz, flat across the levels | no violation | slow: setup +0.015 ns, hold +0.184 ns; fast: setup +3.310 ns, hold +0.048 ns | scripts/flat_timing.tcl on t27 with p25 |
| Port register skew (sign-off) | at most 0.5 ns | partition 0.244 ns; top 0.146 ns (`clk_core`), 0.250 ns (`clk_mem`) | p25, t27 |
| Starting utilization, partition | 52% | 52.8% by scripts/check_requirements.py | p25 |
| Starting utilization, top strip | sized for routing (30%) | 30.1% in the fixed outline | t12 (same floorplan since) |
| Die | fixed at RTL freeze | 6,028 x 1,890 um (11.393 mm2) | 3018df3, routed in t27 |
| Die aspect | about 4:1 | 3.19:1, fixed at RTL freeze (signoff/pending) | scripts/check_requirements.py, t27 |
| Channels between partitions | at most 40 um | 40 um | scripts/check_requirements.py, t27 |
| Placed instances per engine | estimate about 16,000, corrected plan 45,400 | 47,226 (+4.0% against the corrected plan) | scripts/check_requirements.py, p25 |
| Placed instances of the top's own | estimate about 15,000, corrected plan 72,000 | 74,158 (+3.0%) | scripts/check_requirements.py, t27 |
| Placed instances in all | estimate about 79,000, corrected plan 253,600 | 263,062 (+3.7%) | scripts/check_requirements.py, t27 with p25 |
| Withdrawn RM_IHPSG13_1P_1024x32 | in no netlist | absent from both synthesized netlists, both final netlists, both GDS and the hand-off views | scripts/check_requirements.py, p25 and t27 |
| Line and branch coverage | 90% | partition 98.43% lines, 96.46% branches; top 99.16% lines, 98.16% branches | sign-off coverage check, p25 and t27 |
| Mutants caught | 26 of 30 | partition 26; top 26 | sign-off mutants check, p25 and t27 |
| Static IR drop | 2% partition, 1% top, 3% summed per rail | 0.091% partition, 0.114% top; summed 0.178% (VDD) and 0.190% (VSS) | sign-off ir check and scripts/check_requirements.py, p25 and t27 |

## Closed and open

Closed in release 1.3: both levels' sign-off in the whole run (SIGNOFF
PASS: 30 checks at the partition, 31 at the top, the top's record
included). Also closed are setup and hold at both levels and flat, and
the top's clock budget at both corners (register spread 0.293 ns slow and
0.130 ns fast against 0.3 ns; partition pins within their advance). The
port register skew is within its limit at both levels. Every DRC, LVS,
antenna, IR drop, crossing, equivalence, gate-level, mutation and
coverage check that the command makes passes at both levels. The top's
clock budget was closed by the ECO stage's clock balance at the trunk
taps (Clock balance in doc/implementation.rst). Release 1.2 had missed it
at 0.720 ns.

Closed on main's RTL with the flow before the boundary diodes: both
levels' sign-off (SIGNOFF PASS: 29 checks at the partition in p27, 31 at
the top in t30), and flat timing at both corners. The partition laid out
with the boundary diodes misses setup by 0.002 ns (p31, below).

Open on main, each with its figure and cause in signoff/pending:

- the antenna faults at the top that the sign-off command does not see:
  t30's GDS breaks the kit's rule on `engine_2/scan_in[2]` (348 on Metal4
  against 200). Main's flow now places boundary diodes at both levels;
  the partition's GDS with them passes `make antenna-gds-ray_engine`
  (p28); on the top's GDS with them (t31, on p28's partition) `make
  antenna-gds-renderer` passes with 8 markers standing at 200.0 to 200.2,
  but that top holds p28's partition, and the top has not been laid out on the
  partition of p31;
- the partition's setup on p31: -0.002 ns at the slow corner on one
  endpoint (`ray_engine:slack`), after the ECO stage's changes that took
  p28's -0.129 ns chain out;
- the partition's record: 8 excepted endpoints against 6 recorded, the
  two more being the input pin of the reset port's boundary diode
  (`ray_engine:record`), to be renewed once setup is met;
- the top's clock budget (t30): register spread 0.302 ns against 0.3 ns on
  `clk_core` and 0.472 ns on `clk_mem` at the slow corner, and
  `engine_3`'s clock pin advanced by 1.774 ns against 1.899 +- 0.1 ns
  (0.732 ns against 0.865 +- 0.1 ns fast). `engine_3`'s pin is the
  farthest from the clock port, and the balance holds the top's register
  mean within its 3.8 ns budget;
- the partition's clock budget: on p27 the register spread is 0.536 ns
  against 0.35 ns at the slow corner (0.269 ns against 0.2 ns fast), and
  banks 0 and 1 are advanced 0.056 and 0.045 ns beyond 1.0 +- 0.1 ns. On
  release 1.3's p25 the spread was 0.454 ns and banks 2 and 3 came 0.21 ns
  short. Run p26 had traced the late banks to their shared branch net
  (runs/p26-partition-bank-branches.rst);
- the die aspect of 3.19:1 against about 4:1, kept with the outline fixed
  at RTL freeze.

The kit's extra DRC rules passed on t30's top GDS (`make
drc-extra-renderer`, run d5), and before that on t28's (run d4).

The partition's WNS at placement is closed on main: p27 places at
-0.071 ns against about -0.43 ns (p25: -0.782 ns, with the same wire
models). What moved it was not traced.

The top's whole sign-off run leaves out the kit's extra DRC rules, because
signoff/renderer.toml sets `extra_rules = false` under `[decks]`, as the
command allows for a design of over 10,000 cells. They are checked at the
top by `make drc-extra-renderer`. On release 1.2's top GDS (t24) that
target passed after the release (run d3, 3 h 20 min): the kit's maximal
deck and the command's own decks found no marker, with each partition
judged by its own sign-off (p22), which runs the extra rules and passes
them. On the GDS of releases 1.0 and 1.1 the kernel had ended the kit's
maximal deck at 22 to 35 GB before it reported (runs d1 and d2), and the
command's back deck had found 16,384 Metal1 pin off-grid markers inside
the kit's RM_IHPSG13_1P_512x64 SRAMs within the partitions; in d3 the
deck stayed under 9 GB and the partitions were read as black boxes.
`make drc-extra-renderer` also re-checks any marker that the command
reports inside a partition on a clip of the flow's GDS with the kit's deck
(scripts/drc_partition_clip.py); d3 left none. Since 3ef6ca1 the target
keeps the command's verdict, so a deck that ends without a report fails
it. On main's top GDS it passed twice with `THREADS=3`: on t28's (run d4,
87 minutes) and on t30's (run d5, 104 minutes on a machine shared with the
top's sign-off): 862 rules with no marker, the kit's maximal deck
included (4.0 and 4.2 GB), and `ray_engine` read as a black box judged by
p27's sign-off. Both runs are in runs/t29-t30-top-balance-session.rst.

## Changes since release 1.3

Main mends three faults of release 1.3's RTL and one of its flow, each
with a test that fails on release 1.3 and passes now, and brings the
documents to the design:

| Change | Fault in release 1.3 | Test, effect |
| --- | --- | --- |
| A refinement slot starts no bisection while the other slot is being loaded or has not issued its first midpoint (3a25689) | a hit whose six gradient samples straddle (a sample clamped to a z bound keeps the z voxel of h) added 62 cycles against 60 when two bisections started 3 cycles apart | straddle_hits: 62 before, at most 59 after; worst case 36 + 19 + 5 = 60 cycles and a header wait of at most 288 cycles (Threshold detector and Brick residency in the specification) |
| The `clk_mem` side of the miss-report FIFO is reset by either reset pin and released through a `sync_cell` on `clk_mem` (1044d7b) | a report was still presented, and could be transferred, up to three `clk_mem` edges after `rst_core_n` fell | miss_reset, and a check in every test that `fill_miss_valid` is low at each `clk_mem` edge after the fall |
| Fill headers ([57:50]) and miss reports carry an 8-bit frame number, and an engine takes and discards a header of any frame that it has left, up to 253 frames late (8badad9). `fill_miss_data` is 25 bits at the top and 23 at the partition | a packet sent late for a report was held as two frames ahead, which stopped the fill stream, or applied to a later frame, which returned a stale pixel | late_report, with two and with four frame markers |
| `make drc-extra-renderer` keeps the sign-off command's verdict and excuses only failed rules whose markers a clip shows clean (3ef6ca1) | make ignored the command's exit status, and the clip script passed a folder that held one clean marker database | ten made-up cases in CI (scripts/drc_partition_clip_test.py) |

The layout of the new RTL needed three changes to the flow and two to the
release script (runs/p27-t28-make-signoff.rst and
runs/t29-t30-top-balance-session.rst), the antenna faults of its top two
more (runs/p28-partition-boundary-diodes.rst), and the partition's ECO
stage after them three (runs/p29-p31-partition-eco-chains.rst):

| Change | Reason | Effect, run |
| --- | --- | --- |
| The partition's clock gate copies get 20 fF of estimated load, the top's 22 fF as before (96a2326) | two copies reached 0.122 and 0.123 ns of estimated slew against the clock tree stage's 0.120 ns | worst estimated leaf slew 0.115 ns, p27 |
| The ECO pass rule counts a met slack that fails as a loss and a rise of a slack under its guard as a gain (e777ac7) | the partition's ECO stage kept an electrical pass at -0.001 ns of slow setup, after it had stopped a pass at +0.033 ns | p27 kept that pass's electrical pass at +0.033 ns |
| `make signoff` ends after a failed flow (a087286) | the steps after a failed flow went on, and `make views` built the partition's flow again beside another run in the same build folder | none since |
| `RECORD=1 make signoff` renews runs/signoff.csv from the run's own sign-offs (ff4cb89) | the bench figures moved (48 added cycles and 91 cycles of slot wait in the workload case, against 51 and 84) | runs/signoff.csv holds p27's figures; the top's rows were renewed again by t30's sign-off (`signoff run --record`) |
| The top's ECO clock balance runs in a session of its own, which writes the balanced database and a list of its edits; the pass's repairs run in a second session on it and route again every net that the balance changed or that lies on a cell that it inserted or resized (2a46a7c; Clock balance in doc/implementation.rst) | the repairs had read the constraints before the balance, so the port budgets counted from the register nearest the unbalanced tree's mean, 0.049 ns (fast) after the one that sign-off picks on the balanced tree. The command inputs got no delay cell and missed hold by 0.015 ns, and t28's stage refused the pass | t30: pass 1 kept with setup +0.093 ns and hold met at every corner; sign-off setup +0.093 ns, hold +0.051 ns |
| A diode beside each macro input pin and each gate that a level input port or a macro output drives, at both levels, within 30 um where the rows leave room, placed by the route stage and by the antenna rounds of the route and ECO stages, one to a pin (38b6e05, 3f220d4; Antennas in doc/implementation.rst) | check_antennas sees neither a macro's gates and wires nor the metal of the level above: t30's GDS breaks the kit's antenna rule on `engine_2/scan_in[2]` (348 on Metal4 against 200) | p28: the partition's GDS passes `make antenna-gds-ray_engine`; t31, the top with them on p28's partition: `make antenna-gds-renderer` passes, 8 markers standing at 200.0 to 200.2 on Metal4 |
| The ECO stage removes the chains of buffers that a pass's setup repair builds, with `remove_buffers`, and repairs setup again by sizing and pin swaps (1953ef2) | setup repair put four sg13g2_buf_1 in series ahead of a single-load buffer on a side branch; that path, estimated at -0.035 ns, extracted at -0.129 ns, p28's worst slack at sign-off | p29: -0.002 ns after two passes, no chain on any worst path |
| Three ECO repair passes in place of two (058db46) | p29's second pass reached -0.001 ns and no pass was left | p30: pass 3 ended with signal 11 in setup repair |
| An ECO pass whose session ends without a database is tried once more from the best database's electrical pass (c1f3815; ECO stage in doc/implementation.rst) | p30's third pass crashed in the global router's code under setup repair when started from pass 2's database, and ran from its electrical pass | p31: pass 3 tried again, -0.051 ns, refused; kept -0.002 ns |
| `make antenna-gds-LEVEL` and its step in `make signoff` (38b6e05) | the kit's antenna deck counts any diffusion on a net as its diode, wherever the metal joins it | five made-up layouts in CI (scripts/antenna_gds_test.py); no marker on p28's GDS |

The specification, the Interface document and the integration notes also
correct eight statements that were false or left a reader to guess: a core
reset and the memory controller's queue, the `fill_ready` window at a core
reset, raster order and tile width, the miss record's tag, commands and ray
packets taken beyond the reorder buffer and the contexts, the workload of
the 3.5 samples per cycle target, bit 30 of `light_dir(e)` and the
partition's fill inputs after reset. The Murphi models of the residency
protocol still count frames modulo 4 (the residency model notes, Open points).

No ECO patch or metal change is tied to release 1.3's layout, since the ECO
stage runs as a stage of the flow on each layout. The probe scripts
scripts/bank_stage_budget.tcl, scripts/eco_detour_trial.tcl and
scripts/estimate_against_extraction.* stand outside the build and CI, and
their uses are described in the run records e1, p15a to p15d and p18e.

The run's steps (the last invocation, `RECORD=1 make signoff THREADS=12
SIGNOFF_THREADS=3` at ff4cb89, runs/p27-t28-make-signoff.rst):

| Step | Result |
| --- | --- |
| flow, partition and top | pass (the partition up to date from the invocations before; the top's route, ECO and final stages in 55 minutes, its earlier stages in the invocation before) |
| sign-off, partition | SIGNOFF PASS, 29 checks passed, record renewed |
| sign-off, top | SIGNOFF FAIL, 29 checks passed, slack failed, record renewed |
| views | pass |
| flat timing, slow and fast | fail: setup -0.253 ns slow, hold -0.045 ns fast (15 endpoints) |
| clock budget, partition | fail (spread 0.536 ns slow, 0.269 ns fast; banks 0 and 1 advanced by 1.156 and 1.145 ns) |
| clock budget, top | fail (spread 0.591 ns slow; partition pins advanced by 1.668 to 2.008 ns against 1.899 +- 0.1 ns) |
| scan shift, partition and top | pass |
| four-state simulation | pass |
| scripts/check_requirements.py | 17 of 18 pass; the die aspect of 3.19:1 fails |

The top's ECO stage was then run again at 2a46a7c on a copy of that build
folder, at 12 threads, with every earlier stage of both levels up to date
(runs/t29-t30-top-balance-session.rst). The steps of run t30, each by hand
in the order of scripts/signoff_all.sh:

| Step | Result |
| --- | --- |
| `make eco-renderer` and `make final-renderer`, with `-o build/ray_engine/abstract.stamp` | pass (the ECO stage in 53 minutes, the final stage in 4) |
| sign-off, top, with `--record` | SIGNOFF FAIL on the pending row of the top's slack alone, which no longer failed; the top's rows of runs/signoff.csv renewed |
| sign-off, top, with that row removed | SIGNOFF PASS, 31 checks passed |
| views | pass |
| flat timing, slow and fast | pass |
| clock budget, partition | fail (p27, as above) |
| clock budget, top | fail (spread 0.302 ns on `clk_core` and 0.472 ns on `clk_mem`, slow; partition pins advanced by 1.774 to 1.872 ns against 1.899 +- 0.1 ns) |
| scan shift, partition and top | pass |
| four-state simulation | pass |
| scripts/check_requirements.py | 17 of 18 pass; the die aspect of 3.19:1 fails |
| `make drc-extra-renderer THREADS=3` (run d5) | pass: 862 rules, no marker, in 104 minutes |

## Release notes 1.3

Release 1.3 keeps release 1.2's RTL, testbench, constraints, die,
partition outlines and partition flow. The partition's database is again
that of releases 1.1 and 1.2. The changes are in the ECO stage:

| Change | Reason in release 1.2 | Effect, run |
| --- | --- | --- |
| Each non-electrical ECO pass first balances the top's eight trunk taps on the extraction. It inserts, removes or resizes delay cells ahead of the taps, and then brings the partition clock pins to their advance (Clock balance in doc/implementation.rst) | the taps were within 0.104 ns of each other on the clock tree stage's estimate but 0.424 ns apart routed (run cb2), so the top's registers spread over 0.720 ns | spread 0.293 ns slow and 0.130 ns fast; partition pins 1.744 to 1.818 ns; port register skew 0.146 ns; runs t26 and t27 |
| The estimator is set up afresh after the balance | a pass stopped on EST-0104 (run t25) | both passes of t27 ran to their end |
| Hold has a guard of its own of 0.1 ns in the pass rule | the first balance pass of run p23 was refused for slow hold falling from 0.250 to 0.204 ns under the common 1.0 ns guard | no verdict of p25 changed |
| The antenna rounds no longer ask `global_route -end_incremental` for a congestion report | the file name reached the router garbled, which left stray files and stopped a pass on the name "/" (run t25) | no pass stopped on it in t27. Each of t27's two ECO passes still left one stray file with a garbled name (a control character, and `!`) in the clone's root, holding a congestion report, so another call still hands the router a garbled name; not traced |

The partition has no balance node. With its region tops balanced (run
p24), the spread met its budget, but setup missed by 0.023 ns at sign-off.

The release run ended with 2 of 13 steps failed, both known items
(runs/p25-t27-make-signoff.rst):

| Step | Result |
| --- | --- |
| flow, partition and top | pass (59 and 121 minutes) |
| sign-off, partition | SIGNOFF PASS, 30 checks passed |
| sign-off, top | SIGNOFF PASS, 31 checks passed |
| views | pass |
| flat timing, slow and fast | pass |
| clock budget, partition | fail (spread 0.454 ns, banks 2 and 3 at 0.790 ns) |
| clock budget, top | pass |
| scan shift, partition and top | pass |
| four-state simulation | pass |
| scripts/check_requirements.py | 17 of 18 pass; the die aspect of 3.19:1 fails |

## Release notes 1.2

Release 1.2 keeps release 1.1's RTL, testbench, constraints, die,
partition outlines and partition flow, and the partition's database is
that of release 1.1. The changes are in the top's clock tree and the ECO
stage:

| Change | Reason in release 1.1 | Effect, run |
| --- | --- | --- |
| The top's clock tree stage plants the partition's equal-depth tree below each of the trunk's eight taps, with the clock gates copied to the leaves, in place of the tree builder's trees and the gate balance (Top trunk in doc/implementation.rst) | below the taps the tree builder's gated trees came out up to 1.3 ns late, so the top's registers spread over 1.492 ns and `cmd_ready_reg` was clocked 0.678 ns early | spread 0.345 ns at the clock tree stage and 0.720 ns routed; port register skew 0.320 ns at sign-off, runs t22 and t24 |
| The ECO stage frees a resized FIRM cell (the top's boundary registers) for legalization, and refuses a pass whose session stops on an error, keeping the best database | in run t22b a boundary register resized in place grew over its locked neighbour, the legalizer's check (DPL-0033) stopped the pass and with it the whole stage | the same pass legalized, routed clean and met setup (+0.010 ns) and hold at every corner, runs t22b2 and t24 |

The release run, one `make signoff` at c0d8d72, ended with 3 of 13 steps
failed (runs/p22-t24-make-signoff.rst):

| Step | Result |
| --- | --- |
| flow, partition and top | pass (61 and 111 minutes) |
| sign-off, partition | SIGNOFF PASS, 30 checks passed |
| sign-off, top | SIGNOFF OPEN, 30 checks passed, record open |
| views | pass |
| flat timing, slow and fast | pass |
| clock budget, both levels | fail |
| scan shift, partition and top | pass |
| four-state simulation | pass |
| scripts/check_requirements.py | 17 of 18 pass; the die aspect of 3.19:1 fails |

The run took 205 minutes on 15 cores that run d2 shared.

## Release notes 1.1

Release 1.1 keeps release 1.0's RTL, testbench, constraints, die and
partition outlines. Its changes are in the flow, the own checks and the
documents, each made to remove a cause that release 1.0's figures showed:

| Change | Reason in release 1.0 | Effect, run |
| --- | --- | --- |
| Wire models fitted per layer and per level to release 1.0's extraction (flow/settings/wire_rc.tcl) | the global-route estimate read far better than sign-off (partition -0.285 against -0.930 ns, top met against -1.173 ns) | mean estimate error on the 20 worst endpoints -1.12 to +0.13 ns (partition) and -1.42 to -0.65 ns (top), run e1 |
| The partition's clock tree planted by the clock tree stage to an equal depth, with each clock gate copied to its leaf clusters | registers 10 to 24 cells from the port, arriving over 1.67 to 3.38 ns | 11 cells to every register, routed spread 0.454 ns at the slow corner, runs p19 and p20 |
| The top's `clk_core` on a trunk of eight taps of equal delay, every clock wire buffered at 400 um | 23 tree buffers in chains along the strip, and a 1.28 mm leaf wire at 292.7 ps of clock slew | runs t20 and t21 |
| The partition pins advanced by the partitions' mean register arrival, which the abstract writes beside each view | the top balanced to `max_clock_tree_path`, the latest register, which left flat timing's -0.371 ns hold miss | run f1 |
| The ECO stage on the path at both levels (route, eco, final), repairing each corner's extraction with a stop rule over all three corners and electrical passes | no stage repaired against the extracted design | runs p18e1 to p18e4, p20 |
| The clock budget check (`make clock-budget-LEVEL`) in `make signoff` | no figure held the trees to a plan | run cb1 |
| Layout pictures (`make pictures`) | the release's pictures showed no unit or path | pictures of release 1.0 |
| Flat timing carries the partition's reset exception to its pins | the partition releases `rst_core_n` through its own synchronizer without a hold check, but flat timing timed the synchronizer's removal (-0.117 ns at the fast corner in t23) | flat timing passes at both corners on t23 with p21 |
| The clock budget check measures each tree from its clock port, without the SDC's port drive model | the model added 0.233 ns to every partition register, so the check read a mean that the abstract and the top do not use | partition mean 2.048 to 1.815 ns on p21 |
| The DRC clip re-check passes the kit's deck absolute paths, counts markers inside the kit's macros apart and fails a rule that the kit's deck does not check | the kit's deck wrote no report for a relative path | run d1 |

The release run, one `make signoff` at 5a8bf10, ended with 5 of 13 steps
failed (runs/p21-t23-make-signoff.rst):

| Step | Result |
| --- | --- |
| flow, partition and top | pass (80 and 149 minutes) |
| sign-off, partition | SIGNOFF PASS, 30 checks passed |
| sign-off, top | SIGNOFF FAIL, 27 passed; slack and electrical failed only on their pending rows, which had nothing left under them; clocks (port register skew) and record open |
| views | pass |
| flat timing, slow and fast | slow pass; fast fail on the partition's reset synchronizer, which passes with the script of 1aecbd7 |
| clock budget, both levels | fail |
| scan shift, partition and top | pass |
| four-state simulation | pass |
| scripts/check_requirements.py | 17 of 18 pass; the die aspect of 3.19:1 fails |

The run took 258 minutes on 15 cores that other runs shared. The pending
rows of the top's slack and electrical checks and of flat timing were
removed after it.

## Release notes 1.0

Release 1.0 contains the RTL with its four revisions after freeze, the
testbench and reference model, the constraints of both levels and modes,
the Yosys and OpenROAD flow driven by make, the sign-off configurations
with the locked limits and the pending list, the documents and the run
records. `make views` builds the hand-off views from the final databases
(Building, below), and doc/integration.rst describes their use.

The figures come from `make signoff` at 20c0a29 (runs p18 and t19), which
ended with 4 of 11 steps failed:

| Step | Result |
| --- | --- |
| flow, partition and top | pass (68 and 110 minutes) |
| sign-off, partition | stopped after 820 s when its DRC decks were ended from outside; run again on the same databases at 51b182c: SIGNOFF OPEN, 26 passed |
| sign-off, top | SIGNOFF OPEN, 26 passed |
| views | pass |
| flat timing, slow and fast | fail: setup -1.173 ns, hold -0.371 ns (slow) and -0.163 ns (fast) |
| scan shift, partition and top | pass |
| four-state simulation | pass |
| scripts/check_requirements.py | 17 of 18 pass; the die aspect of 3.19:1 fails |

A check of the partition's mutation bar on the release's bench (26 of 30)
and the pending list's reasons were added after that run, with no change to
any flow input. The ECO stage, which repairs the routed design at every
corner, is not in this release's flow. From 207f74c it stands between the
route and final stages at both levels (ECO stage in the implementation
document).

## Documents

| Document | Contents |
| --- | --- |
| doc/specification.rst | function, arithmetic, engine micro-architecture, resets, figures |
| doc/interface.rst | ports, commands, registers, fill and miss formats, ordering rules |
| doc/implementation.rst | floorplan, clocking, power grid, sizes and margins |
| doc/integration.rst | duties of the memory controller, frame sequencer and display pipeline |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| doc/residency_model.rst | Murphi models of the brick residency protocol |
| runs/index.rst | table of flow runs and their records |

## Tools

The project needs the sign-off command `signoff` (it judges what the project
builds; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenSTA,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3.11 and, for `make model` only, Debian's `rumur`. The IHP
SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`; the technology set-up copies
its SRAM views into `build/kit` without the withdrawn
RM_IHPSG13_1P_1024x32_c2_bm_bist.

## Test command

```
bash .ci/run
```

It runs `scripts/ci_test.sh`: the reference model's checks and case replay,
the four-state simulation (scripts/four_state.sh), the ECO pass rule's
cases, the cases of the extra-rule DRC verdict and of the GDS antenna
check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition flow
through global placement with its checks (`make ci-flow`), the floorplan
check, and `signoff run --early` on the placed partition and the synthesized
top. It ends with a line `N passed, M failed`.

The project's own checks cover only what the sign-off command does not
measure, and each was seen to fail on a bad input:

| Check | Bad input that it failed on |
| --- | --- |
| scripts/check_floorplan.tcl | the placed partition with bank 1 turned from MX to R0 |
| model/test_renderer_model.py | six deliberately broken copies of the model |
| scripts/four_state.sh | a copy of the RTL with the reset of `cmd_ready` removed |
| scripts/scan_shift_sim.sh | an unstitched netlist, and two swapped partition scan ports at the top |
| scripts/flat_timing.tcl | the top's netlist given as the partition's, and t23 with p21 before the partition's reset exception was carried to its pins (removal -0.117 ns at the fast corner) |
| scripts/clock_budget.tcl (`make clock-budget-LEVEL`) | release 1.0's routed trees of both levels at the slow and fast corners, the partition without its slow SPEF, and a partition view without its clock tree path |
| scripts/check_requirements.py | a netlist and GDS holding the withdrawn SRAM, 3.5% of summed drop, databases of both levels with 7,000 and 8,000 added placed cells (each level and the total more than 10% above the corrected plan), and the frozen 3.19:1 outline |
| scripts/stream_gds.py | a partition GDS whose `VIA_Via4_YX` has a wider Metal5 pad than the top's |
| scripts/antenna_gds.py (`make antenna-gds-LEVEL`) | made-up layouts (scripts/antenna_gds_test.py, in CI): a gate on 20 um2 of Metal1 with no diode (ratio 311.5), the same with a diode that the wire joins only through Via1 and Metal2, which the kit's unedited deck counts for the whole net, and a GDS that is not there |
| scripts/drc_partition_clip.py | t13's top GDS with the Metal5 wire under the marker's pad erased in `ray_engine`; on t19's GDS, a marker outside the partitions, an M1.b marker (a rule that the kit's deck does not check) and the back deck's 16,384 markers inside the kit's SRAMs (run d1); ten made-up sign-off folders (scripts/drc_partition_clip_test.py, in CI), among them one clean marker database beside a DRC check in error, which the script passed before it read the command's verdict |

## Building

| Command | Result |
| --- | --- |
| `make kit` | run-time SRAM views under build/kit |
| `make place-ray_engine` | partition synthesized, scan-inserted, floorplanned and placed |
| `make final-ray_engine` | partition with clock tree, routing, fill, GDS and SPEF per corner |
| `make abstract-ray_engine` | partition LEF and Liberty (slow, typical, fast) from its final database |
| `make final-renderer` | top to GDS with the partition's views and layout |
| `make signoff` | every level to GDS, `signoff run` at each level and the own checks (scripts/signoff_all.sh); with `RECORD=1` in the environment both sign-offs renew runs/signoff.csv, after a change that moves their figures |
| `make antenna-gds-LEVEL` | the antenna ratios of the level's GDS with the macros' gates and wires, on a copy of the kit's antenna deck in which a diode or driver counts only from the metal layer that joins it (scripts/antenna_gds.py; Antennas in doc/implementation.rst). It fails on any marker but a cumulative metal ratio of at most 220, which it lists as standing; `make signoff` runs it at both levels |
| `make drc-extra-renderer` | the kit's extra DRC rules on the top's GDS, which the top's sign-off leaves out (`signoff run --only drc` on a copy of signoff/renderer.toml without its `[decks]` table) |
| `make views` | hand-off views of both levels under build/views/LEVEL from the final databases: GDS, final netlist, SPEF for each corner, the SDC of the func and scan_shift modes resolved on the final database, LEF and Liberty at the slow, typical and fast corners (the partition's are those of its abstract, which the top was timed with); `make signoff` builds them too. Hand-off views in the Integration notes gives the use of each file |
| `make pictures` | layout pictures under runs/ from both levels' final databases and slow-corner SPEF: cells by unit, clock trees by depth and each level's worst setup path (scripts/picture_data.tcl and scripts/layout_picture.py, described in the run record Layout pictures of release 1.0) |
| `make cycles` | the bench's cycle figures (bisection iteration, added cycles per hit, refinement slot wait, samples per cycle with bricks resident and while streaming) against the specification, with a pass or fail per line, from the workload (with straddle_hits), streaming, lights and header_wait runs (scripts/cycles.py). It simulates the RTL with Verilator, as the sign-off bench check does, and no netlist; the bench and its run logs are under build/cycles |
| `make model` | the two Murphi models (outside CI) |
| `python3 model/make_cases.py` | regenerates tests/cases |

Every result is written under `build/`, which is never committed. Stages rerun
when the content of their inputs changes. The thread count (`THREADS`) is not
part of that content, and a run repeats exactly only at the same count.

The released figures come from runs p25 and t27
(runs/p25-t27-make-signoff.rst). They were built by one `make signoff
THREADS=8` from an empty build folder, in which the partition's flow took
59 minutes and the top's 121 (39 of them in its ECO stage). They were
then signed off by a second `make signoff THREADS=8 SIGNOFF_THREADS=10`
on the same folder in 51 minutes: the partition's sign-off took 19, the
top's 23, and the views and own checks 9. The whole took 236 minutes on
15 cores that another run shared. Every stage of the partition repeated
runs p20 to p22, and the top's ECO stage repeated run t26. A `make
signoff` at another thread count rebuilds the same flow but is not bound
to repeat these figures exactly.

`make signoff` runs the partition's sign-off (on `SIGNOFF_THREADS`, 4 by
default) beside the top's flow, which reads only the partition's views and
GDS. The top's sign-off leaves out the kit's extra DRC rules, as a release
does for a block of over 10,000 cells (signoff/renderer.toml, `[decks]`): on
the 11.4 mm2 die one of their decks runs on one core for well over an hour.
The partition's sign-off runs them, and `make drc-extra-renderer` checks
the top's GDS against them in a run of its own: about 3 h 20 min on one
core (runs/d3-extra-drc-t24.rst), 87 to 104 minutes with `THREADS=3`
(runs d4 and d5, runs/t29-t30-top-balance-session.rst).
