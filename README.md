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

![Routed chip, run f20](runs/joplin_fsc_final.png)

The routed chip of run f20, drawn by `flow/scripts/picture.py` from its
final DEF: the eight frame macros in the west half with
their two channels, the partition in the south-east, the keep-out for the
process monitor in the north-east corner, and the pad ring.

## Status

**Release 1.1 is commit fd15b64**, built and signed off by run f15: a clean
`make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --record"` in a fresh clone with
an empty build folder. Both levels gave SIGNOFF PASS, every own check
passed on both levels' databases, and the release runs
(`signoff run --release`) of both levels passed on the same databases.
`make handoff RUN=f15 RUN_COMMIT=fd15b64` wrote the hand-off views and the
manifest that names the release runs' reports and the GDS they read. The
chip's sign-off passed when run again on f15's unchanged databases, after
its first run had been ended by the kernel's out-of-memory killer (a second
chip sign-off run had been started beside it). A second clean build of the
same commit at `THREADS=4` (f15b) passed sign-off's timing and layout
checks and the panel skew, clock report, flat timing and process-order
antenna checks. Record: `runs/f15_release.rst`.

Release 1.1 replaces release 1.0 (commit 9b9d9ad, run f13), whose clean
rebuild on another machine failed chip sign-off on the panel outputs
(record `runs/x1_rebuild_other_machine.rst`). Its changes: a panel clock
branch that the clock stage builds as a designed tree, a panel budget that
charges OCV on the unshared clock paths, panel constraints that carry the
flex's share and the `clk` duty-cycle error, the router's count of the
SRAMs' own antenna wire, and the sequencer's frame acceptance rule, which
fixes the shadow-vector fault (bench runs `shadow` and `handoff`).

Release 1.2, which adds the scan capture cycle to sign-off, is not yet
declared. Capture (`test_mode` high, `clk` at 40 ns as the only clock) is a
mode of both SDCs, both sign-off configurations, the flow's hold repair, the
chip's ECO and the flat timing script, and the clock report reads the chip
in capture. In capture `scan_en` is not held but timed from its pad with the
tester's 2 to 16 ns, so that its changes at the ends of each shift are
checked at every scan flop, chain end gate and `scan_out` pad; the chain end
gates stand at their pads and take `scan_en` from a buffer of their own.
Run f19, a clean build of commit da44e8d at `THREADS=8`, gave SIGNOFF PASS
for the partition (29 passed, all four modes) and every own check passed on
both levels; the chip's sign-off failed port skew at slow by 11 ps (the
`led_en` registers 0.511 ns after the mean against 0.5 ns). Run f20 ran the
chip's ECO again on f19's routed chip with commit 3dae1f8, which moves a
late port register's clock buffer one tree stage up, and the chip's
sign-off then gave SIGNOFF PASS, 30 passed, in all four modes (record `runs/f19_scan_enable.rst`). Read
with the new constraints on run f18, a clean build of the commit before, the
chip's path from the `scan_en` pad through the end gates to the `scan_out`
pads missed setup by 1.931 ns at the slow corner; f19 meets it by +1.619 ns.
f19 was run stage by stage (the partition's sign-off beside the chip's
build, the chip's sign-off after it and the own checks beside that) rather
than by `make signoff`, and f20 is not a clean build; the release runs and
the hand-off are still to run. Earlier runs of the capture changes: c1
(capture read on release 1.1's databases), f16 and f17 (records
`runs/c1_capture_on_f15.rst`, `runs/f16_capture_build.rst`).

A clean rebuild of release 1.1 (commit 61165d0) on another machine of the
same kind gave SIGNOFF PASS at both levels, every own check passing and the
same panel skews as f15 within a picosecond (record
`runs/x2_release_1_1_rebuilt.rst`, written from the run's reported verdicts
and figures; its build is not on this machine). That answers the doubt
that f15b, whose placement differed from f15's in one cell, was a weak
stand-in for another machine.

From commit d6026ec the GDS stage writes the same bytes at any thread
count, with the same shapes as f15's (record `runs/g2_reproducible_gds.rst`);
release 1.1's GDS files are f15's, streamed before that change.

Open:

- Six mutants survive the chip's mutation check of f15 and f17 (27 of 30
  and 17 of 20, over the bars of 85% and 70%), all among the seven known
  survivors of release 1.0's RTL (record `runs/m2_chip_survivors.rst`),
  which also survive every bench run on the new RTL.
- Chip power rose from 55.49 mW (f13) to 58.95 mW, all of it clock power
  (12.18 to 15.65 mW). The ECO step's clock trims, which bring early
  branches of `clk` within 0.7 ns of the latest register, grew from 456 to
  901 buffers, since the latest register arrives 0.197 ns later than in
  f13; why it does was not traced. f17 read 60.06 mW (clock 16.76 mW) and f20
  53.92 mW (clock 10.60 mW); neither change was traced.
- Release 1.2 is not declared: the chip's sign-off of f20 rests on f19's
  clean build with the chip's ECO run again, not on a clean build of one
  commit, and the release runs (`signoff run --release`) and
  `make handoff` are still to run.
- In capture the pixel test branch lies 0.309 ns behind the `clk`
  registers it exchanges data with at the slow corner (f19), within the
  clock report's 0.8 ns. The ECO delays only early test branches; a late
  one is left to hold repair.
- No simulation covers capture, and no test patterns are part of the
  hand-off: capture is judged by static timing alone.
- CI time against the aim of 20 minutes: 2,582 s at the last landing
  (`runs/ci_times.rst`). CI has not been timed step by step on a quiet
  machine; the bench's build, which the bench, coverage and mutation
  checks each repeat, is the largest known share (record b1).

## Targets and results

Figures of run f15 (commit fd15b64) unless another run is named; f15b is
the second build of the same commit. Release 1.0's figures are in
`runs/f13_release.rst`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS at both levels: partition 29 passed, chip 30 passed (its sign-off run again on f15's databases); release runs: partition 30 passed, chip 31 passed; f15b chip timing and layout: 15 passed, none failed | f15, f15b |
| Core clock, chip, every mode and corner, 5% OCV | 11.428 ns | setup +0.190 ns slow, +0.203 typical, +0.236 fast in func and bist, at the panel outputs (f15b the same); worst register-to-register path +0.598 ns at slow | f15, f15b |
| Core clock, partition, every mode and corner | 11.428 ns | +1.589 ns setup, +0.055 ns hold | f15 |
| Hold, chip | 0 ns | +0.077 ns; f15b +0.072 ns | f15, f15b |
| Panel outputs 4.5 ns setup / 1.0 ns hold at the panel, with the flex and the duty-cycle error | met | setup +0.170 ns slow, +0.223 ns fast; hold +3.29 ns | f15, f15b |
| Panel data-to-clock skew at the pads | 0.8 ns | 0.629 ns slow, 0.524 ns fast | f15, f15b |
| Panel skew design targets: latest, spread | 0.00 / 0.54 ns slow, +0.35 / 0.78 ns fast | -0.108 / 0.520 ns slow, +0.192 / 0.715 ns fast (met) | f15, f15b |
| Panel registers' clock spread | 0.10 ns between ports | 0.036 ns slow, 0.012 ns fast | f15, f15b |
| Register spread on `clk` (clock report) | 0.8 ns | chip 0.723 ns slow, 0.338 ns fast (f15b 0.740, 0.372); partition 0.359 and 0.176 ns | f15, f15b |
| Flat timing of both levels, every mode, slow and fast | met | met in all six sessions | f15, f15b |
| Scan capture, chip, every corner (40 ns, `test_mode` high, `scan_en` timed) | met | setup +1.620 ns slow, +2.834 typical, +3.195 fast; hold +0.195 ns slow, +0.130 typical, +0.080 fast | f20 |
| Scan capture, partition, every corner | met | setup +8.718 ns slow; hold +0.239 ns slow, +0.128 typical, +0.049 fast | f19 |
| `scan_en` from its pad in capture, tester 2 to 16 ns, every corner | met | chip setup +1.619 ns slow (f18: -1.931 ns), hold +0.844 ns slow, +1.394 ns fast (f19 and f20 alike); partition setup +8.712 ns slow, hold +0.220 ns fast (f19) | f18, f19, f20 |
| Flat timing of both levels, four modes including capture, slow and fast | met | met in all eight sessions; capture setup +1.619 ns slow (`scan_en` to `scan_out[0]`), hold +0.143 ns slow, +0.051 ns fast | f20 |
| Test clock branches against their capture partners (clock report in capture) | 0.8 ns | pixel +0.309 ns, SPI +0.082 ns slow; +0.158, +0.047 ns fast | f20 |
| Partition views serve every mode (make view-modes) | arcs within 1 ps, or stricter in the functional view | pass at three corners in shift and capture; `scan_en` setup 0.78 to 0.80 ns stricter in the functional view | f19 |
| Chip sign-off with capture among the modes and `scan_en` timed | SIGNOFF PASS | SIGNOFF PASS, 30 passed; setup +0.169 ns slow, +0.193 typical, +0.233 fast (func); hold +0.080 ns; 53.92 mW (clock 10.60 mW, pads 24.38 mW); IR 0.35%; lines 99.7%, branches 98.9%; mutants 27 of 30 and 17 of 20 | f20 |
| Core utilization | 52% | 52.1% chip, 51.1% partition | f15 |
| Die and core | fixed at RTL freeze | die 4,188 um square, core 3,477.6 um; partition 1,129.44 x 1,357.02 um | f15 |
| DRC, LVS | clean | pass at both levels | f15 |
| Antennas (sign-off) and in process order (own check) | clean | sign-off antenna check passes at both levels; process order: no marker at either level | f15, f15b |
| Workload power | reported | chip 58.95 mW with the partition's 10.74 mW, of it clock 15.65 mW and pads 24.38 mW | f15 |
| Static IR drop | 2.0% top, 1.0% partition | 0.43% top, 0.042% partition | f15 |
| Plane load | 2,048 cycles | 1,438 cycles (`bench_plane_load_cycles`) | f15 |
| Row strobe to first data word | 8 cycles | 0 cycles (`bench_row_latency_cycles`) | f15 |
| Cells after synthesis (plan 26,493) | 1.5 times the plan | 26,469 logic cells: 15,646 chip and 10,823 partition (f14; f15's chip netlist after synthesis is the same file) | f14 |
| Scan: four chains balanced within 10% | met | shift lengths 2,887, 2,964, 2,814 and 2,881 bits (5.1%); shift simulation passes | f15 |
| No control output unknown after reset | pass | pass | f15 |
| Bench, coverage, mutants, gate-level simulation | pass, 90%, 85% and 70%, pass | chip: bench 17 of 17 items (twelve runs), lines 99.7% and branches 98.9%, mutants 27 of 30 and 17 of 20, gate-level 24 of 24 items; partition: 13 of 13, 98.9% and 99.2%, 26 of 30 and 14 of 20, 20 of 20 | f15 |
| Bonding to the 100-pin LQFP, keep-out, clock-gating share | met | bonding: longest wire 2.692 mm, widest 41.7 degrees, no crossing; keep-out check passes; flops behind a clock gate 75.1% chip, 81.2% partition | f15 |

Capture and the run of the capture changes: `runs/c1_capture_on_f15.rst`,
`runs/f16_capture_build.rst` (f16 and f17). Records: `runs/f15_release.rst` (f15 and f15b, with a table against
release 1.0 and its failed rebuild, the release runs and the hand-off
manifest), `runs/f14_signoff.rst`,
`runs/x1_rebuild_other_machine.rst`, `runs/t11_panel_branch.rst`,
`runs/a1_macro_antennas.rst`; every run with its record is in
`runs/index.rst`, and CI timings in `runs/ci_times.rst`.

## Building

The project needs the installed tools of this machine kind: `signoff` (the
project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout with
its Python module, and the IHP SG13G2 kit in `$PDK_ROOT`. Nothing of the kit
is copied into the repository.

The test command is

    make ci

which runs the steps of `scripts/ci.sh` and ends with `ci: N passed, N
failed`: sign-off's lock, design, bench and coverage checks, the flow
through placement of both levels with `signoff run --early` on each, the
floorplan and scan check, the four-state check, the scan shift simulation
and the bonding check (each with its self-test on a broken input), and the
chip's mutants.

`make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --record"` rebuilds both levels
to GDS in `build/`, runs `signoff run` on the partition and the chip, and
then the project's own checks on the final databases: panel data-to-clock
skew (`make panel-skew-final`), the clock report, flat timing of both levels
in every mode at the slow and fast corners, utilization, the four-state
check, the scan shift simulation, the scan capture simulation, which
compares one capture cycle of the final netlists bit for bit with the
netlists after synthesis (`make scan-capture`), antennas in process order on
each GDS (`make antenna-strict`), bonding, the keep-out abstract and the
clock-gating share. Each own check has a self-test target that shows it
failing on a broken input. Only `signoff` decides sign-off; the own checks
cover what it does not judge. `make handoff` writes the views of both
levels (GDS, LEF, Liberty and SPEF for each corner, the final netlist, one
SDC for each mode, and the keep-out abstract) into `build/handoff/`, as the
integration notes list them.

Each stage of the flow saves a database and runs again only when the
content of its inputs changes. `build/` is best made a link to a folder
outside the checkout.

| Path | Contents |
|---|---|
| `doc/` | specification, interface specification, pad list, integration notes, design review table |
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, pads, clock gates, clock muxes and synchronizers behind wrappers |
| `tb/` | chip testbench and reference model |
| `constraints/` | SDC for both levels, every mode selected by `SIGNOFF_MODE` |
| `flow/` | Tcl flow: `flow/scripts/` one script per stage, `flow/<block>/` setup, floorplan, grid, clock and ECO files |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `scripts/` | the project's own checks and the CI steps |
| `tests/` | self-test cases of the own checks, the scan shift and capture simulations, and the cell models and hand-off probe of `make bench-misses` and `make bench-probe` |
| `runs/` | run table, run records and pictures |
