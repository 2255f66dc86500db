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

![ray_engine after placement](runs/ray_engine_place.png)

The design is **not signed off**. Both levels have RTL, a passing testbench
and a placement at 117 MHz; the top misses timing by 4.8 ns at placement and
both levels are well over their planned sizes. Clock trees, routing and GDS
are not built yet. Open items stand in signoff/pending.

## Targets and results

Figures from the commit named; the runs are listed in runs/index.rst. Timing
is at placement with estimated parasitics, since no level is routed yet.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Samples per cycle, bricks resident | at least 3.5 | 3.568 | testbench workload run, 3a9af0d |
| Bisection iteration | at most 7 cycles | 6 | workload run, status register 0, 3a9af0d |
| Cycles added per hit | at most 60 | 51 (workload); 124 in the lights run, where hits queue behind the shading unit | status register 1, 3a9af0d |
| Samples per cycle, bricks streamed on misses | reported | 0.621 | streaming run, 3a9af0d |
| `clk_core` 117 MHz, partition | WNS about -0.43 ns or better at placement | -0.778 ns (p5), -0.330 ns (p4) | runs p4, p5 |
| `clk_core` 117 MHz, top | WNS about -0.43 ns or better at placement | -4.842 ns | run t3 |
| `clk_mem` 100 MHz, top | met | -0.471 ns | run t3 |
| Starting utilization, partition | 52% | 51.6% | floorplan check on the partition's global placement, p5 |
| Channels between partitions | at most 40 um | 40 um | top floorplan, t3 |
| Placed instances per engine | about 16,000 | 40,195 | run p5 |
| Placed instances of the top's own | about 15,000 | 57,299 | run t3 |
| Withdrawn RM_IHPSG13_1P_1024x32 | in no netlist | absent from both synthesized netlists and from build/kit | 3a9af0d |
| Static IR drop | 2% partition, 1% top | not measured | |
| Setup and hold at sign-off, both corners | no violation | not run | |
| Mutants caught | 26 of 30 | 21 (partition), 23 (top) | sign-off mutants check, 3a9af0d |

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
`signoff run --only lock,design,bench,mutants` at both levels, the partition
flow through global placement with its checks (`make ci-flow`), the
floorplan check, and `signoff run --early` on the placed partition and the
synthesized top. It ends with a line `N passed, M failed`. A dry run on a
clean clone took about 17 minutes and passed, with the mutation checks open
as listed in signoff/pending.

The floorplan check (scripts/check_floorplan.tcl) was seen to fail on a copy
of the placed partition with bank 1 turned from MX to R0: it reported the
wrong orientation, the banks no longer back to back, and a row inside a halo.
The reference model's self-checks were seen to fail on six deliberately
broken copies of the model.

## Building

| Command | Result |
| --- | --- |
| `make kit` | run-time SRAM views under build/kit |
| `make place-ray_engine` | partition synthesized, scan-inserted, floorplanned and placed |
| `make abstract-ray_engine` | partition LEF and Liberty (slow, typical, fast) |
| `make place-renderer` | top placed with the partition's abstract |
| `make model` | the two Murphi models (outside CI) |
| `python3 model/make_cases.py` | regenerates tests/cases |

Every result is written under `build/`, which is never committed. Stages rerun
when the content of their inputs changes.
