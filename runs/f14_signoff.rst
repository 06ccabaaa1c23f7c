==================================================================
f14 and f14b: release 1.1 candidate, built at two thread counts
==================================================================

Run f14 was a clean ``make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --record"``
in a fresh clone of commit 9a9f966 with an empty build folder, started at
09:44. Run f14b built the same commit in another fresh clone at
``THREADS=4`` through the chip's GDS (``make THREADS=4 joplin_fsc.gds``),
beside f14, as a stand-in for a build on another machine. Commit 9a9f966
holds the designed panel branch, the new panel constraints, the router's
count of the SRAMs' own antenna wire, and the sequencer's new acceptance
rule.

What went wrong
===============

The bench at 9a9f966 was not yet matched to the new acceptance rule: its
runs ``r1`` and ``vectors`` left less than the minimum gap between frames
and expected frames that the rule now drops. The partition's sign-off,
which runs the chip bench with the partition a level below, failed them::

   FAIL  bench        11 of 13 items passed
   fail run/test=r1: BENCH FAIL frame 1 (waiting while frame 2 arrived) never shown
   fail run/test=vectors: BENCH FAIL FRAME_COUNT after three full frames: register 0x0e read 0x0002, expected 0x0003

The bench was fixed in commit 848524e, after f14 had started (runs
``r1`` and ``vectors`` keep 1,200 pixel clocks between frames), so f14
cannot give SIGNOFF PASS. With that known, the ``make signoff`` was
stopped at 11:39, once both levels' GDS were built and the partition's
sign-off had passed lock, design, size, structure, equivalence, antenna,
crossings, placement, LVS, DRC, grid and routing. The rest was run by hand
on f14's databases, without the function checks (bench, coverage, mutants,
gate-level simulation):

- the chip: ``signoff run signoff/joplin_fsc.toml --only
  logic,layout,decks,timing -j 5``;
- the partition: ``signoff run signoff/motion_est.toml --only timing -j 2``;
- the own checks: ``make -k checks SCAN_STAGE=final THREADS=4``.

The bench at commit 78bdfa3 (``signoff run signoff/joplin_fsc.toml --only
bench``, on the RTL) passed all twelve runs, ``shadow`` and ``handoff``
among them. Run f14 is therefore a full layout and timing result for
release 1.1 but not its sign-off; the clean ``make signoff`` of the final
commit is still to be made.

For run f14b, ``signoff run signoff/joplin_fsc.toml --only timing,layout
-j 3`` and the panel skew, clock report, flat timing and process-order
antenna checks (``make -k panel-skew-final clock-report-final flat-timing
antenna-strict``) ran on its databases.

Results
=======

Sign-off checks on f14's databases (chip: logic, layout, decks, timing;
partition: the checks that its ``make signoff`` passed before it was
stopped, then timing)::

   chip (--only logic,layout,decks,timing, -j 5), as far as it had run:
   PASS size, equiv, structure, crossings, placement, antenna, grid,
   parasitics, electrical, slack (57 of 57), corners, routing, constrained,
   exceptions, clocks, sdc, macros, power, ir, rtl
   ERROR lvs 26 of 27 items passed:
     error inside/motion_est: nothing shows that this macro is clean: give
     its SPICE as netlist, or give its gds and sign that off first
   FAIL drc 3 of 4 items passed:
     fail rule/metal1_pin_Offgrid: 2048 of '3.1 metal1_pin_Offgrid: metal1_pin
     layer is Offgrid (All features are on a drawing grid of 5 nm)' at
     (3406.68, 1694.46) in joplin_fsc ... and 2045 more
   figures: synth_cells=16549 cell_area_um2=7.7703e+05 power_mw=48.102
     setup_slack_ns=0.18955 hold_slack_ns=0.071909
   SIGNOFF FAIL joplin_fsc (not signed off): 20 passed; failed: drc, lvs

   partition: PASS lock, design, size, structure, equiv, antenna, crossings,
   placement, lvs, drc, grid, routing; FAIL bench (r1, vectors), ERROR
   coverage (r1); then --only timing: 8 passed, setup +1.589 ns, hold +0.055 ns

The project's own checks on f14 (``make -k checks SCAN_STAGE=final``), all
passed::

   PANEL PASS at slow and at fast
   CLOCK PASS, both levels, slow and fast
   FLAT PASS (func, bist, shift at slow and fast)
   UTIL PASS: joplin_fsc 52.1%, motion_est 51.1%
   FOUR-STATE PASS
   SCAN-SHIFT PASS: shift lengths 2887 2964 2814 2881
   ANTENNA PASS: no marker in 31 rules (both levels)
   BONDING PASS: 95 wires, longest 2.692 mm, widest 41.7 deg, 0 crossings
   keepout_check and keepout_clip_check: all passed
   CLOCK_GATING PASS: joplin_fsc 75.1%, motion_est 81.2%

Run f14b (``THREADS=4``)::

   signoff run --only timing,layout -j 3: SIGNOFF PARTIAL, 15 passed, none failed
   figures: setup_slack_ns=0.18955 hold_slack_ns=0.077222 power_mw=48.171
   setup +0.190 ns slow, +0.203 typical, +0.236 fast (func, bist)
   hold +0.077 ns; clock power 15.61 mW; IR drop 0.33%
   PANEL PASS at slow and fast; CLOCK PASS both levels; FLAT PASS;
   ANTENNA PASS: no marker in 31 rules at both levels (chip deck 2,839 s)

Panel and clock figures
=======================

.. list-table::
   :header-rows: 1

   * - Figure
     - x1 (release 1.0, other machine)
     - f13 (release 1.0)
     - f14
     - f14b
   * - Panel registers' clock spread, slow / fast
     - 0.549 ns / --
     - 0.288 / 0.126 ns
     - 0.036 / 0.012 ns
     - 0.036 / 0.012 ns
   * - Panel skew at slow, latest / earliest / spread
     - +0.325 / -0.674 / 0.999 ns
     - +0.119 / -0.697 / 0.816 ns
     - -0.108 / -0.629 / 0.520 ns
     - -0.108 / -0.629 / 0.520 ns
   * - Panel skew at fast, latest / earliest / spread
     - --
     - +0.401 / -0.441 / 0.842 ns
     - +0.192 / -0.524 / 0.715 ns
     - +0.192 / -0.524 / 0.715 ns
   * - Panel output setup at slow / fast
     - -0.142 ns (old constraints)
     - +0.061 ns (old constraints)
     - +0.170 / +0.223 ns (with flex and duty error)
     - +0.170 / +0.223 ns
   * - ECO step, panel section
     - six clock buffers ahead of ``pnl_clk``
     - three clock buffers ahead of ``pnl_clk``
     - nothing to do
     - nothing to do
   * - Register spread on ``clk``, slow / fast
     - --
     - 0.722 / 0.314 ns
     - 0.740 / 0.372 ns
     - 0.723 / 0.338 ns
   * - Setup on ``clk`` in the flow's final summary, slow
     - --
     - --
     - +0.447 ns
     - +0.479 ns
   * - Hold in the flow's final summary, slow
     - --
     - --
     - +0.165 ns
     - +0.159 ns
   * - Process-order antennas, chip
     - 10 markers, ratio up to 201.2
     - no marker
     - no marker
     - no marker
   * - Chip cell area (final)
     - 772,896 um2
     - 760,776 um2
     - 777,031 um2
     - --

The panel's design targets of the rederived budget (latest 0.00 ns and
+0.35 ns, spread 0.54 and 0.78 ns) are met at both corners. The two builds
differ in a few cells' orientation from placement on and in their routing
(the clock spread on ``clk`` and the flow's setup on ``clk`` differ), but
the panel branch and its figures came out the same; a build on another
machine may differ more than a build at another thread count does here.

The flow's stage times at eight threads on a machine shared with f14b and
other work: chip placement 313 s, clock 177 s, global route 214 s,
detailed route 2,136 s, the three ECO rounds 1,675 s; partition 1,251 s
in all. f14b's route took 2,716 s and its first ECO round 1,412 s.

Not run or not finished
=======================

- f14's function checks (bench, coverage, mutants, gate-level simulation)
  and the project group (levels, goals, faults, record): stopped, because
  the bench at 9a9f966 failed two runs.
- The chip's LVS on f14 stopped on the partition: sign-off asks for the
  partition's own passed run, and the partition's run was stopped with its
  bench failing. The partition's own LVS and DRC passed.
- The chip's DRC on f14 found 2,048 ``metal1_pin_Offgrid`` markers, all
  inside the partition's outline (the first at 3406.68, 1694.46 um, within
  ``u_core.u_motion_est`` at 2294.4, 506.52 um). In f13 the chip's DRC took
  the partition as a black box, because the partition had a passed run of
  its own; in f14 it had none, so the chip's deck read the partition's
  shapes flat. The partition's own DRC passed in f14 (3 of 3 items). The first
  marker lies inside the partition's SRAM ``u_projection_1.macro``
  (``RM_IHPSG13_1P_512x64_c2_bm_bist``, at 334.88, 1154.34 um in the
  partition), whose layout is the kit's and which the partition's own run
  takes as a black box; the other markers were not placed one by one. With
  a passed partition run the chip takes the partition as a black box, as
  in f13.

