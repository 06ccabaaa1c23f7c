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

![Routed chip, run f4](runs/joplin_fsc_final.png)

The picture is the routed chip of run f4: the eight frame macros in the west
half with their two channels, the partition in the south-east, the keep-out
for the process monitor in the north-east corner, and the pad ring.

## Status

The design is **not signed off**. In run f3 the partition gives SIGNOFF PASS
(28 checks). The chip passes 25 checks, among them DRC with the density
rules, LVS, equivalence, the RTL comparison, gate-level simulation, setup
and hold in every mode and corner (+0.262 ns and +0.069 ns), antennas,
electrical limits, IR drop and mutants. Its one real miss is the port skew
of the `irq` register, which sign-off reads 0.5035 ns before the registers'
mean against a limit of 0.5 ns. The other failures were pending rows that f2
had left and that had nothing left to fail.

The chip's ECO now puts clock buffers ahead of such a register (commit
20df86e). Run f4 rebuilt the chip from its ECO with it, and its full sign-off
run had passed 26 checks, clocks, slack, antenna and mutants among them,
with none failed, when DRC and LVS were still running. The f4 verdict is
therefore not yet known.

The project's own checks pass on f3 for flat timing in every mode, the panel
data-to-clock skew (0.731 ns slow and 0.591 ns fast against 0.8 ns),
utilization, the four-state reset and the scan shift. They fail on the clock
report's own skew limit (2.07 ns against 0.8 ns) and on antennas in process
order at three frame-macro input nets (ratios 201 to 210 against 200), which
sign-off's antenna check does not judge. Every open item is listed with its
figure and cause in `signoff/pending`, and the run records
`runs/f3_third_pass.rst` and `runs/f4_port_skew.rst` give the detail.

The RTL is frozen at commit 4d41ed4. The core of each level is sized from its
cells at 52% utilization: the partition is 1,129.44 x 1,357.02 um (core
1,109.28 x 1,334.34 um), and the chip's die is 4,188 um square with a
3,477.6 um core.

## Targets and results

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner with 5% OCV and 0.35 ns uncertainty, chip | 11.428 ns | +0.262 ns slow, +0.329 typical, +0.398 fast in func and bist (sign-off, includes the panel outputs) | f3, dbfefe0 |
| Core clock, partition, every mode and corner | 11.428 ns | +0.871 ns (sign-off) | f3, 6576990 |
| Hold, every mode and corner | 0 ns | partition +0.061 ns, chip +0.069 ns (sign-off) | f3 |
| Panel outputs 4.5 ns setup / 1.0 ns hold against `pnl_clk` | met | met (sign-off slack with the panel ports' budgets; +0.224 ns setup at slow by the panel skew script) | f3 |
| Panel data-to-clock skew at the pads | 0.8 ns (design target 0.3 ns) | 0.731 ns slow, 0.591 ns fast (limit met, design target not) | f3 |
| Flat timing of both levels, every mode, slow and fast | met | met in all six sessions | f3 |
| Port registers within 0.5 ns of the mean clock arrival (sign-off) | 0.5 ns | f3: 0.5035 ns at the `irq` register (not met); f4: met (clocks check passes) | f3, f4 (20df86e) |
| Core utilization (cells + macros over core less keep-out) | 52% | 52.1% chip, 51.3% partition | f3 |
| Die and core | square, sized at freeze | die 4,188 um, core 3,477.6 um; partition 1,129.44 x 1,357.02 um | f3 |
| Keep-out 350 x 350 um, no cells, no Metal1 to Metal5 | met | met (floorplan check; fill kept out) | f3 |
| Signals on Metal1 to Metal5 | met | met (sign-off routing check) | f3 |
| DRC, LVS, antennas | clean | clean at both levels (sign-off); process-order antenna check: three chip nets at 201 to 210 (not met) | f3 |
| Density, seal ring, fill | met | density rules pass on the chip GDS with seal ring and own fill (sign-off drc) | f3 |
| Static IR drop | 2.0% top, 1.0% partition | chip 0.78%, partition 0.039% | f3 |
| Plane load | 2,048 cycles | 1,438 cycles (`bench_plane_load_cycles`) | f3 |
| Row strobe to first data word | 8 cycles | 0 cycles (`bench_row_latency_cycles`) | f3 |
| Cells (planned 32,000 for both levels) | 1.5 times the plan | 23,937 chip and 12,691 partition after synthesis, 36,628 in all; the size check passes at both levels | f3 |
| Scan: four chains balanced within 10% | met | 2,887 flops each; shift simulation passes on the final netlists | f3 |
| Bench on the RTL (ten runs) | pass | pass at both levels | f3 |
| Coverage, lines and branches | 90% | chip 99.7% and 98.7%; partition modules 98.9% and 99.2% | f3 |
| Mutants caught, all modules and control logic | 85% and 70% | chip 86.7% and 80%; partition 90% and 75% | f3 |
| Gate-level simulation | pass | pass at both levels, synthesized and final netlists | f3 |
| No control output unknown after reset (Icarus, synthesized netlists) | pass | pass | f3 |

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
From a clean clone, with an empty HOME, it passed 11 of 11 steps in 31 min
(commit 7bdb68e, at four threads while a sign-off run used ten cores), of
which the chip's bench, coverage and mutation checks took 18 min; on a quiet
machine it took 23 min (commit 5367b1a).

`make signoff` rebuilds both levels to GDS, runs `signoff run` on the
partition and then the chip, and then the project's own checks on the final
databases: panel data-to-clock skew (`make panel-skew-final`), clock skew and
insertion delay (`make clock-report-final`), flat timing of both levels in
every mode at the slow and fast corners (`make flat-timing`), utilization
(`make utilization`), the four-state check, the scan shift simulation, and
antennas in process order on each level's GDS (`make antenna-strict`, the
kit's antenna deck edited at run time so that a diode counts only once the
layers built so far join it).
Each of these checks has a self-test target that shows it failing on a
broken input. `make handoff` collects the views of both levels in
`build/handoff/`.

Only `signoff` decides sign-off. The project's own checks stand beside it for
what it does not judge: the panel skew against the review's 0.8 ns, the
chains' shift, flat timing across both levels, the four-state reset and
antennas at a hardened block's edge, which sign-off's antenna check reads
from the router's view of the partition's abstract.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface specification, pad list, integration notes, design review table |
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, pads, clock gates, clock muxes and synchronizers behind wrappers |
| `tb/` | chip testbench and reference model |
| `constraints/` | SDC for both levels, every mode selected by `SIGNOFF_MODE` |
| `flow/` | Tcl flow: `flow/scripts/` one script per stage, `flow/<block>/` setup, floorplan, grid, clock and ECO files |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `scripts/` | the project's own checks (floorplan and scan, panel skew, clock report, flat timing, utilization, antennas in process order) and the CI steps |
| `tests/` | self-test cases of those checks, and the scan shift simulation |
| `runs/` | run table, run records and pictures |

`make joplin_fsc.final` builds the partition to its final database and
views, and the chip through routing, into `build/`; `make joplin_fsc.gds`
adds the seal ring, fill and the merged partition. Each stage saves a
database and runs again only when the content of its inputs changes. The
stages are synthesis, floorplan, scan replacement, power grid, placement
with scan stitching, clock tree, hold at the fast corner (func, shift) and
the slow corner (shift), global route with diodes at the partition's edge,
repair and antennas, detailed route, two rounds of ECO on parasitics
extracted with the kit's rules (hold delay cells, and at the chip clock
buffers ahead of early output-port registers), and the final views.
