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

![ray_engine after routing, run p10](runs/ray_engine_final.png)

![renderer after routing, run t9](runs/renderer_final.png)

The design is **not signed off**. Both levels have been routed to GDS and
have had a whole sign-off run. The partition's latest run (p10) passes DRC,
LVS, crossings, IR drop and port skew, while setup (-1.964 ns), hold at the
fast corner (-0.044 ns), clock slew at the typical corner, bank pin slew
and load, antennas and mutants fail. The top (run t9, with the partition
of run p8 inside) routed with no router violations, and its sign-off run
fails setup (-3.097 ns), hold, slew, clock slew, antennas, the register
comparison with the RTL and the gate-level bench on one random start
state. The RTL is not yet frozen, because these runs still call for changes
to the top's assertions or bench and possibly to the partition's logic.
Open items stand in signoff/pending.

## Targets and results

Figures from the commit named; the runs are listed in runs/index.rst.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Samples per cycle, bricks resident | at least 3.5 | 3.567 | testbench workload run, df8a563 |
| Bisection iteration | at most 7 cycles | 6 | workload run, status register 0, df8a563 |
| Cycles added per hit | at most 60 | 51 (workload) | status register 1, df8a563 |
| Samples per cycle, bricks streamed on misses | reported | 0.622 | streaming run, df8a563 |
| `clk_core` 117 MHz, partition, placement | WNS about -0.43 ns or better | -0.392 ns | run p8, df8a563 |
| `clk_core` 117 MHz, top, placement | WNS about -0.43 ns or better | -0.308 ns | run t6, 5abc5d6 |
| `clk_core` 117 MHz, partition, routed, sign-off | no violation | setup -1.964 ns, hold -0.044 ns | run p10, c2d505d |
| `clk_core` 117 MHz, top, routed, sign-off | no violation | setup -3.097 ns, hold -0.383 ns | run t9, 14b781e |
| Starting utilization, partition | 52% | 51.8% | run p8 |
| Starting utilization, top strip | sized for routing (30%) | 30.1% | run t8 |
| Die | fixed at RTL freeze | 6,028 x 1,890 um, routed (not frozen) | run t9 |
| Channels between partitions | at most 40 um | 40 um | run t6 |
| Placed instances per engine | about 16,000 | 44,803 | run p10 |
| Placed instances of the top's own | about 15,000 | 72,249 | run t9 |
| Placed instances in all | about 79,000 | 250,809 | run t9 with the partition of p8 |
| Withdrawn RM_IHPSG13_1P_1024x32 | in no netlist | absent from both synthesized netlists and from build/kit | scripts/check_requirements.py |
| Line and branch coverage | 90% | 99.6% lines, 98.3% branches | sign-off coverage check, a5dfc45 |
| Mutants caught | 26 of 30 | 26 (top), 24 (partition) | sign-off mutants check, 5abc5d6, runs/mutants.rst |
| Static IR drop | 2% partition, 1% top, 3% summed per rail | 0.143% partition (p10), 0.082% top (t9), 0.221% summed on VSS | sign-off ir check, scripts/check_requirements.py |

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
| scripts/check_requirements.py | a netlist and GDS holding the withdrawn SRAM, and 3.5% of summed drop |

## Building

| Command | Result |
| --- | --- |
| `make kit` | run-time SRAM views under build/kit |
| `make place-ray_engine` | partition synthesized, scan-inserted, floorplanned and placed |
| `make final-ray_engine` | partition with clock tree, routing, fill, GDS and SPEF per corner |
| `make abstract-ray_engine` | partition LEF and Liberty (slow, typical, fast) from its final database |
| `make final-renderer` | top to GDS with the partition's views and layout |
| `make signoff` | every level to GDS, `signoff run` at each level and the own checks (scripts/signoff_all.sh) |
| `make model` | the two Murphi models (outside CI) |
| `python3 model/make_cases.py` | regenerates tests/cases |

Every result is written under `build/`, which is never committed. Stages rerun
when the content of their inputs changes. The thread count (`THREADS`) is not
part of that content, and a run repeats exactly only at the same count.
