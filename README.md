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

![Routed chip, run f11](runs/joplin_fsc_final.png)

The picture is the routed chip of run f11 (commit 51162ab): the eight frame
macros in the west half with their two channels, the partition in the
south-east, the keep-out for the process monitor in the north-east corner,
and the pad ring.

## Sign-off status

Release 1.0 is not declared, and the chip is not signed off at the latest
commit. The runs behind that:

- Run f11 (commit 51162ab), one `make signoff THREADS=8 SIGNOFF_ARGS="-j 6
  --record"` from a fresh clone with an empty build folder, gave SIGNOFF
  PASS at both levels. Its release runs gave SIGNOFF PASS for `motion_est`
  and SIGNOFF FAIL for `joplin_fsc` on the mutation check (25 of 30 against
  26): f11's own sign-off had proved one survivor equivalent, and that
  proof did not finish on a loaded machine. Record `runs/f11_signoff.rst`.
- A new bench run, `drops`, now catches the saturation of `DROP_COUNT`, one
  of those survivors. Writing it found an RTL fault in the video input (a
  pixel on the same edge as `vid_vs` was lost when the framing was not
  armed), fixed at commit 0c624b0 with bench cases of its own.
- Run f12 (commit 4fcf8b1, the same flow) gave SIGNOFF PASS for
  `motion_est`, and again at the release bars, and SIGNOFF FAIL for
  `joplin_fsc` (29 passed; failed: slack): the panel outputs missed their setup by 0.213 ns at the
  slow corner, because the clock stage built no matching chain ahead of the
  `pnl_clk` register on this layout. The chip ECO now delays that register's
  clock when the data lag (commit 3bd9c35); trial t9 of it on f12's routed
  chip passed sign-off's slack, corners, electrical and clocks checks
  (setup +0.061 ns, hold +0.083 ns) and flat timing in all six sessions.
  Record `runs/f12_signoff.rst`.
- Still to do: one clean `make signoff` at the current commit, the release
  runs on it, and `make handoff` from it.

Every own check passed on f11's databases except the process-order antenna
check at the chip (below). The table gives f11's figures, the last run
that passed `make signoff` at both levels.

Closed by the runs so far: the clock gates over every register bank with a
load enable (75.1% of the chip's flops, 81.2% of the partition's), the pad
ring matched to the package's 25 leads a side with a checked bonding
diagram, the chip's register spread on `clk` within 0.8 ns at both corners
(0.739 ns slow, 0.336 ns fast, with the panel branch judged as a skew group
of its own), the panel data-to-clock skew within 0.8 ns at both corners,
the keep-out abstract with its check, and the scripts and documents of the
hand-off (`make handoff` last ran on f7, whose build folder was lost with
its machine).

Open, each in `signoff/pending` or below with its figure and cause:

- Antennas in process order (the project's own check, stricter than the
  kit's deck that sign-off runs and passes): one gate inside frame macro 3,
  45 um below its `A_BIST_ADDR[3]` pin, at a ratio of 209.4 against 200
  through Metal3 (f7: 201.6). The macro's own Metal2 brings that gate near
  200 before any wire of the chip's; its LEF joins the gate only at Metal3,
  so the router never checks Metal2 there, and no diode can stand within
  the macros' 20 um halo to join it on Metal2. Not fixed; a narrower halo
  on the pin edge would be the fix. Run f12's layout, which did not sign
  off, had no marker.
- The panel skew's design targets for the spread of the skews (0.54 ns
  slow, 0.78 ns fast) are not met (0.741 and 0.823 ns); the limit of 0.8 ns
  on every skew is.
- Four of the chip's mutants drawn over all modules and three drawn over
  control logic survive every bench run. Record `runs/m2_chip_survivors.rst`
  traces each of them to the pins and repeats the bench with it applied by
  hand: six change no output, and one (111) changes an output only where
  the RTL departs from the interface specification.
- With `CTRL.DISP_EN` clear and no frame shown since `rst_n` or a BIST
  run, a frame that starts before the previous accepted frame's vectors are
  done overwrites that frame's shadow vectors, so the first frame shown can
  carry another frame's vectors in its upper block rows (the same record,
  "Open fault"). Not fixed: the interface specification needs a decision
  first, and the fix is an RTL change with a new layout run. The bench run `shadow` shows
  it and is left out of sign-off's bench runs and CI. `make bench-misses`
  builds the bench in Verilator and runs each such known miss, printing
  MISS with its first failure while it fails and FIXED once it passes, and
  fails while any miss remains.

The RTL was frozen at commit 4d41ed4 and changed after it twice: to put the
register banks behind clock gates, as the specification's scan and clock
gating section requires, and to fix the video input's pixel on a `vid_vs`
edge (commit 0c624b0); the outline stayed fixed.

## Targets and results

Figures of run f11 (commit 51162ab, `make signoff` and the own checks).

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | `make signoff`: PASS at both levels; release bars: partition PASS, chip FAIL (mutants 25 of 30) | f11, 51162ab |
| Core clock, slow corner with 5% OCV and 0.35 ns uncertainty, chip | 11.428 ns | +0.172 ns slow, +0.250 typical, +0.342 fast in func and bist (sign-off, includes the panel outputs) | f11, 51162ab |
| Core clock, partition, every mode and corner | 11.428 ns | +1.579 ns (sign-off) | f11, 51162ab |
| Hold, every mode and corner | 0 ns | partition +0.054 ns, chip +0.072 ns (sign-off) | f11, 51162ab |
| Panel outputs 4.5 ns setup / 1.0 ns hold against `pnl_clk` | met | met (sign-off slack with the panel ports' budgets) | f11, 51162ab |
| Panel data-to-clock skew at the pads | 0.8 ns | 0.731 ns slow, 0.571 ns fast; spread 0.741 and 0.823 ns against design targets of 0.54 and 0.78 ns (not met) | f11, 51162ab |
| Flat timing of both levels, every mode, slow and fast | met | met in all six sessions | f11, 51162ab |
| Register spread on `clk` (clock report) | 0.8 ns | chip 0.739 ns slow, 0.336 ns fast; panel group 0.248 and 0.109 ns; partition 0.357 and 0.176 ns | f11, 51162ab |
| Core utilization (cells + macros over core less keep-out) | 52% | 52.1% chip, 51.1% partition | f11, 51162ab |
| Die and core | fixed at RTL freeze | die 4,188 um square, core 3,477.6 um; partition 1,129.44 x 1,357.02 um (locked goals pass) | f11, 51162ab |
| Keep-out 350 x 350 um, no cells, no Metal1 to Metal5 | met | met (floorplan check; keep-out check on the abstract and the GDS clip) | f11, 51162ab |
| DRC, LVS, antennas | clean | clean at both levels (sign-off); process-order antenna check: one chip gate at 209.4 (not met) | f11, 51162ab |
| Density, seal ring, fill | met | density rules pass on the chip GDS with seal ring and own fill (sign-off drc) | f11, 51162ab |
| Workload power | reported | chip 53.75 mW (clock 10.38 mW), partition 10.74 mW (clock 4.44 mW) | f11, 51162ab |
| Static IR drop | 2.0% top, 1.0% partition | chip 0.36%, partition 0.042% | f11, 51162ab |
| Plane load | 2,048 cycles | 1,438 cycles (`bench_plane_load_cycles`) | f11, 51162ab |
| Row strobe to first data word | 8 cycles | 0 cycles (`bench_row_latency_cycles`) | f11, 51162ab |
| Cells after synthesis (planned 26,493 from RTL freeze with clock gates) | 1.5 times the plan | 15,670 chip and 10,821 partition | f11, 51162ab |
| Flops behind a clock gate | chip 74%, partition 80% (specification) | chip 75.1%, partition 81.2% (final netlists) | f11, 51162ab |
| Pads bonded to the 100-pin LQFP, rules of the pad list | met | longest wire 2.692 mm, widest angle 41.7 degrees, no crossing | f11, 51162ab |
| Scan: four chains balanced within 10% | met | shift lengths 2,887, 2,996, 2,833 and 2,831 bits; shift simulation passes on the final netlists | f11, 51162ab |
| Bench on the RTL | pass | pass at both levels | f11, 51162ab |
| Coverage, lines and branches | 90% | chip 99.7% and 98.6%; partition 98.9% and 99.2% | f11, 51162ab |
| Mutants caught, all modules and control logic | 85% and 70% | chip 86.7% and 85%, and 83.3% in the release run (not met); partition 86.7% and 70% | f11, 51162ab |
| Gate-level simulation | pass | pass at both levels, synthesized and final netlists | f11, 51162ab |
| No control output unknown after reset (Icarus, synthesized netlists) | pass | pass | f11, 51162ab |

Records: `runs/f11_signoff.rst` (f10, f11 and the release runs on f11),
`runs/f8_new_machine.rst`; the runs, with their records, are in
`runs/index.rst`.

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
has been timed yet.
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
| `tests/` | self-test cases of those checks, the scan shift simulation, and the cell models of `make bench-misses` |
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
