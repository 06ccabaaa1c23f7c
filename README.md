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

![Routed chip, run f1](runs/joplin_fsc_final.png)

The picture is the routed chip of run f1: the eight frame macros in the west
half with their two channels, the partition in the south-east, the keep-out
for the process monitor in the north-east corner, and the pad ring.

## Status

The design is **not signed off**. Both levels have been taken from RTL to GDS
by `make` (run f1). `signoff run` has run in full at the partition, which
passes 26 checks and fails the gate-level simulation and the mutation bar
(since met by the bench of run m1). The chip's full run had finished all but
its density rules at this stop (LVS passed, and the DRC front-end, back-end
and well decks found only the kit's noted bond-pad markers); of the rest it fails hold,
electrical limits on 28 buffers, clock-pin slew on four registers, the
gate-level simulation of the final netlist, the equivalence of the
partition's rewired scan inputs, and the comparison of the gather's band-1
aligner with the RTL. The shift-mode port
budgets were corrected in the constraints after run f1, which exposes
shift-mode input hold misses on the same layout. Every open item is listed
with its figure and cause in `signoff/pending`, and the run record
`runs/f1_full_pass.rst` gives the detail.

The RTL is frozen at commit 4d41ed4. The core of each level is sized from its
cells at 52% utilization: the partition is 1,129.44 x 1,357.02 um (core
1,109.28 x 1,334.34 um), and the chip's die is 4,188 um square with a
3,477.6 um core.

## Targets and results

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner with 5% OCV and 0.35 ns uncertainty, chip | 11.428 ns | +0.299 ns slow, +0.350 typical, +0.417 fast in func and bist (sign-off, includes the panel outputs) | f1, f178e23 |
| Core clock, partition, every mode and corner | 11.428 ns | +0.879 ns slow, +2.179 typical, +2.936 fast (sign-off) | f1, f178e23 |
| Hold, every mode and corner | 0 ns | partition +0.039 ns (sign-off); chip missed: -0.061 ns slow, -0.075 ns typical and fast at frame-macro inputs, and -0.822 ns at shift inputs at slow (not met) | f1 |
| Panel outputs 4.5 ns setup / 1.0 ns hold against `pnl_clk` | met | +0.211 ns setup, +3.208 ns hold slow; +0.306, +3.835 fast (own check) | f1 |
| Panel data-to-clock skew at the pads | 0.8 ns (design target 0.3 ns) | 0.762 ns slow, 0.543 ns fast: limit met, target missed | f1 |
| Flat timing of both levels, every mode, slow and fast | met | setup met; hold missed by up to 0.535 ns at five endpoints (not met) | f1 |
| Core utilization (cells + macros over core less keep-out) | 52% | 51.9% chip, 51.3% partition | f1 |
| Die and core | square, sized at freeze | die 4,188 um, core 3,477.6 um; partition 1,129.44 x 1,357.02 um | f1 |
| Keep-out 350 x 350 um, no cells, no Metal1 to Metal5 | met | met (floorplan check; fill kept out) | f1 |
| Signals on Metal1 to Metal5 | met | met (sign-off routing check, signal ports on the bond pads' Metal5) | f1 |
| DRC, LVS, antennas | clean | partition clean; chip antennas clean, and its front-end, back-end and well decks found only the kit's bond-pad Pad.fR markers, which sign-off notes and does not count; chip LVS clean (26 of 26 items); the chip's density rules had not finished at this stop | f1 |
| Density, seal ring, fill | met | seal ring and own fill in the chip GDS (run f1); the density deck passed on the test stream of run g1, and on the f1 GDS it runs with the chip's DRC | f1 |
| Static IR drop | 2.0% top, 1.0% partition | partition 0.039%; chip within its limit (sign-off ir check) | f1 |
| Plane load | 2,048 cycles | 1,438 cycles (`bench_plane_load_cycles`) | f1 |
| Row strobe to first data word | 8 cycles | 0 cycles (`bench_row_latency_cycles`) | f1 |
| Cells (planned 32,000 for both levels) | 1.5 times the plan | 23,937 chip and 12,691 partition after synthesis, 36,628 in all; the size check passes at both levels | f1 |
| Scan: four chains balanced within 10% | met | 2,887 flops each, spread 0.0%; shift simulation passes on the final netlists | f1 |
| Bench on the RTL (ten runs) | pass | pass at both levels | f1, m1 |
| Coverage, lines and branches | 90% | chip 99.7% and 98.7% (v1); partition modules 98.9% and 99.2% | v1, f1 |
| Mutants caught, all modules and control logic | 85% and 70% | chip: passes in run f1 (bench of m1); partition 27 of 30 and 15 of 20 | f1, m1 |
| Gate-level simulation | pass | partition fails (random-start artefact in the RTL around it; `scan_out` in reset); chip passes on the synthesized netlist and fails on the final one (`scan_out` in reset, listed) | f1 |
| No control output unknown after reset (Icarus, synthesized netlists) | pass | pass | f1 |

The runs, with their records, are in `runs/index.rst`.

## Tools

The project needs the installed tools of this machine kind: `signoff` (the
project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout with
its Python module, and the IHP SG13G2 kit in `$PDK_ROOT`. Nothing of the kit
is copied into the repository.

## Test command

    make ci

This runs, and counts, the CI steps of `scripts/ci.sh`: `signoff run --only
lock,design,bench,coverage,mutants` on the chip and `--only lock,design` on
the partition, the flow through placement of both levels (`make ci-flow`,
with the chip placed on views of the partition's clock tree), `signoff run
--early` on each placed level, the floorplan and scan check (`make
check-floorplan`), the four-state check (`make four-state`) and the scan
shift simulation (`make scan-shift`), each of the last three with its
self-test on a broken input. It ends with a line `ci: N passed, N failed`.
From a clean clone at four threads, with a sign-off run sharing the machine,
it took 27 min (commit a15e6ec), of which the chip's bench, coverage and
mutation checks took 16 min and the flow 7 min.

`make signoff` rebuilds both levels to GDS, runs `signoff run` on the
partition and then the chip, and then the project's own checks on the final
databases: panel data-to-clock skew (`make panel-skew-final`), clock skew and
insertion delay (`make clock-report-final`), flat timing of both levels in
every mode at the slow and fast corners (`make flat-timing`), utilization
(`make utilization`), the four-state check and the scan shift simulation.
Each of these checks has a self-test target that shows it failing on a
broken input. `make handoff` collects the views of both levels in
`build/handoff/`.

Only `signoff` decides sign-off. The project's own checks stand beside it for
what it does not judge: the panel skew against the review's 0.8 ns, the
chains' shift, flat timing across both levels and the four-state reset.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface specification, pad list, integration notes, design review table |
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, pads, clock gates, clock muxes and synchronizers behind wrappers |
| `tb/` | chip testbench and reference model |
| `constraints/` | SDC for both levels, every mode selected by `SIGNOFF_MODE` |
| `flow/` | Tcl flow: `flow/scripts/` one script per stage, `flow/<block>/` setup, floorplan, grid, clock and ECO files |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `scripts/` | the project's own checks (floorplan and scan, panel skew, clock report, flat timing, utilization) and the CI steps |
| `tests/` | self-test cases of those checks, and the scan shift simulation |
| `runs/` | run table, run records and pictures |

`make joplin_fsc.final` builds the partition to its final database and
views, and the chip through routing, into `build/`; `make joplin_fsc.gds`
adds the seal ring, fill and the merged partition. Each stage saves a
database and runs again only when the content of its inputs changes. The
stages are synthesis, floorplan, scan replacement, power grid, placement
with scan stitching, clock tree, hold at the fast corner (func, shift) and
the slow corner (shift), global route with repair and antennas, detailed
route, two rounds of hold ECO on extracted parasitics, and the final views.
