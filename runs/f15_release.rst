==================================================================
f15 and f15b: release 1.1 (commit fd15b64)
==================================================================

Run f15 is one clean ``make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --record"``
in a fresh clone of commit fd15b64 with an empty build folder, started at
14:36, with the release runs of both levels started on its databases
beside it. Run f15b built the same commit in another fresh clone at ``THREADS=4``
through the chip's GDS (``make THREADS=4 joplin_fsc.gds``), beside f15, as
the stand-in for a build on another machine; sign-off's timing and layout
groups (``signoff run signoff/joplin_fsc.toml --only timing,layout -j 3``)
and the panel skew, clock report, flat timing and process-order antenna
checks (``make -k panel-skew-final clock-report-final flat-timing
antenna-strict THREADS=4``) then ran on its databases.

Commit fd15b64 holds the same RTL, bench, constraints and flow as the
bench check at 78bdfa3 (twelve of twelve runs passed there) and as run f14
(commit 9a9f966) apart from the bench fix of 848524e; the commits between
change only records and documents.

Verdicts
========

``make signoff`` (f15)::

   SIGNOFF PASS motion_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=11072 cell_area_um2=4.5596e+05 power_mw=10.737
     setup_slack_ns=1.5888 hold_slack_ns=0.05466 timed_endpoints=30411
   joplin_fsc: PASS lock, design, size, equiv, structure, crossings,
     antenna, placement, grid; then
   make[1]: *** [flow/signoff.mk:11: signoff-chip] Killed

The chip's sign-off started at 16:57, once the partition's had passed, and
was killed at about 18:36 by the kernel's out-of-memory killer (``dmesg``:
``Out of memory: Killed process 32444 (python3) ... anon-rss:15704812kB``).
The chip's release run had been started at 17:39 beside it, to save time,
and its own process held 14.4 GB; with the two bench compilations of the
partition's release run and the chip's sign-off (4 to 5.6 GB each) the
machine's 47 GB ran out. The chip's sign-off had then passed the nine
checks above and was in its DRC, LVS, timing and power checks. It wrote no
figures to ``runs/signoff.csv``, which therefore still holds release
1.0's chip figures (run f13) and f15's partition figures. The partition's
release run of 17:02 was not touched. Two sign-off runs of the chip must
not run side by side on this machine.

Release runs (``signoff run signoff/LEVEL.toml --release``, in the same
clone, each with its own ``--out``): the partition's (``-j 4``) started at
17:02, once the partition's sign-off had passed, and the chip's (``-j 6``)
at 17:39, beside the chip's sign-off. Both went far slower than the
sign-off runs before them (the partition's antenna check ended at 8,672 s
against 71 s in its sign-off run). By 19:35 the partition's had passed
lock, design, size, structure, equiv, placement, crossings, routing, LVS,
antenna and DRC, and the chip's lock, design, size, equiv, structure and
crossings, with no check failed. The chip's release run could not end
before the work was landed, and was stopped at 19:36 to leave the
machine to the partition's; it counts for nothing. By 20:16 the partition's release run had also passed grid, parasitics, electrical, corners and slack (16 checks, none failed), with its function, power and project checks still running; it stops with the session and counts for nothing either. The chip's
would in any case have failed its record check, since ``runs/signoff.csv``
holds release 1.0's chip figures (power 55.49 mW against the 58.95 mW
that f15's chip gave later).

The chip's sign-off, run again
------------------------------

From 21:37 the same day, on the same machine and on f15's unchanged databases, the
chip's sign-off ran again with ``--record`` and nothing else on the machine
but the partition's release run (``make signoff-chip SIGNOFF_ARGS="-j 6
--record"`` in f15's clone, which found every stage up to date and rebuilt
nothing; 21:37 to 00:05, 8,852 s)::

   SIGNOFF PASS joplin_fsc: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: bench_plane_load_cycles=1438 bench_row_latency_cycles=0
     synth_cells=16549 die_area_um2=1.7539e+07 core_area_um2=1.2094e+07
     cell_area_um2=7.7719e+05 wire_length_um=2.9772e+06 power_mw=58.949
     period_ns=11.428 setup_slack_ns=0.18955 hold_slack_ns=0.07697
     timed_endpoints=47679 exceptions=20 excepted_endpoints=1304
     max_delays_ns=62.856
   record: 15 figures were written to runs/signoff.csv, not compared

Items of note from its report:

- slack, 57 of 57: setup +0.190 ns at slow (``pnl_data[22]``, the panel
  output), +0.203 ns typical and +0.236 ns fast (``pnl_data[24]``); the
  worst register-to-register setup at slow +0.598 ns
  (``u_video_in.frame_abort`` to ``u_corner_turn.drain_plane[3]``); hold
  +0.077 ns at fast (``u_corner_turn.drain_bits[148]`` to
  ``drain_bits[144]``); func and bist the same; shift hold +0.077 ns.
- bench, 17 of 17 items: the twelve runs (``workload``, ``spi``, ``r1``,
  ``r3``, ``bist``, ``r8``, ``resets``, ``random``, ``vectors``,
  ``drops``, ``shadow``, ``handoff``) pass.
- coverage: lines 99.7% (1,353 of 1,357), branches 98.9% (470 of 475).
- mutants: 27 of 30 (90%, bar 85%) and 17 of 20 in control (85%, bar
  70%); survivors 16, 20 and 29, and 90, 94 and 111 in control, all six
  among the seven known survivors of record m2, 111 among them
  (``u_median.middle_valid`` stuck at 1); one mutant of each draw was
  proved equivalent.
- gatesim, 24 of 24 items: the twelve runs on the synthesised and on the
  final netlist, each from four initial states.
- drc (591 rules and density), lvs (26 of 26), antenna, grid, routing,
  macros: pass; the partition is a black box, judged by its own passed
  run.
- power: 58.95 mW on the workload at the typical corner, of which clock
  15.65 mW, pads 24.38 mW, macros 11.12 mW, the partition counted with the
  10.74 mW of its own run. Release 1.0 (f13) gave 55.49 mW, of which clock
  12.18 mW: the rise of 3.46 mW is all in the clock power (internal 17.55
  to 20.34 mW). What the final DEFs and the ECO logs show: the ECO step's
  clock trims, which delay early branches of ``clk`` to within 0.7 ns of
  the latest register, grew from 456 to 901 buffers (``sg13g2_buf_8``),
  because the latest register on ``clk`` outside the panel branch arrives
  later, 3.700 ns at ``u_gather.out_data[2]`` against 3.503 ns at
  ``u_gather.align_word[3]`` in f13, and the floor the branches are aimed
  at rose with it (3.000 against 2.803 ns); the tree's own
  ``sg13g2_buf_16`` grew from 1,242 to 1,329. The power of these buffers
  was not measured apart, and why that register arrives later was not
  traced.
- ir: 0.425% on VDD (5.10 mV), 0.352% on VSS.

After the kill, sign-off's timing group alone on f15's chip
(``signoff run signoff/joplin_fsc.toml --only timing -j 4``, 19:35 to
19:42, own ``--out``)::

   PASS parasitics, electrical, slack (57 of 57), corners, constrained,
   exceptions, clocks (27 of 27), sdc (31 of 31)
   figures: setup_slack_ns=0.18955 hold_slack_ns=0.07697 timed_endpoints=47679
   setup +0.190 ns slow, +0.203 typical, +0.236 fast (func; bist the same)
   SIGNOFF PARTIAL joplin_fsc (not signed off): 8 passed

Run f15b, ``signoff run --only timing,layout -j 3``::

   SIGNOFF PARTIAL joplin_fsc (not signed off): 15 passed; not run: lock, design,
   bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
   frozen, drc, lvs, rebuilt, levels, goals, faults, record
   PASS placement, antenna, grid, parasitics, electrical, slack, corners,
   routing, macros, power, clocks, constrained, exceptions, sdc, ir
   figures: cell_area_um2=7.7703e+05 power_mw=48.102 setup_slack_ns=0.18955
   hold_slack_ns=0.071909 ir_drop_pct=0.325 clock_power_mw=15.54

With ``--only``, no passed partition run stood in f15b's build folder, so
its power check counted the partition only with what its Liberty states
(its note: "the power of motion_est is only what Liberty and power.macro_mw
state, if anything, so power and IR drop are estimates"). Its 48.10 mW and
0.325% leave out the partition's 10.74 mW and are not comparable with
f15's 58.95 mW and 0.425%.

Release runs
============

After the first attempts above counted for nothing, the release runs ran
again in f15's clone on its unchanged databases, each with its own
``--out``, and with ``runs/signoff.csv`` holding f15's figures of both
levels. The partition's (``signoff run signoff/motion_est.toml --release
-j 4``) ran from 21:38 beside the chip's sign-off, and ended at 01:10
(12,683 s)::

   SIGNOFF PASS motion_est: 30 passed; not applicable: frozen, rebuilt, levels, faults
   record: 16 of 16 items passed (every figure within 2% of runs/signoff.csv)
   mutants: 26 of 30 (86.7%) and 14 of 20 in control (70%)
   coverage: lines 98.9%, branches 99.2%; bench 13 of 13; gatesim 20 of 20

The chip's (``signoff run signoff/joplin_fsc.toml --release -j 6``) ran
from 00:06, once the chip's sign-off had written its figures, with the
partition's release run beside it until 01:10, and ended at 02:43
(9,086 s)::

   SIGNOFF PASS joplin_fsc: 31 passed; not applicable: frozen, rebuilt, faults
   record: 17 of 17 items passed (every figure within 2% of runs/signoff.csv)
   levels: the partition's run passed
   slack 57 of 57 (setup +0.190 ns, hold +0.077 ns); drc, lvs, antenna pass
   mutants: 27 of 30 (90%) and 17 of 20 in control (85%)
   coverage: lines 99.7%, branches 98.9%; bench 17 of 17; gatesim 24 of 24

Hand-off
========

In f15's clone, moved to commit 01067af (which changes only documents,
records, the CI script and the hand-off manifest since fd15b64; the
working tree clean), ``make handoff RUN=f15 RUN_COMMIT=fd15b64
HANDOFF_SIGNOFF=build/signoff_release`` built the chip's Liberty views and
both levels' mode SDC files from the final databases, copied the views,
passed the keep-out checks and wrote the manifest. It rebuilt no flow
stage. The manifest and the checksum list are committed as
``runs/f15_handoff_manifest.txt`` and ``runs/f15_handoff_sha256.txt``
(written by ``scripts/handoff_manifest.py`` and ``sha256sum`` in ``make
handoff``)::

   run: f15
   commit: 01067af4511ec97b94668f6154433d275a77c6cd (working tree clean)
   built by run f15 at commit fd15b641d54c5e97485c973089a7df5ca80a34a5; ...
   motion_est: SIGNOFF PASS in the release run of signoff 1.6d
   motion_est: GDS sha256 fe3b7f3b4e3f..., the GDS that this sign-off run read
   joplin_fsc: SIGNOFF PASS in the release run of signoff 1.6d
   joplin_fsc: GDS sha256 b28c62637922..., the GDS that this sign-off run read


The project's own checks
========================

f15 (``make -k checks SCAN_STAGE=final``, inside ``make signoff``), all
passed::

   PANEL PASS at slow and at fast
   CLOCK PASS, both levels, slow and fast
   FLAT PASS (func, bist, shift at slow and fast)
   UTIL PASS: joplin_fsc 52.1%, motion_est 51.1%
   FOUR-STATE PASS: no control output unknown in 3000 cycles after reset
   SCAN-SHIFT PASS: shift lengths 2887 2964 2814 2881
   ANTENNA PASS: no marker in 31 rules (both levels)
   BONDING PASS: 95 wires, longest 2.692 mm, widest 41.7 deg, 0 crossings
   keepout_check and keepout_clip_check: all passed
   CLOCK_GATING PASS: joplin_fsc 75.1%, motion_est 81.2%

f15b, all passed::

   PANEL PASS at slow and at fast
   CLOCK PASS, both levels, slow and fast
   FLAT PASS (func, bist, shift at slow and fast)
   ANTENNA PASS: no marker in 31 rules (both levels; chip deck 2,671 s)

Before and after
================

x1 is release 1.0 (commit 64d0614) rebuilt clean on another machine, f13
release 1.0 on the machine that built it. Panel figures are the project's
panel skew check on the final database with extracted wires; slack and
power are sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - x1 (release 1.0, rebuild)
     - f13 (release 1.0)
     - f15 (``THREADS=8``)
     - f15b (``THREADS=4``)
   * - Chip sign-off
     - FAIL (slack: panel output setup)
     - PASS
     - PASS (30 passed; run again after the first run was killed)
     - timing and layout: 15 passed, none failed
   * - Panel registers' clock spread, slow / fast
     - 0.549 ns / --
     - 0.288 / 0.126 ns
     - 0.036 / 0.012 ns
     - 0.036 / 0.012 ns
   * - Panel skew at slow, latest / earliest / spread (targets 0.00, --, 0.54)
     - +0.325 / -0.674 / 0.999 ns
     - +0.119 / -0.697 / 0.816 ns
     - -0.108 / -0.629 / 0.520 ns
     - -0.108 / -0.629 / 0.520 ns
   * - Panel skew at fast, latest / earliest / spread (targets +0.35, --, 0.78)
     - --
     - +0.401 / -0.441 / 0.842 ns
     - +0.192 / -0.524 / 0.715 ns
     - +0.192 / -0.524 / 0.715 ns
   * - Panel output setup at slow / fast
     - -0.142 ns (old constraints)
     - +0.061 ns (old constraints)
     - +0.170 / +0.223 ns (flex and duty error in)
     - +0.170 / +0.223 ns
   * - ECO step, panel section
     - six clock buffers ahead of ``pnl_clk``
     - three clock buffers ahead of ``pnl_clk``
     - nothing to do
     - nothing to do
   * - ECO step, hold delay cells in shift mode
     - 85
     - 39
     - 27
     - 28
   * - Register spread on ``clk``, chip, slow / fast
     - --
     - 0.722 / 0.314 ns
     - 0.723 / 0.338 ns
     - 0.740 / 0.372 ns
   * - Chip setup and hold, sign-off
     - -0.142 / +0.082 ns
     - +0.061 / +0.083 ns
     - +0.190 / +0.077 ns
     - +0.190 / +0.072 ns
   * - Flat timing, six sessions
     - fails func and bist at slow (-0.179 ns)
     - passes
     - passes
     - passes
   * - Process-order antennas, chip
     - 10 markers, ratio up to 201.2
     - no marker
     - no marker
     - no marker
   * - Chip power (workload), of it clock
     - 57.92 mW
     - 55.49 / 12.18 mW
     - 58.95 / 15.65 mW
     - 48.10 / 15.54 mW, without the partition (``--only``)
   * - Chip cell area
     - 772,896 um2
     - 760,776 um2
     - 777,191 um2
     - 777,031 um2

The rederived panel design targets are met at both corners in both builds,
and the panel registers' spread is within the 0.10 ns that the
specification allows between ports. The register spread on ``clk`` stays
under the clock report's 0.8 ns; it is the chip's clock tree, not the panel
branch, and it is not a design target of this release.

How far the two builds differ
=============================

The partition's final database came out byte for byte the same in f14,
f14b, f15 and f15b. The chips of f15 and f15b differ from placement on:
their placed DEFs differ in the orientation of one cell (``_13443_``,
``sg13g2_mux2_1``, FN in f15 and N in f15b), and from the clock stage on
the databases diverge (``cmp``); 1,188 placed-component lines of the final
DEFs differ, most of them filler cells and ECO cells. The worst ``clk``
setup endpoint in the flow's final summary is
``u_core.u_corner_turn.drain_plane[3]`` at +0.460 ns in f15 and
``u_core.u_sequencer.residue[21]`` at +0.447 ns in f15b; the worst hold
endpoint is a frame macro's data register in f15 and a frame macro's
``A_DIN[36]`` pin in f15b; the ECO step's hold repair in shift mode put 27
and 28 delay cells. The panel branch and every panel figure came out the
same to the picosecond in all four builds, because the clock stage places
and wires that branch by rule rather than leaving it to the tree builder.

Two things should be read with these results:

- f15b's chip databases from the clock stage on (``6_cts.odb``,
  ``8_route.odb``, ``final.odb``) are byte for byte those of f14, made at
  eight threads, while its placement equals f14b's, made at four; f15's
  placement differs from f14's in the orientation of two cells
  (``_13443_`` and ``_13870_``). The thread count alone
  does not fix the result, and the builds at hand fall into two chip
  results after routing, not four. The two differ only slightly (one cell
  at placement), so f15b is a weak stand-in for another machine, whose
  placement may differ more.
- The panel figures do not move between these builds, so they say nothing
  yet about how far the panel margin (+0.170 ns at slow) stands from a
  placement that differs more. The margin is larger than release 1.0's
  difference between two builds (0.20 ns at the panel outputs between f13
  and x1) only by the design of the branch, not by measurement on a
  truly different placement.

Stage times
===========

Flow stage times of f15 at eight threads (s), on a machine shared with
f15b::

   motion_est: to GDS and views, 25 min in all
   joplin_fsc: synth 27, floorplan 3, scan 1, pdn 20, place 180, cts 159,
   hold 72, grt 197, route 1,326, eco 573 + 319 + 346, final 50, gds 95

f15b at four threads: place 127, cts 152, grt 236, route 1,943, eco
1,001 + 515 + 565, gds 145.

Sign-off times of f15: the partition's run 7,517 s (16:57, mutants last);
the chip's first run, until it was killed, antenna 2,009 s, placement
2,127 s, grid 4,285 s; the chip's second run 8,852 s (mutants last), beside
the partition's release run (12,683 s).

Not run or left open
====================

- f15b is a weak stand-in for another machine: its chip is byte for byte
  f14's from the clock stage on, and its placement differs from f15's in
  one cell's orientation (above). The panel margin (+0.170 ns at slow by
  the project's check, +0.190 ns by sign-off) has not been tried against a
  truly different placement.
- f15b's sign-off ran only the timing and layout groups; its function
  checks, DRC and LVS were not run, and its power and IR figures leave out
  the partition.
- Six mutants survive the chip's mutation check (all among the known
  survivors of record m2); the partition's met their bars at 26 of 30
  and 14 of 20 in its release run, with the least margin of any check
  (the control draw at its bar of 70%).
- The cause of the later latest register on ``clk``, which doubled the
  ECO step's clock trims and raised the clock power by 3.46 mW against
  release 1.0, was not traced.
- Scan capture with ``test_mode`` high is not constrained; only the shift
  is signed off.
