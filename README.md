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

![ray_engine after routing, run p13](runs/ray_engine_final.png)

![renderer after routing, run t12](runs/renderer_final.png)

The design is **not signed off**. The RTL is frozen at commit 3018df3 (RTL
freeze in doc/specification.rst), and the die is fixed at 6,028 x 1,890 um
(11.393 mm2) with partitions of 1,472 x 1,281.42 um. Both levels were
built on the frozen RTL from an empty build folder and routed to GDS: the
partition in run p13, and the top, with p13's partition inside, in run t12.
Each had a whole sign-off run.

The partition's run passes DRC, LVS, antennas, IR drop, crossings, the
register comparison with the RTL and the gate-level bench, and fails setup
(-2.408 ns, on the bank address paths), hold (-0.161 ns at the fast
corner), bank pin slew and load, clock slew at the typical corner,
scan-shift port skew and the mutation check (24 of 30).

The top's run passes crossings, IR drop and the mutation check (26 of 30),
and fails setup (-0.834 ns, from the pixel packer to `pix_data`), hold
(-0.142 ns at the slow corner), the load of two staging buffer outputs,
clock slew at the typical corner on 9 pins and antennas (138 nets; the top
has no antenna repair). Its register comparison with the RTL, gate-level
bench and LVS (with the partition's own LVS result) failed in the whole run
only on pending entries of run t9 under which nothing failed any more, and
passed in `--only` runs once those entries were removed. The top's DRC
group had not ended when these figures were committed
(runs/t11-t12-top-frozen-rtl.rst).

Flat timing across the levels (scripts/flat_timing.tcl) misses setup by
2.402 ns on the partitions' bank address paths, and every level is well
over its planned placed-instance count. Open items stand in
signoff/pending.

## Targets and results

Figures from the commit named; the runs are listed in runs/index.rst.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Samples per cycle, bricks resident | at least 3.5 | 3.567 | sign-off bench figures, run p13, 3018df3 |
| Bisection iteration | at most 7 cycles | 6 | status register 0, sign-off bench, run p13, 3018df3 |
| Cycles added per hit | at most 60 | 51 (workload) | status register 1, sign-off bench, run p13, 3018df3 |
| Samples per cycle, bricks streamed on misses | reported | 0.622 | streaming run, sign-off bench, run p13, 3018df3 |
| `clk_core` 117 MHz, partition, placement | WNS about -0.43 ns or better | -0.969 ns (maximum RC) | run p13, 3018df3 |
| `clk_core` 117 MHz, top, placement | WNS about -0.43 ns or better | -0.101 ns (maximum RC) | run t12, 3018df3 |
| `clk_core` 117 MHz, partition, routed, sign-off | no violation | setup -2.408 ns, hold -0.161 ns | run p13, 3018df3 |
| `clk_core` 117 MHz, top, routed, sign-off | no violation | setup -0.834 ns, hold -0.142 ns | run t12, 3018df3 |
| `clk_core` 117 MHz, flat across the levels | no violation | setup -2.402 ns, hold -0.465 ns (slow), -0.178 ns (fast) | scripts/flat_timing.tcl, run t12 with p13 |
| Starting utilization, partition | 52% | 51.8% in the flow, 51.6% by scripts/check_requirements.py | run p13 (global placement of p12), 3018df3 |
| Starting utilization, top strip | sized for routing (30%) | 30.1% in the fixed outline | run t12, 3018df3 |
| Die | fixed at RTL freeze | 6,028 x 1,890 um (11.393 mm2), fixed at RTL freeze | 3018df3, routed in run t12 |
| Channels between partitions | at most 40 um | 40 um | run t12, scripts/check_requirements.py |
| Placed instances per engine | about 16,000 | 45,448 | run p13 |
| Placed instances of the top's own | about 15,000 | 71,854 | run t12 |
| Placed instances in all | about 79,000 | 253,646 | run t12 with the partition of p13 |
| Withdrawn RM_IHPSG13_1P_1024x32 | in no netlist | absent from both synthesized netlists and from build/kit | scripts/check_requirements.py |
| Line and branch coverage | 90% | top 99.6% lines, 98.7% branches; partition 99.4% lines, 97.8% branches | sign-off coverage check: top in a CI run on a clean clone of b7d882b, partition in run p13; RTL of 3018df3 |
| Mutants caught | 26 of 30 | 26 (top, run t12), 24 (partition, run p13) | sign-off mutants check, 3018df3, runs/mutants.rst |
| Static IR drop | 2% partition, 1% top, 3% summed per rail | 0.086% partition (p13), 0.080% top (t12), 0.166% summed on VSS | sign-off ir check, scripts/check_requirements.py, 3018df3 |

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

The released figures come from run p13, whose stages from placement on ran
on 4 threads (synthesis to global placement on 8, in run p12), and run t12
on 11 threads. A `make signoff` at another thread count rebuilds the same
flow but does not repeat their figures exactly.

`make signoff` runs the partition's sign-off (on `SIGNOFF_THREADS`, 4 by
default) beside the top's flow, which reads only the partition's views and
GDS. The top's sign-off leaves out the kit's extra DRC rules, as a release
does for a block of over 10,000 cells (signoff/renderer.toml, `[decks]`): on
the 11.4 mm2 die one of their decks runs on one core for well over an hour.
The partition's sign-off runs them, and the top's GDS is checked against
them in an `--only drc` run of its own, listed in runs/index.rst.
