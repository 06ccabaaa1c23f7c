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

![Routed chip, run f25](runs/joplin_fsc_final.png)

The routed chip of run f25, drawn by `flow/scripts/picture.py` from its
final DEF: the eight frame macros in the west half with
their two channels, the partition in the south-east, the keep-out for the
process monitor in the north-east corner, and the pad ring.

## Status

**Release 1.1 is commit fd15b64**, built and signed off by run f15: a clean
`make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --record"` in a fresh clone with
an empty build folder, SIGNOFF PASS at both levels, every own check passing,
the release runs (`signoff run --release`) of both levels passing on the
same databases, and `make handoff RUN=f15 RUN_COMMIT=fd15b64` writing the
hand-off views and their manifest. Record: `runs/f15_release.rst`. A clean
rebuild of commit 61165d0 on another machine of the same kind also passed
(record `runs/x2_release_1_1_rebuilt.rst`, written from that run's reported
verdicts and figures). Release 1.0 was commit 9b9d9ad (run f13).

The layouts of release 1.1 and of every commit before de9b0f5 break the
kit's rule TM2.bR, which sign-off's drc check does not report (Known
issues): the core ring draws its two 10 um TopMetal2 lines 3 um apart,
and the rule asks 5 um beside lines over 5 um wide that run side by side
for over 50 um. Up to commit 348e1c9 the partition's abstract also left a
10.08 um strip inside the partition's east edge free to the top's router,
over the partition's own fill; in commit 7d67a2f's layout (run f23) that
put a Metal3 wire closer than the kit's 0.42 um (M3Fil.c) to a fill
square. Commit de9b0f5 draws the ring's lines 5 um apart, and commit
348e1c9 makes the abstract obstruct Metal1 to TopMetal1 over the whole
outline. Run f25, a clean build of commit 7a5b8ce with sign-off
`--record` runs, has no marker of either rule and gives SIGNOFF PASS at
both levels (partition 29 passed, chip 30 passed; chip setup +0.151 ns at
the panel outputs, hold +0.081 ns); every own check passes except the
kit's extra rules on the chip, which find 69 Pad.d1R markers at the bond
pads (Known issues; record `runs/f25_kit_decks.rst`). Release 1.1's GDS has not
been run through the kit's decks here; its grid script draws the ring
3 um apart, as 7d67a2f's does.

Release 1.2 is not yet declared. It adds the scan capture cycle to
sign-off: capture (`test_mode` high, `clk` at 40 ns as the only clock) is a
mode of both SDCs and sign-off configurations, of the flow's hold repair,
of the chip's ECO and of the flat timing script, `scan_en` is timed from
its pad with the tester's 2 to 16 ns, and the chain end gates stand at
their pads. Its first candidate was commit e09d9ec, which also gives a
diode to every net within 10% of an antenna limit after routing; its
layout has release 1.1's core ring and so breaks TM2.bR. Run f22, one clean
`make signoff THREADS=8 SIGNOFF_ARGS="-j 7 --release"` of that commit, ran
each level's sign-off as its release run. The partition gave SIGNOFF PASS
(30 passed) and the chip failed only the record check (30 passed): the
count of endpoints under timing exceptions was 1,328 against the 1,296
recorded from f20, because the chip's netlist and scan chains changed. The
chip's timing figures of f22 were then recorded (`--only timing
--record`), but the chip's release run was not run again, so the release
and its hand-off manifest wait for that run on f22's databases. Every own
check passed on f22, and so did the scan capture simulation. The run
before it, f21 (commit faddf27), failed the own antenna check in process
order on one partition net at 200.33 against 200, which the router read
as 199.61 and left without a diode. Record: `runs/f22_release_candidate.rst`
(f21 and f22). Earlier runs of the capture changes: c1, f16 to f20
(records `runs/c1_capture_on_f15.rst`, `runs/f16_capture_build.rst`,
`runs/f19_scan_enable.rst`).

Commit 7d021bd, after the candidate, makes the scan stitcher delete its
unused tie cells in a fixed order. Before it, two clean builds of the same
partition inputs at `THREADS=8` (f19 and f21) gave the same placement but
different object ids, and routed differently from detailed routing on. Two
runs of the partition's placement stage now give identical databases.
7d021bd is not part of the release candidate, and no layout run has been
made of it.

Open:

- The release runs of both levels on a layout from commit 348e1c9 on
  (f25's), then `make handoff` and the declaration of release 1.2. f22's
  layout breaks TM2.bR and is no longer a candidate.
- In f25 the spread of the panel's data-to-clock skews at the slow corner
  is 0.588 ns, above the specification's design target of 0.54 ns (f22:
  0.538 ns), with the latest skew at -0.046 ns against its target of 0.00;
  the limit on every skew, 0.8 ns, holds (earliest -0.634 ns), and
  sign-off's setup slack at the panel outputs is +0.151 ns. The specification reports the design
  targets beside the limit, so the panel check notes the spread and passes.
- Six mutants survive the chip's mutation check (27 of 30 and 17 of 20 in
  f15, f17, f20 and f22, over the bars of 85% and 70%), all among the seven
  known survivors of release 1.0's RTL, which were traced to equivalent
  behaviour at the pins (record `runs/m2_chip_survivors.rst`); no formal
  proof of their equivalence has been run.
- Chip power was 58.95 mW in f15 (clock 15.65 mW) and is 53.89 mW in f22
  (clock 10.54 mW). The ECO step's clock trims, which delay early branches
  of `clk` to within 0.7 ns of the latest register, were 901 buffers in
  f15. In f20 they delayed one branch, and in f22 none, since the latest
  register arrives at 3.374 ns (3.700 ns in f15) and fewer branches lie
  early; the trims' own power was not measured apart.
- In capture the pixel test branch lies 0.311 ns behind the `clk`
  registers it exchanges data with at the slow corner in f25 (f22:
  0.176 ns), within the clock report's 0.8 ns. The ECO delays only early test branches.
- The scan capture simulation has no delays, observes only `scan_out`, and
  leaves out the 640 registers that capture SRAM outputs; no test patterns
  are part of the hand-off.
- CI time against the aim of 20 minutes: 2,365 s at the last landing
  (7d67a2f), and 2,395 s for commit 06f66ce run by hand on an idle
  machine (`runs/ci_times.rst`), of which the chip's bench and coverage
  check took 845 s beside the flow (221 s) and its mutants 1,550 s after
  it.

## Known issues

Breaks of the kit's rules that the sign-off command does not show, by the
names they have at hand-off, with the runs that found them and whether
f25's layout has them, and what stands in for the checks:

- `joplin_fsc:drc:rule/TM2.bR`: 2 markers, 3.0 um beside the core ring's
  10 um TopMetal2 lines at (2094.00, 338.82) and (2094.00, 3849.42) um,
  in the layout of commit 7d67a2f (run f23) and, by their grid script, of
  release 1.1 and every commit before de9b0f5. None in f25.
- `joplin_fsc:drc:rule/M3Fil.c`: 2 markers, Metal3 closer than 0.42 um to
  Metal3 fill at (3421.55, 1660.54) um, 2.29 um inside the partition's
  east edge, in commit 7d67a2f's layout (f23). None in f25. Release 1.1's
  GDS has not been checked for it.
- `joplin_fsc:drc:rule/Pad.d1R`: 69 markers of the kit's recommended
  11.2 um from a pad opening to Activ, first at (141.93, 548.00) um, in
  f25's chip (`make kit-drc`, extra rules), which fails on them. Each lies
  at a bond pad, between its opening and the Activ of the kit's I/O cell
  beside it (37 at `sg13g2_IOPadIn`, 16 at `sg13g2_IOPadOut16mA`, 9 at
  `sg13g2_IOPadVdd`, 7 at `sg13g2_IOPadVss`): the floorplan places the
  kit's 70 um bond pad against the I/O cell's outer edge, as the kit's
  platform script does, and the opening ends 8.14 um from the Activ that
  the I/O cell draws 6 um inside its edge. Every layout since release 1.0
  places the pads so; the extra rules had not been run on the whole chip
  before f25. Not mended: moving the bond pads 3.06 um or more outward
  would leave about 32.7 um from the opening to the edge seal, where
  Pad.dR recommends 25 um, but would need a metal bridge from each bond
  pad to its I/O cell's pad pin (a 70 by 3 um strip on Metal2 to
  TopMetal2 at the cell's edge), and sign-off leaves uncounted only the
  Pad.fR markers where a bond pad meets its I/O cell; that change has not
  been tried.
- The kit's deck writes its wide-line space rules (M1.e, M1.f, M2.e to
  M5.e, M2.f to M5.f, TM2.bR) as a separation between a layer and its own
  wide part, and the installed KLayout (0.30.8) reports no marker for
  that form: the deck passed two 0.5 um Metal2 lines 0.22 um apart (M2.e
  asks 0.24 um), two 0.5 um Metal1 lines 0.20 um apart (M1.e asks
  0.22 um) and f23's core ring (TM2.bR); M1.f and M2.f to M5.f, written
  the same way, were not tried alone. So neither sign-off's drc check nor
  `make kit-drc` can be relied on for these rules. The own check `make wide-space` states them from the
  kit's rule values and stands in for them at both levels; its self-test
  fails on a TM2.bR and an M2.e break.
- Sign-off's drc check leaves the kit's extra rules (its maximal deck) out
  of a release run over 10,000 cells. `make kit-drc` runs them on 16
  overlapping clips of the chip (the deck runs on one thread), beside the
  main deck with its recommended rules; on f25's chip the extra rules
  took 5,502 s and the main deck 3,208 s at `THREADS=6`, beside the chip's
  sign-off run.
- Two builds of the same partition inputs at `THREADS=8` are not the same:
  f23's and f24's partitions had the same global placement and six
  flip-flops of `u_project.column_sum` with a mirrored orientation after
  the place stage, so every later stage differed. At `THREADS=2` two runs
  of that stage gave identical databases (commit 7d021bd).

## Targets and results

Figures of run f15 (commit fd15b64, release 1.1) unless another run is
named; f15b is the second build of the same commit, and f22 the clean build
of release 1.2's candidate. Release 1.0's figures are in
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
| Scan capture, chip, every corner (40 ns, `test_mode` high, `scan_en` timed) | met | setup +1.512 ns slow, +2.991 typical, +3.275 fast; hold +0.253 ns slow, +0.142 typical, +0.071 fast (f20: setup +1.620 ns slow) | f22 |
| Scan capture, partition, every corner | met | setup +8.717 ns slow; hold +0.241 ns slow, +0.129 typical, +0.050 fast | f22 |
| `scan_en` from its pad in capture, tester 2 to 16 ns, every corner | met | chip setup +1.510 ns slow, +3.248 fast (f18: -1.931 ns slow), hold +1.218 ns slow, +1.556 ns fast (f22); partition setup +8.712 ns slow, hold +0.220 ns fast (f19) | f18, f19, f22 |
| Flat timing of both levels, four modes including capture, slow and fast | met | met in all eight sessions (f20, f21, f22); f20's capture setup +1.619 ns slow (`scan_en` to `scan_out[0]`), hold +0.143 ns slow, +0.051 ns fast | f20, f22 |
| Test clock branches against their capture partners (clock report in capture) | 0.8 ns | pixel +0.176 ns, SPI +0.129 ns slow; +0.105, +0.062 ns fast | f22 |
| Partition views serve every mode (make view-modes) | arcs within 1 ps, or stricter in the functional view | pass at three corners in shift and capture; `scan_en` setup 0.78 to 0.80 ns stricter in the functional view | f19 |
| Chip sign-off with capture among the modes and `scan_en` timed | SIGNOFF PASS | f20: SIGNOFF PASS, 30 passed. f22 (release run): 30 passed, failed record (excepted endpoints 1,328, recorded 1,296); setup +0.178 ns slow, +0.192 typical, +0.230 fast (func); hold +0.071 ns; 53.89 mW (clock 10.54 mW, pads 24.38 mW); IR 0.365%; lines 99.7%, branches 98.9%; mutants 27 of 30 and 17 of 20 | f20, f22 |
| Sign-off of the layout with the ring and abstract fixed (f25, `--record`) | SIGNOFF PASS | partition: SIGNOFF PASS, 29 passed, setup +1.469 ns, hold +0.047 ns, 10.75 mW; chip: SIGNOFF PASS, 30 passed, setup +0.151 ns slow, +0.183 typical, +0.227 fast (panel outputs), hold +0.081 ns, capture setup +1.663 ns slow, 53.93 mW (clock 10.60 mW), IR 0.354%, mutants 27 of 30 and 17 of 20 | f25 |
| Own checks on f25 (panel skew, clock report, flat timing, view modes, utilization, four-state, scan shift and capture, strict antennas, bonding, keep-out, clock gating, wide-line space, kit DRC) | pass | all pass but the chip's kit DRC (69 Pad.d1R); panel spread 0.588 ns slow against its design target of 0.54 ns (noted); scan shift lengths 2,887, 2,887, 2,887 and 2,885 | f25 |
| Core utilization | 52% | 52.1% chip, 51.1% partition | f15 |
| Die and core | fixed at RTL freeze | die 4,188 um square, core 3,477.6 um; partition 1,129.44 x 1,357.02 um | f15 |
| DRC, LVS | clean | sign-off's drc and lvs pass at both levels (f15, and f25, where the chip's run left out the kit's extra rules and the kit's cells, as it does over 10,000 cells) | f15, f25 |
| The kit's two DRC decks in full, main deck with recommended rules and extra rules (own check `make kit-drc`) | no marker outside the kit's cells | f25: partition none (main deck 1,048 s, extra rules 2,198 s); chip: main deck none, extra rules 69 Pad.d1R at the bond pads (Known issues), so the check fails; f23 (7d67a2f): 2 M3Fil.c at the partition's east edge | f23, f25 |
| The kit's wide-line space rules M1.e to M5.f and TM2.bR (own check `make wide-space`) | no marker | f25: none at either level; f23: 2 TM2.bR at the core ring, 3.0 um | f23, f25 |
| Antennas (sign-off) and in process order (own check) | clean | sign-off antenna check passes at both levels; process order: no marker at either level in f15, f15b, f19, f20 and f22; f21 one gate at 200.33 against 200 inside the partition | f15, f21, f22 |
| Workload power | reported | chip 58.95 mW with the partition's 10.74 mW, of it clock 15.65 mW and pads 24.38 mW | f15 |
| Static IR drop | 2.0% top, 1.0% partition | 0.43% top, 0.042% partition | f15 |
| Plane load | 2,048 cycles | 1,438 cycles (`bench_plane_load_cycles`) | f15 |
| Row strobe to first data word | 8 cycles | 0 cycles (`bench_row_latency_cycles`) | f15 |
| Cells after synthesis (plan 26,493) | 1.5 times the plan | 26,469 logic cells: 15,646 chip and 10,823 partition (f14; f15's chip netlist after synthesis is the same file) | f14 |
| Scan: four chains balanced within 10% | met | shift lengths 2,887, 2,964, 2,814 and 2,881 bits (5.1%); shift simulation passes | f15 |
| Scan capture simulation of the final netlists against the netlists after synthesis (own check) | pass | 3 patterns, 32,718 positions compared, 1,920 masked (the registers behind SRAM outputs), none mismatched | f21, f22 |
| No control output unknown after reset | pass | pass | f15 |
| Bench, coverage, mutants, gate-level simulation | pass, 90%, 85% and 70%, pass | chip: bench 17 of 17 items (twelve runs), lines 99.7% and branches 98.9%, mutants 27 of 30 and 17 of 20, gate-level 24 of 24 items; partition: 13 of 13, 98.9% and 99.2%, 26 of 30 and 14 of 20, 20 of 20 | f15 |
| Bonding to the 100-pin LQFP, keep-out, clock-gating share | met | bonding: longest wire 2.692 mm, widest 41.7 degrees, no crossing; keep-out check passes; flops behind a clock gate 75.1% chip, 81.2% partition | f15 |

Release 1.2's candidate: `runs/f22_release_candidate.rst` (f21 and f22).
Capture and the runs of the capture changes: `runs/c1_capture_on_f15.rst`,
`runs/f16_capture_build.rst` (f16 and f17), `runs/f19_scan_enable.rst`
(f18 to f20). Records: `runs/f15_release.rst` (f15 and f15b, with a table against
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
and the bonding check (each with its self-test on a broken input), the
self-tests of the kit DRC and wide-line space checks, and the chip's
mutants.

`make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --record"` rebuilds both levels
to GDS in `build/`, runs `signoff run` on the partition and the chip, and
then the project's own checks on the final databases: panel data-to-clock
skew (`make panel-skew-final`), the clock report, flat timing of both levels
in every mode at the slow and fast corners, utilization, the four-state
check, the scan shift simulation, the scan capture simulation, which
compares one capture cycle of the final netlists bit for bit with the
netlists after synthesis (`make scan-capture`), antennas in process order on
each GDS (`make antenna-strict`), the kit's two DRC decks in full on each
GDS (`make kit-drc`: the main deck with its recommended rules, and the
extra rules on overlapping clips), the kit's wide-line space rules, which
the kit's deck does not report in the installed KLayout (`make
wide-space`), bonding, the keep-out abstract and the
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
