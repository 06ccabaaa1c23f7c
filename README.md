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

![Routed chip, run f13](runs/joplin_fsc_final.png)

The picture is the routed chip of run f13 (commit 9b9d9ad), drawn from its
final DEF by `flow/scripts/picture.py`: the eight frame macros in the west
half with their two channels, the partition in the south-east, the
keep-out for the process monitor in the north-east corner, and the pad
ring.

## Sign-off status

**Release 1.0 does not sign off from a clean rebuild on another machine.**
A clean `make signoff` of commit 64d0614 (release 1.0 plus bench and
documents) on another machine of the same kind gave SIGNOFF FAIL at the
chip: panel output setup -0.142 ns at the slow corner (`pnl_data[22]`),
flat timing failing and 10 process-order antenna markers (ratio up to
201.2). Its margin (+0.061 ns in run f13) was smaller than the difference
between two valid builds. Record `runs/x1_rebuild_other_machine.rst`.
Release 1.1 is to fix this at its cause.

Release 1.0 is declared at commit 9b9d9ad. Its clean `make signoff` (run
f13) and the release runs on the same databases gave SIGNOFF PASS at both
levels. It carries one known functional fault, found while f13 ran and
listed below, which the next revision must fix before tape-out.

Run f13 was one `make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --record"` in a
fresh clone of commit 9b9d9ad with an empty build folder. It gave SIGNOFF
PASS for `motion_est` (29 passed) and for `joplin_fsc` (30 passed), and
every own check passed on its databases: panel data-to-clock skew at both
corners, the clock report, flat timing in all six mode and corner
sessions, utilization, the four-state check, the scan shift simulation,
antennas in process order at both levels, bonding, the keep-out abstract
and the clock-gating share. The release runs on the same databases
(`signoff run signoff/LEVEL.toml --release`) gave:

    SIGNOFF PASS motion_est: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS joplin_fsc: 31 passed; not applicable: frozen, rebuilt, faults

`make handoff` wrote the views of both levels from f13's databases. Record
`runs/f13_release.rst`.

Closed by the runs so far: the clock gates over every register bank with a
load enable (75.1% of the chip's flops, 81.2% of the partition's), the pad
ring matched to the package's 25 leads a side with a checked bonding
diagram, the chip's register spread on `clk` within 0.8 ns at both corners,
the panel data-to-clock skew within 0.8 ns at both corners (f12's panel
setup miss fixed by an ECO step that delays the `pnl_clk` register's clock
when the data lag it), the process-order antenna check at the chip (no
marker in f12 and f13), the keep-out abstract with its check, and the
hand-off views.

Open, each in `signoff/pending` or below with its figure and cause:

- The panel skew's design targets for the spread of the skews (0.54 ns
  slow, 0.78 ns fast) are not met (0.816 and 0.842 ns in f13); the limit of
  0.8 ns on every skew is. The ports stand along 4 mm of pad rows, and the
  pads' rise-to-fall difference alone is 0.44 and 0.68 ns.
- The process-order antenna check passed in f12 and f13, but found frame
  macro 3's `A_BIST_ADDR[5]` gate at 209.4 against 200 in f11, because the
  router left out the macro's own wire behind the pin. From commit 952f9d3
  the router counts it. On f11's routed chip its repair cleared the gate,
  and the check then passed (run a1); no full build has yet run through
  GDS with that change.
- With `CTRL.DISP_EN` clear and no frame shown since `rst_n` or a BIST
  run, a frame that starts before the previous accepted frame's vectors are
  done overwrites that frame's shadow vectors, so the first frame shown can
  carry another frame's vectors in its upper block rows (record
  `runs/m2_chip_survivors.rst`, "Open fault"). It was found after run f13
  had started. Not fixed: the interface specification needs a decision
  first, and the fix is an RTL change with a new layout run. The bench runs
  `shadow` and `handoff` check the rule of the interface specification's
  section "Frame buffers" and its same-cycle cases, and are among
  sign-off's bench runs; `make bench-probe` repeats them with a probe that
  counts each aimed coincidence in the core. `make bench-misses` builds the
  bench in Verilator and runs each known miss listed in `BENCH_MISSES`,
  which is now empty.
- Three of the chip's mutants drawn over all modules and three drawn over
  control logic survive every bench run. Record
  `runs/m2_chip_survivors.rst` traces each of them to the pins and repeats
  the bench with it applied by hand: five change no output, and one (111)
  changes an output only where the RTL departs from the interface
  specification (the fault above). No formal proof was made.
- CI took 47 to 51 minutes in its last timed runs on a busy machine, and
  about 60 beside the chip's release run, against an aim of 20 (see below).

The RTL was frozen at commit 4d41ed4 and changed after it twice: to put the
register banks behind clock gates, as the specification's scan and clock
gating section requires, and to fix the video input's pixel on a `vid_vs`
edge (commit 0c624b0); the outline stayed fixed. Commits after 9b9d9ad
change the bench (run `shadow`), the Makefile (`make bench-misses`), CI
and documents only.

## Targets and results

Figures of run f13 (commit 9b9d9ad, `make signoff`, the release runs and
the own checks).

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | `make signoff`: PASS at both levels; release bars: partition PASS, chip PASS | f13, 9b9d9ad |
| Core clock, slow corner with 5% OCV and 0.35 ns uncertainty, chip | 11.428 ns | +0.061 ns slow, +0.129 typical, +0.201 fast in func and bist (panel outputs); +0.614 ns slow on internal paths (sign-off) | f13, 9b9d9ad |
| Core clock, partition, every mode and corner | 11.428 ns | +1.589 ns (sign-off) | f13, 9b9d9ad |
| Hold, every mode and corner | 0 ns | partition +0.055 ns, chip +0.083 ns (sign-off) | f13, 9b9d9ad |
| Panel outputs 4.5 ns setup / 1.0 ns hold against `pnl_clk` | met | met (sign-off slack with the panel ports' budgets) | f13, 9b9d9ad |
| Panel data-to-clock skew at the pads | 0.8 ns | 0.697 ns slow, 0.441 ns fast; spread 0.816 and 0.842 ns against design targets of 0.54 and 0.78 ns (not met) | f13, 9b9d9ad |
| Flat timing of both levels, every mode, slow and fast | met | met in all six sessions | f13, 9b9d9ad |
| Register spread on `clk` (clock report) | 0.8 ns | chip 0.722 ns slow, 0.314 ns fast; panel group 0.288 and 0.126 ns; partition 0.358 and 0.176 ns | f13, 9b9d9ad |
| Core utilization (cells + macros over core less keep-out) | 52% | 52.0% chip, 51.1% partition | f13, 9b9d9ad |
| Die and core | fixed at RTL freeze | die 4,188 um square, core 3,477.6 um; partition 1,129.44 x 1,357.02 um (locked goals pass) | f13, 9b9d9ad |
| Keep-out 350 x 350 um, no cells, no Metal1 to Metal5 | met | met (floorplan check; keep-out check on the abstract and the GDS clip) | f13, 9b9d9ad |
| DRC, LVS, antennas | clean | clean at both levels (sign-off); process-order antenna check passes at both levels | f13, 9b9d9ad |
| Density, seal ring, fill | met | density rules pass on the chip GDS with seal ring and own fill (sign-off drc) | f13, 9b9d9ad |
| Workload power | reported | chip 55.49 mW (clock 12.18 mW), partition 10.74 mW (clock 4.44 mW) | f13, 9b9d9ad |
| Static IR drop | 2.0% top, 1.0% partition | chip 0.39%, partition 0.042% | f13, 9b9d9ad |
| Plane load | 2,048 cycles | 1,438 cycles (`bench_plane_load_cycles`) | f13, 9b9d9ad |
| Row strobe to first data word | 8 cycles | 0 cycles (`bench_row_latency_cycles`) | f13, 9b9d9ad |
| Cells after synthesis (planned 26,493 from RTL freeze with clock gates) | 1.5 times the plan | 26,460 logic cells: 15,639 chip and 10,821 partition | f13, 9b9d9ad |
| Flops behind a clock gate | chip 74%, partition 80% (specification) | chip 75.1%, partition 81.2% (final netlists) | f13, 9b9d9ad |
| Pads bonded to the 100-pin LQFP, rules of the pad list | met | longest wire 2.692 mm, widest angle 41.7 degrees, no crossing | f13, 9b9d9ad |
| Scan: four chains balanced within 10% | met | shift lengths 2,887, 2,900, 2,887 and 2,873 bits; shift simulation passes on the final netlists | f13, 9b9d9ad |
| Bench on the RTL | pass | pass at both levels (eleven chip runs); known miss `shadow` fails outside sign-off's runs | f13, 9b9d9ad |
| Coverage, lines and branches | 90% | chip 99.7% and 98.6%; partition 98.9% and 99.2% | f13, 9b9d9ad |
| Mutants caught, all modules and control logic | 85% and 70% | chip 90% and 85%; partition 86.7% and 70% | f13, 9b9d9ad |
| Gate-level simulation | pass | pass at both levels, synthesized and final netlists | f13, 9b9d9ad |
| No control output unknown after reset (Icarus, synthesized netlists) | pass | pass | f13, 9b9d9ad |

Records: `runs/f13_release.rst` (f13 and its release runs),
`runs/f12_signoff.rst`, `runs/f11_signoff.rst`; the runs, with their
records, are in `runs/index.rst`.

## Tools

The project needs the installed tools of this machine kind: `signoff` (the
project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout with
its Python module, and the IHP SG13G2 kit in `$PDK_ROOT`. Nothing of the kit
is copied into the repository.

## Test command

    make ci

This runs, and counts, the CI steps of `scripts/ci.sh`: `signoff run --only
lock,design,bench,coverage` on the chip and `--only lock,design` on the
partition, both beside the flow, the flow through placement of both levels
(`make ci-flow`, with the chip placed on views of the partition's clock
tree), `signoff run --early` on each placed level, the floorplan and scan
check (`make check-floorplan`), the four-state check (`make four-state`),
the scan shift simulation (`make scan-shift`) and the bonding check (`make
bonding`), each of the last four with its self-test on a broken input, and
last `signoff run --only mutants` on the chip. It ends with a line `ci: N
passed, N failed`.

The chip's mutants run after the flow because their equivalence proofs are
limited in time: a proof that runs out counts its mutant as a survivor.
With nothing else left running, they use every core (`nproc`, 15 on this
machine kind, against 8 in the runs below); no CI run with that setting
has been timed yet. A CI run from a clean clone of commit 95fb620 with an
empty HOME, made beside the chip's release run of f13 and with the
mutants held to 4 cores (`CI_MUTANT_CORES=4`) to spare that run, passed
all 14 steps in about 60 minutes: the flow 493 s, the chip's bench and
coverage 1,045 s beside it, and the chip's mutants 2,551 s, catching 27 of
30 and 17 of 20.
Four of the 30 mutants drawn over all modules survive every bench run,
one of them (mutant 10) replaced only when its proof finishes, and none of
the four changes an output (record `runs/m2_chip_survivors.rst`). The `drops` run, which takes `DROP_COUNT` to
saturation, catches a fifth that the earlier bench let through, so the check
no longer rests on that proof. A CI run that checked the
mutants beside the flow failed one of the check's two items, as run f10 did
at 25 of 30 on a machine loaded with trials beside it. The bench,
with every register bank behind a clock gate, runs about three times slower
than before (the workload run 4.7 s against 1.6 s). CI runs from clean clones of
commits 4fcf8b1 and c66cbb7 with an empty HOME, on a machine busy with run
f12, passed all 14 steps in 2,846 s and 3,040 s (47 and 51 minutes,
against the aim of 20). In the first, the flow through placement took
536 s, the chip's bench and coverage 958 s beside it, and the chip's
mutants 1,888 s after the other steps, catching 27 of 30 and 17 of 20. Run
f12's sign-off, with the proof unfinished on its loaded machine, caught 26
of 30. The CI run recorded for commit 70394e5, on a quiet machine
and with the mutants beside the flow, passed in 1,220 s.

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
| `tests/` | self-test cases of those checks, the scan shift simulation, and the cell models and hand-off probe of `make bench-misses` and `make bench-probe` |
| `runs/` | run table, run records and pictures |

`make joplin_fsc.final` builds the partition to its final database and
views, and the chip through routing, into `build/`; `make joplin_fsc.gds`
adds the seal ring, fill and the merged partition. Each stage saves a
database and runs again only when the content of its inputs changes. The
stages are synthesis, floorplan, scan replacement, power grid, placement
with scan stitching, clock tree, hold at the fast corner (func, shift) and
the slow corner (shift), global route with diodes at the partition's edge,
repair and antennas, detailed route, the ECO on parasitics extracted with
the kit's rules (two rounds in the flow's constraints and at the chip a
third, hold only, in shift mode: hold delay cells, splits of nets near
their capacitance limit, diodes at macro inputs behind delay cells, and at
the chip clock buffers ahead of early gated branches, channel roots and
output-port registers and beside slow clock sinks), and the final views.
