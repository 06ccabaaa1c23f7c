# JOPLIN-FSC

JOPLIN-FSC is a field-sequential colour display controller for compact
head-up displays. It takes RGB565 video of 256 x 128 pixels at up to 25 MHz,
stores each frame as 16 bit-planes in eight 2048x64 SRAMs, estimates one
motion vector for each 16 x 16 block in a hardened partition (`motion_est`,
two 512x64 SRAMs), and loads a binary ferroelectric LCoS panel plane by plane
in RGBRGB order. Each 16-pixel half-span of a plane is displaced by the
vector of its own block, scaled to the plane's time within the frame. The
chip runs on one 87.5 MHz core clock on IHP SG13G2, with 95 pads for a
100-pin LQFP.

![Placed chip, run p1](runs/joplin_fsc_place.png)

The picture is the placed chip of run p1: the eight frame macros in the west
half with their two channels, the partition in the south-east, the keep-out
for the process monitor in the north-east corner, and the pad ring.

## Status

The design is **not signed off**. It has been taken through placement at both
levels on its designed floorplan, and a first clock tree has been tried
(run c1). Routing, GDS and the full
`signoff run` at both levels have not run yet, and the RTL is not frozen.
Every open item is listed in `signoff/pending` with its figure: the panel timing and skew (which need the clock tree), flat timing, the
scan shift simulation, the cell count against the plan and the partition's
utilization.

## Targets and results

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner with 5% OCV and 0.35 ns uncertainty | 11.428 ns | +1.266 ns at placement (ideal clocks), +0.367 ns after the first clock tree | p1, c1 |
| Partition core clock at placement | 11.428 ns | +1.76 ns worst slack | p1, cde151d |
| Panel outputs 4.5 ns setup / 1.0 ns hold against `pnl_clk` | met | -1.513 ns setup (missed), +3.826 ns hold, after the first clock tree | c1 |
| Panel data-to-clock skew at the pads | 0.8 ns (design target 0.3 ns) | 1.387 ns slow, 1.200 ns fast (missed) | c1 |
| Hold | 0 ns | +0.030 ns slow corner after repair; fast corner not measured | c1 |
| Core utilization (cells + macros over core less keep-out) | 52% | 53.2% chip, 52.4% partition | p1, cde151d |
| Keep-out 350 x 350 um, no cells, no Metal1 to Metal5 | met | met at placement (floorplan check) | p1, cde151d |
| Plane load | 2,048 cycles | 1,438 cycles (`bench_plane_load_cycles`) | signoff bench, see runs |
| Row strobe to first data word | 8 cycles | 0 cycles (`bench_row_latency_cycles`) | signoff bench, see runs |
| Cells, chip (planned 32,000 for both levels) | 44,000 ceiling, 20,000 partition | 22,072 chip + 12,259 partition = 34,331 after synthesis | p1, cde151d |
| Static IR drop | 2.0% top, 1.0% partition | not measured | -- |
| DRC, LVS, antennas, seal ring, fill | clean | not run | -- |
| Scan: four chains balanced within 10% | met | flops replaced by scan flops; chains not stitched | p1 |
| Bench on the RTL (ten runs) | pass | pass | v1 |
| Coverage, lines and branches | 90% | 99.7% and 98.7% | v1 |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | v1 |
| No control output unknown after reset (Icarus, synthesized netlists) | pass | pass | `make four-state` |

The runs, with their records, are in `runs/index.rst`.

## Tools

The project needs the installed tools of this machine kind: `signoff` (the
project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout with
its Python module, and the IHP SG13G2 kit in `$PDK_ROOT`. Nothing of the kit
is copied into the repository.

## Test command

    make ci

This runs, and counts, the CI steps of `scripts/ci.sh`: `signoff run
--only lock,design,bench,mutants` on the chip and `--only lock,design` on the
partition, the flow through placement of both levels (`make ci-flow`),
`signoff run --early` on each placed level, and the floorplan and scan
check (`make check-floorplan`) and the four-state check (`make four-state`),
each with its self-test on a broken input. It ends with a line
`ci: N passed, N failed`. From a clean clone it took 19 min 42 s, of which the
mutation check was about 8 min and the flow 5.5 min.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface specification, pad list, integration notes, design review table |
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, pads, clock gates, clock muxes and synchronizers behind wrappers |
| `tb/` | chip testbench and reference model |
| `constraints/` | SDC for both levels, every mode selected by `SIGNOFF_MODE` |
| `flow/` | Tcl flow: `flow/scripts/` one script per stage, `flow/<block>/` setup, floorplan, grid, clock and ECO files |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `scripts/` | the floorplan and scan check and the CI steps |
| `runs/` | run table, run records and pictures |

`make joplin_fsc.place` builds the partition, its abstract views and the
chip through placement into `build/`. Each stage saves a database and runs
again only when the content of its inputs changes.
