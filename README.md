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

![Routed chip, run f6](runs/joplin_fsc_final.png)

The picture is the routed chip of run f6 (commit 360f90e): the eight frame macros in the west
half with their two channels, the partition in the south-east, the keep-out
for the process monitor in the north-east corner, and the pad ring.

## Status

Both levels are **signed off** at commit 698a73a: one `make signoff` from an
empty build folder (run f5) gave SIGNOFF PASS for `motion_est` (30 checks)
and for `joplin_fsc` (31 checks, DRC with density and LVS among them), with
setup at +0.308 ns and hold at +0.067 ns in the chip's worst mode and corner.
Those databases are the hand-off until a later run signs off.

Run f5 leaves three of the project's own checks failing on the chip: the
panel data-to-clock skew at the slow corner (-0.824 ns against 0.8 ns), the
clock report's register spread (1.688 ns against its own 0.8 ns) and
antennas in process order (one frame-macro address input at a ratio of 216
against 200). Flat timing, utilization, the four-state reset and the scan
shift pass.

Since then the design has changed, and run f6 rebuilds it: every register
bank with a load enable is behind a clock gate (75% of the chip's flops and
81% of the partition's), the pad ring matches the package's 25 leads a side
with a checked bonding diagram, the registers between the frame SRAMs have
trees of their own, the panel output registers stand beside their pads, and
frame-macro inputs on long nets or behind a hold delay cell get a diode. The
outline of both levels is fixed at the numbers of RTL freeze. In run f6 the partition gives SIGNOFF PASS
(setup +1.589 ns, hold +0.055 ns, workload power 10.7 mW against 17.4 mW
before the clock gates). The chip's sign-off of f6 passes slack in every mode
and corner and every check that had reported, except two single pins: one
gate output 1.5 fF over the 300 fF capacitance limit and one scan lockup
latch's clock slew at 219 ps against 150 ps at the typical corner; DRC and
LVS pass, setup is +0.167 ns and hold +0.071 ns, and workload power fell from
83.0 to 52.0 mW (IR drop 0.35%). Both misses are to be fixed
by ECO on the routed database; until then f5 is the signed-off database.
On f6 the panel skew is met at both corners (0.768 ns slow, 0.564 ns fast),
and the clock report's spread is met at the fast corner (0.526 ns) but not
at the slow one (1.218 ns, 1.019 ns without the panel branch).

The RTL was frozen at commit 4d41ed4 and changed after it once, to put the
register banks behind clock gates as the specification's scan and clock
gating section requires; the outline stayed fixed.

Every open item is listed with its figure and cause in `signoff/pending`,
and the run records in `runs/` give the detail.

## Targets and results

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS at both levels | f5, 698a73a |
| Core clock, slow corner with 5% OCV and 0.35 ns uncertainty, chip | 11.428 ns | +0.308 ns slow, +0.356 typical, +0.419 fast in func and bist (sign-off, includes the panel outputs) | f5, 698a73a |
| Core clock, partition, every mode and corner | 11.428 ns | +0.860 ns (sign-off) | f5, 698a73a |
| Hold, every mode and corner | 0 ns | partition +0.073 ns, chip +0.067 ns (sign-off) | f5, 698a73a |
| Panel outputs 4.5 ns setup / 1.0 ns hold against `pnl_clk` | met | met (sign-off slack with the panel ports' budgets) | f5, 698a73a |
| Panel data-to-clock skew at the pads | 0.8 ns | 0.824 ns slow (not met), fast met | f5, 698a73a |
| Flat timing of both levels, every mode, slow and fast | met | met in all six sessions | f5, 698a73a |
| Register spread on `clk` (clock report's own limit) | 0.8 ns | chip 1.688 ns slow, 0.833 ns fast (not met); partition met | f5, 698a73a |
| Core utilization (cells + macros over core less keep-out) | 52% | 52.1% chip, 51.3% partition | f5, 698a73a |
| Die and core | fixed at RTL freeze | die 4,188 um square, core 3,477.6 um; partition 1,129.44 x 1,357.02 um (locked goals pass) | f5, 698a73a |
| Keep-out 350 x 350 um, no cells, no Metal1 to Metal5 | met | met (floorplan check; keep-out check on the abstract and the GDS clip) | f5, 698a73a |
| DRC, LVS, antennas | clean | clean at both levels (sign-off); process-order antenna check: one chip net at 216 (not met) | f5, 698a73a |
| Density, seal ring, fill | met | density rules pass on the chip GDS with seal ring and own fill (sign-off drc) | f5, 698a73a |
| Workload power | reported | chip 83.0 mW (clock 17.7 mW), partition 17.4 mW (clock 6.7 mW) | f5, 698a73a |
| Static IR drop | 2.0% top, 1.0% partition | chip 0.79%, partition 0.039% | f5, 698a73a |
| Plane load | 2,048 cycles | 1,438 cycles (`bench_plane_load_cycles`) | f5, 698a73a |
| Row strobe to first data word | 8 cycles | 0 cycles (`bench_row_latency_cycles`) | f5, 698a73a |
| Cells after synthesis (planned 26,493 from RTL freeze with clock gates) | 1.5 times the plan | 15,670 chip and 10,823 partition | f6, 855fe94 |
| Flops behind a clock gate | chip 74%, partition 80% (specification) | chip 75.1%, partition 81.2% (synthesized netlists) | f6, 855fe94 |
| Pads bonded to the 100-pin LQFP, rules of the pad list | met | longest wire 2.69 mm, widest angle 41.7 degrees, no crossing | f6, 855fe94 |
| Scan: four chains balanced within 10% | met | 2,887, 2,887, 2,887 and 2,886 flops; shift simulation passes on the final netlists | f5, 698a73a |
| Bench on the RTL | pass | pass at both levels | f6, 855fe94 |
| Coverage, lines and branches | 90% | chip 99.7% and 98.6%; partition 98.9% and 99.2% | clock-gated RTL, 7d4b260 |
| Mutants caught, all modules and control logic | 85% and 70% | chip 86.7% and 85%; partition 86.7% and 70% | clock-gated RTL, 7d4b260 |
| Gate-level simulation | pass | pass at both levels, synthesized and final netlists | f5, 698a73a |
| No control output unknown after reset (Icarus, synthesized netlists) | pass | pass | f5, 698a73a |

Run f6 (commit 855fe94 for the partition, 360f90e for the chip), the closure
run with the clock gates, the new pad ring and the channel trees: partition
SIGNOFF PASS, setup +1.589 ns, hold +0.055 ns, 10.74 mW (clock 4.44 mW),
IR drop 0.042%, utilization 51.1%; chip sign-off failing one capacitance pin
and one clock-slew pin, DRC and LVS clean, setup +0.167 ns, hold +0.071 ns,
52.0 mW (clock 8.7 mW), IR drop 0.35%; own checks on the chip:
flat timing, panel skew (0.768 ns slow, 0.564 ns fast), utilization (52.0%),
four-state, scan shift, clock gating (75.1%) and the keep-out check pass,
the clock report fails at slow (1.218 ns) and antennas in process order at
one net (200.7 against 200).
Record: `runs/f6_closure.rst`.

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
the partition, both beside the flow, the flow through placement of both
levels (`make ci-flow`, with the chip placed on views of the partition's
clock tree), `signoff run --early` on each placed level, the floorplan and
scan check (`make check-floorplan`), the four-state check (`make
four-state`), the scan shift simulation (`make scan-shift`) and the bonding
check (`make bonding`), each of the last four with its self-test on a broken
input. It ends with a line `ci: N passed, N failed`. The chip's RTL checks
are the longest step: with every register bank behind a clock gate, the
bench runs about three times slower than before (the workload run 4.7 s
against 1.6 s), and the chip's mutation run took 36 minutes at three cores on
a busy machine. Running them beside the flow keeps the whole CI near that
step's time; it has not reached the 20-minute aim. From a clean clone at
commit fe3c4fd, with an empty HOME, it passed 13 of 13 steps in 31 minutes
at four threads and four sign-off cores, on a machine busy with the f6
build (the flow step 4 minutes, the chip's RTL checks 31 minutes beside
it). The later commits change only the ECO stage, which CI does not run,
and documents.

`make signoff` rebuilds both levels to GDS, runs `signoff run` on the
partition and then the chip, and then the project's own checks on the final
databases: panel data-to-clock skew (`make panel-skew-final`), clock skew and
insertion delay (`make clock-report-final`), flat timing of both levels in
every mode at the slow and fast corners (`make flat-timing`), utilization
(`make utilization`), the four-state check, the scan shift simulation,
antennas in process order on each level's GDS (`make antenna-strict`, the
kit's antenna deck edited at run time so that a diode counts only once the
layers built so far join it), the bonding wires against the package's rules
(`make bonding`), the keep-out abstract against the database and the GDS
(`make keepout-check`) and the share of flops behind a clock gate (`make
clock-gating`). The chip is built while the partition is judged, and the own
checks run beside the chip's sign-off.
Each of these checks has a self-test target that shows it failing on a
broken input. `make handoff` writes the views of both levels into `build/handoff/`: GDS,
LEF, Liberty for each corner, the final netlist, SPEF for each corner, one
SDC for each mode, and the keep-out abstract for the analog team (LEF and a
GDS clip). The integration notes list each file.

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
