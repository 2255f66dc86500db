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

![placement of the renderer top, run t19: cells of the north strip coloured by unit, with the two staging buffers and the four partitions as outlines](runs/renderer_place_units.png)

**Release 1.0. The design is not signed off.** Release 1.0 is the RTL,
testbench, constraints, flow, sign-off configuration and documents of this
commit. Its figures come from runs p18 (partition) and t19 (top), one
`make signoff THREADS=8 SIGNOFF_THREADS=3` at 20c0a29 from a fresh clone
with an empty build folder (runs/p18-t19-make-signoff.rst). Every later
commit up to the release changes only the pending list, the testbench's
header_blocked case and its reference cases, documents and run records,
and no flow input. The
partition's sign-off inside that run was stopped when its DRC decks were
ended from outside, and the same command was run again on the same
databases. Both levels end in SIGNOFF OPEN:

- `ray_engine` (p18): 26 checks pass, among them DRC with the kit's extra
  rules, LVS, antennas, electrical, IR drop, crossings, equivalence, the
  gate-level bench and the die area goal. Open are setup (-0.930 ns on 150
  endpoints) and hold (-0.163 ns at the fast corner), the skew of 9 port
  registers (0.671 ns against 0.5 ns), the mutation check (25 of 30 with
  the bench of that commit, 26 of 30 with the release's) and the record.
- `renderer` (t19): 26 checks pass, among them DRC without the kit's extra
  rules, LVS, antennas, IR drop, crossings, equivalence, the gate-level
  bench and the mutation check (26 of 30). Open are setup (-1.173 ns on 173
  endpoints) and hold (-0.018 ns at the fast corner), the address slew of
  staging buffer 1 (2 pins), clock slew on 6 registers (292.7 ps against
  150 ps), the levels check (the partition is open) and the record.

The RTL was frozen at 3018df3 (RTL freeze in doc/specification.rst) and
revised four times in closure (RTL revisions in doc/implementation.rst),
each revision reviewed against the requirements and the specification
(doc/design_review.rst) with the bench figures of the frozen RTL kept. The
die is fixed at 6,028 x 1,890 um (11.393 mm2) with partitions of 1,472 x
1,281.42 um.

## Main after release 1.0

Main has moved on from release 1.0, and no whole `make signoff` has been
run on it yet. Its changes, each with the run that judged it:

- Wire models fitted to release 1.0's extraction at each level, so that
  placement, clock tree and global-route estimates track the extracted
  design (run e1, runs/e1-estimate-against-extraction.rst).
- The partition's clock tree built by the clock tree stage to a plan of
  equal depth, with each clock gate copied to its leaf clusters (Partition
  tree in doc/implementation.rst, run p19).
- The top's clock distribution as a trunk to eight taps of equal delay,
  with the partition pins advanced by the partitions' mean register
  arrival, which the abstract now writes beside each view (Top trunk in
  doc/implementation.rst, runs t20 and f1).
- The ECO stage on the path at both levels, with a stop rule over all
  three corners and electrical passes (runs p18e1 to p18e4).
- The clock budget check (scripts/clock_budget.tcl) and the layout
  pictures (`make pictures`).

Run p20 took the partition through all of these from synthesis to its
views and the sign-off command (runs/p20-partition-clock-tree-eco.rst).
Setup (+0.029 ns), hold (+0.042 ns), the port register skew and
electrical passed at sign-off, so their pending rows were removed. The
partition's figures were recorded with `--record` (runs/signoff.csv), and
the sign-off command then ended SIGNOFF PASS on p20's databases at
f2dd734 with 30 checks passed (runs/p20-signoff-ray_engine.txt). p20 is
not one `make signoff` from a clean checkout, and the next release run
must repeat it. The clock budget check failed on the
register mean (2.048 ns against 2.0 ns), the spread (0.454 ns against
0.35 ns) and the advance of banks 2 and 3 (0.783 ns against 1.0 ns).

Run t21 took the top on p20's views to its global route
(runs/t21-top-trunk-on-p20.rst). At the clock tree stage setup was
-0.154 ns with hold met and 1,449 hold cells (t19: -0.765 ns and 2,756),
and the partition pins came within 0.06 ns of their advance at the slow
corner. The registers still spread over 1.153 ns against the plan's
0.3 ns. After global-route repair setup met and hold missed by 0.064 ns at
the fast corner. The top has not been routed in detail on main.

## Targets and results

Figures from runs p18 and t19 at 20c0a29 unless another run is named
(runs/index.rst lists every run).

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Samples per cycle, bricks resident | at least 3.5 | 3.567 | p18 sign-off bench, 20c0a29; `make cycles` run c2, afbed78 |
| Bisection iteration | at most 7 cycles | 6 | p18 sign-off bench (status register 0), 20c0a29 |
| Cycles added per hit | at most 60 | 51 (workload) | p18 sign-off bench (status register 1), 20c0a29 |
| Wait for a refinement slot | reported | 84 cycles | p18 sign-off bench, 20c0a29 |
| Samples per cycle, bricks streamed on misses | reported | 0.622 | p18 sign-off bench, 20c0a29 |
| `clk_core` 117 MHz, partition, placement | WNS about -0.43 ns or better | -0.294 ns (maximum RC) | p18, 20c0a29 |
| `clk_core` 117 MHz, top, placement | WNS about -0.43 ns or better | -0.178 ns (maximum RC) | t19, 20c0a29 |
| `clk_core` 117 MHz, partition, routed, sign-off | no violation | setup -0.930 ns, hold -0.163 ns | p18, 20c0a29 |
| `clk_core` 117 MHz, top, routed, sign-off | no violation | setup -1.173 ns, hold -0.018 ns | t19, 20c0a29 |
| `clk_core` 117 MHz, flat across the levels | no violation | setup -1.173 ns, hold -0.371 ns (slow) and -0.163 ns (fast) | scripts/flat_timing.tcl, t19 with p18, 20c0a29 |
| Starting utilization, partition | 52% | 52.8% by scripts/check_requirements.py | p18, 20c0a29 |
| Starting utilization, top strip | sized for routing (30%) | 30.1% in the fixed outline | t12 (same floorplan since) |
| Die | fixed at RTL freeze | 6,028 x 1,890 um (11.393 mm2) | 3018df3, routed in t19 |
| Die aspect | about 4:1 | 3.19:1, fixed at RTL freeze (signoff/pending) | scripts/check_requirements.py, t19 |
| Channels between partitions | at most 40 um | 40 um | scripts/check_requirements.py, t19 |
| Placed instances per engine | estimate about 16,000, corrected plan 45,400 | 47,910 (+5.5% against the corrected plan) | scripts/check_requirements.py, p18 |
| Placed instances of the top's own | estimate about 15,000, corrected plan 72,000 | 73,260 (+1.8%) | scripts/check_requirements.py, t19 |
| Placed instances in all | estimate about 79,000, corrected plan 253,600 | 264,900 (+4.5%) | scripts/check_requirements.py, t19 with p18 |
| Withdrawn RM_IHPSG13_1P_1024x32 | in no netlist | absent from both synthesized netlists, both final netlists, both GDS and the hand-off views | scripts/check_requirements.py, p18 and t19 |
| Line and branch coverage | 90% | partition 98.43% lines, 96.46% branches; top 99.16% lines, 98.16% branches | sign-off coverage check, p18 and t19 |
| Mutants caught | 26 of 30 | partition 25 (bench of 20c0a29); top 26 | sign-off mutants check, p18 and t19 |
| Static IR drop | 2% partition, 1% top, 3% summed per rail | 0.187% partition, 0.108% top | sign-off ir check, p18 and t19 |

## Closed and open

Closed in this release: the partition's bank pin slew and load limits and
its clock slew, the top's read data loads at the staging buffers, the
partition's mutation bar with the release's bench, every DRC, LVS,
antenna, IR drop, crossing, equivalence, gate-level and coverage check at
both levels, and the own checks listed under Test command.

Open, each with its figure, cause and the attempts made in signoff/pending:

- setup at both levels: the partition's march step writeback and the top's
  pixel packer, both captured well earlier than launched by the clock
  trees' spread;
- hold by up to 0.163 ns at the partition and 0.018 ns at the top, left
  to an ECO stage that is not yet on the flow's path;
- the port register skew of the partition and the clock slew of 6 top
  registers;
- the address slew of staging buffer 1 at the top;
- the partition's mutation check on the bench of 20c0a29 (25 of 30),
  which the release's bench raises to 26 in a run of that check alone;
- flat timing across the levels;
- the die aspect of 3.19:1 against about 4:1, kept with the outline fixed
  at RTL freeze;
- the kit's extra DRC rules on the top's final GDS, which the top's
  sign-off leaves out and no run has yet finished on t19's GDS;
- no whole run has passed, so no run was recorded with `--record`.

The top's whole sign-off run leaves out the kit's extra DRC rules, because
signoff/renderer.toml sets `extra_rules = false` under `[decks]`, as the
command allows for a design of over 10,000 cells. They are checked at the
top only by `make drc-extra-renderer`. Run t12's GDS passed them. On run
t13's GDS they found one M5.d marker inside `engine_0` that the flow's GDS
does not hold: the flattened GDS that the command checked then kept only
part of the partition's Metal5. The flattened GDS of the same command now
holds that Metal5, and the row stays open as a `tool:` row until the extra
rules pass on a final top GDS. In its place, `make drc-extra-renderer`
re-checks every marker that the command reports inside a partition on a
clip of the flow's GDS with the kit's deck (scripts/drc_partition_clip.py).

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
the four-state simulation (scripts/four_state.sh), `signoff run --only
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
| scripts/flat_timing.tcl | the top's netlist given as the partition's |
| scripts/clock_budget.tcl (`make clock-budget-LEVEL`) | release 1.0's routed trees of both levels at the slow and fast corners, the partition without its slow SPEF, and a partition view without its clock tree path |
| scripts/check_requirements.py | a netlist and GDS holding the withdrawn SRAM, 3.5% of summed drop, databases of both levels with 7,000 and 8,000 added placed cells (each level and the total more than 10% above the corrected plan), and the frozen 3.19:1 outline |
| scripts/stream_gds.py | a partition GDS whose `VIA_Via4_YX` has a wider Metal5 pad than the top's |
| scripts/drc_partition_clip.py | t13's top GDS with the Metal5 wire under the marker's pad erased in `ray_engine` |

## Building

| Command | Result |
| --- | --- |
| `make kit` | run-time SRAM views under build/kit |
| `make place-ray_engine` | partition synthesized, scan-inserted, floorplanned and placed |
| `make final-ray_engine` | partition with clock tree, routing, fill, GDS and SPEF per corner |
| `make abstract-ray_engine` | partition LEF and Liberty (slow, typical, fast) from its final database |
| `make final-renderer` | top to GDS with the partition's views and layout |
| `make signoff` | every level to GDS, `signoff run` at each level and the own checks (scripts/signoff_all.sh) |
| `make drc-extra-renderer` | the kit's extra DRC rules on the top's GDS, which the top's sign-off leaves out (`signoff run --only drc` on a copy of signoff/renderer.toml without its `[decks]` table) |
| `make views` | hand-off views of both levels under build/views/LEVEL from the final databases: GDS, final netlist, SPEF for each corner, the SDC of the func and scan_shift modes resolved on the final database, LEF and Liberty at the slow, typical and fast corners (the partition's are those of its abstract, which the top was timed with); `make signoff` builds them too. Hand-off views in the Integration notes gives the use of each file |
| `make pictures` | layout pictures under runs/ from both levels' final databases and slow-corner SPEF: cells by unit, clock trees by depth and each level's worst setup path (scripts/picture_data.tcl and scripts/layout_picture.py, described in the run record Layout pictures of release 1.0) |
| `make cycles` | the bench's cycle figures (bisection iteration, added cycles per hit, refinement slot wait, samples per cycle with bricks resident and while streaming) against the specification, with a pass or fail per line, from the workload, streaming, lights and header_wait runs (scripts/cycles.py). It simulates the RTL with Verilator, as the sign-off bench check does, and no netlist; the bench and its run logs are under build/cycles |
| `make model` | the two Murphi models (outside CI) |
| `python3 model/make_cases.py` | regenerates tests/cases |

Every result is written under `build/`, which is never committed. Stages rerun
when the content of their inputs changes. The thread count (`THREADS`) is not
part of that content, and a run repeats exactly only at the same count.

The released figures come from runs p18 and t19, one `make signoff
THREADS=8 SIGNOFF_THREADS=3` pinned to 11 cores (runs/p18-t19-make-signoff.rst):
3 hours 38 minutes in all, of which the partition's flow took 68 minutes, the top's
flow 110, the top's sign-off 29 and the own checks 10;
the partition's sign-off ran beside the top's flow. A `make signoff` at
another thread count rebuilds the same flow but is not bound to repeat
their figures exactly.

`make signoff` runs the partition's sign-off (on `SIGNOFF_THREADS`, 4 by
default) beside the top's flow, which reads only the partition's views and
GDS. The top's sign-off leaves out the kit's extra DRC rules, as a release
does for a block of over 10,000 cells (signoff/renderer.toml, `[decks]`): on
the 11.4 mm2 die one of their decks runs on one core for well over an hour.
The partition's sign-off runs them, and `make drc-extra-renderer` checks
the top's GDS against them in a run of its own (runs/p14-t13-make-signoff.rst).
