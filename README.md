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

![ray_engine after routing, run p16](runs/ray_engine_final.png)

![renderer after routing, run t13](runs/renderer_final.png)

The design is **not signed off**. The RTL was frozen at commit 3018df3 (RTL
freeze in doc/specification.rst), and the die is fixed at 6,028 x 1,890 um
(11.393 mm2) with partitions of 1,472 x 1,281.42 um. Closure has since
revised the RTL (RTL revisions in doc/implementation.rst): a bound on a
waiting brick header, a shorter S0 stage, boundary registers at the top and
a copy of the S2 select register for each bank channel. Each revision was
reviewed against the requirements and the specification
(doc/design_review.rst), and both benches pass with the cycle figures of
the frozen RTL.

The latest whole run, `make signoff` at 031fd85 (runs p16 and t16,
runs/p16-t16-make-signoff.rst), routed and signed off the partition on the
revised RTL. Its sign-off ended in SIGNOFF OPEN. It passes DRC with the
kit's extra rules, LVS, antennas, IR drop, crossings, equivalence, the
register comparison with the RTL, the gate-level bench, coverage, the bench
figures and the die area goal, and fails setup (-2.286 ns on 151 endpoints,
on the S2 select register that drives both bank channels, against p14's
-2.417 ns on 733), hold (-0.249 ns at the fast corner), the slew of two bank
write enables, the load of five bank read-data pins, the skew of one port
register below a clock gate, and the mutation check (25 of 30). The top of
that run was stopped in its detailed route, which did not converge: the
clock tree stage, which now rebuilds the tree below every clock gate, left
the top's registers spread over 1.9 ns and hold repair inserted 10,078
delay cells, which overflowed the global route. The top's latest routed
and signed-off database is therefore still run t13, on the frozen RTL with
the partition of run p14 (runs/p14-t13-make-signoff.rst). It fails setup
(-1.059 ns), hold (-0.134 ns at the slow corner), the load of one staging
buffer output and clock slew on 9 pins.

Since p16, main holds changes that no whole run has measured yet: the S2
select copies and placement timed with the bank clock advance (runs p15b
and p15d: -0.079 ns and -0.294 ns at placement, against -0.746 ns in p16),
and clock gates balanced against their clocks (runs p17b and t17b, clock
tree stage only). The ECO stage, which would repair the routed design at
every corner, is not yet on the way to the final stage.

The top's whole sign-off run leaves out the kit's extra DRC rules, because
signoff/renderer.toml sets `extra_rules = false` under `[decks]`, as the
command allows for a design of over 10,000 cells. They are checked at the
top only by `make drc-extra-renderer` (Building, below). Run t12's GDS
passed them. On run t13's GDS they found one M5.d marker (Metal5 area
0.058 um2 against 0.144 um2) on the Via4 landing pad of `ray_data[156]`
inside `engine_0` at (1276.1, 1278.8). The flow's GDS is right there: the
pad lies on a 9.3 um Metal5 wire (1.882 um2 merged), as in the partition's
own GDS, and no cell name of the partition's GDS is defined differently in
the top's. The flattened GDS that the sign-off command checked at the top
holds none of the partition's Via4 cuts and only part of its Metal5 along
the north edge, and it keeps the pad without the wire. The kit's maximal
deck on a 60 x 30 um clip around the place finds the M5.d marker in that
GDS and none in the flow's. The item stays open as a `tool:` row in
signoff/pending. In its place, `make drc-extra-renderer` re-checks every
marker that the command reports inside a partition on a clip of the flow's
GDS with the kit's deck (scripts/drc_partition_clip.py), and fails on a
marker outside the partitions or one that the clip repeats. On t13's
markers it passes: the one M5.d marker is not repeated.

Flat timing across the levels (scripts/flat_timing.tcl) misses setup by
2.410 ns on the partitions' bank address paths and hold by up to 0.505 ns
on top scan chain heads fed from `scan_in` ports, whose budget flat timing
counts from an earlier reference register than the top's own run does
(run t13 with p14). Every level is about three times its first
placed-instance estimate; the specification now plans the sizes from runs
p14 and t13 (Placed instances), and the die aspect of 3.19:1 misses the
required 4:1 (signoff/pending).

## Targets and results

Figures from the runs named. Runs p14 and t13 built the RTL of 3018df3 with
the flow of 12b5006; run p16 built the revised RTL with the flow of
031fd85. The runs are listed in runs/index.rst.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Samples per cycle, bricks resident | at least 3.5 | 3.567 | sign-off bench figures, run p16; `make cycles`, run c1 |
| Bisection iteration | at most 7 cycles | 6 | status register 0, sign-off bench, run p16 |
| Cycles added per hit | at most 60 | 51 (workload) | status register 1, sign-off bench, run p16 |
| Samples per cycle, bricks streamed on misses | reported | 0.622 | streaming run, sign-off bench, run p16 |
| `clk_core` 117 MHz, partition, placement | WNS about -0.43 ns or better | -0.746 ns (maximum RC) | run p16 |
| `clk_core` 117 MHz, top, placement | WNS about -0.43 ns or better | -0.178 ns (maximum RC) | run t16 |
| `clk_core` 117 MHz, partition, routed, sign-off | no violation | setup -2.286 ns, hold -0.249 ns | run p16 |
| `clk_core` 117 MHz, top, routed, sign-off | no violation | setup -1.059 ns, hold -0.134 ns | run t13 (t16 not routed) |
| `clk_core` 117 MHz, flat across the levels | no violation | setup -2.410 ns, hold -0.505 ns (slow), -0.177 ns (fast) | scripts/flat_timing.tcl, run t13 with p14 |
| Starting utilization, partition | 52% | 51.8% in the flow, 51.6% by scripts/check_requirements.py | run p14 |
| Starting utilization, top strip | sized for routing (30%) | 30.1% in the fixed outline | run t12 (same floorplan as t13) |
| Die | fixed at RTL freeze | 6,028 x 1,890 um (11.393 mm2), fixed at RTL freeze | 3018df3, routed in run t13 |
| Channels between partitions | at most 40 um | 40 um | run t13, scripts/check_requirements.py |
| Placed instances per engine | estimate about 16,000, corrected plan 45,400 | 48,078 (p16, flow count); 45,446 (p14, scripts/check_requirements.py) | runs p16 and p14 |
| Placed instances of the top's own | estimate about 15,000, corrected plan 72,000 | 71,997 | run t13 |
| Placed instances in all | estimate about 79,000, corrected plan 253,600 | 253,781 | run t13 with the partition of p14 |
| Withdrawn RM_IHPSG13_1P_1024x32 | in no netlist | absent from both synthesized netlists, both final netlists and both GDS | scripts/check_requirements.py, runs p14 and t13 |
| Line and branch coverage | 90% | top 99.63% lines, 98.66% branches (t13); partition 98.42% lines, 96.43% branches (p16) | sign-off coverage check |
| Mutants caught | 26 of 30 | 26 (top, run t13), 25 (partition, run p16) | sign-off mutants check, runs/mutants.rst |
| Static IR drop | 2% partition, 1% top, 3% summed per rail | 0.115% partition (p16), 0.082% top (t13) | sign-off ir check |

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
| `make cycles` | the bench's cycle figures (bisection iteration, added cycles per hit, refinement slot wait, samples per cycle with bricks resident and while streaming) against the specification, with a pass or fail per line, from the workload, streaming, lights and header_wait runs (scripts/cycles.py). It simulates the RTL with Verilator, as the sign-off bench check does, and no netlist; the bench and its run logs are under build/cycles |
| `make model` | the two Murphi models (outside CI) |
| `python3 model/make_cases.py` | regenerates tests/cases |

Every result is written under `build/`, which is never committed. Stages rerun
when the content of their inputs changes. The thread count (`THREADS`) is not
part of that content, and a run repeats exactly only at the same count.

The released figures come from runs p14 and t13, one `make signoff
THREADS=8` (runs/p14-t13-make-signoff.rst): 3 hours 22 minutes on 11
cores, of which the partition's flow took 79 minutes, the top's flow 90,
the top's sign-off 26 and the own checks 7; the partition's sign-off (33
minutes) ran beside the top's flow. A `make signoff` at another thread count
rebuilds the same flow but is not bound to repeat their figures exactly;
p14 did repeat p13's figures, made on 4 threads, up to the antenna rounds.

`make signoff` runs the partition's sign-off (on `SIGNOFF_THREADS`, 4 by
default) beside the top's flow, which reads only the partition's views and
GDS. The top's sign-off leaves out the kit's extra DRC rules, as a release
does for a block of over 10,000 cells (signoff/renderer.toml, `[decks]`): on
the 11.4 mm2 die one of their decks runs on one core for well over an hour.
The partition's sign-off runs them, and `make drc-extra-renderer` checks
the top's GDS against them in a run of its own (runs/p14-t13-make-signoff.rst).
