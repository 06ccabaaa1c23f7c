=====================================================================
f10 and f11: panel port ECO, SIGNOFF PASS at both levels
=====================================================================

Both runs are one ``make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --record"``
in a fresh clone with an empty build folder, on the same machine. Run f9
(commit 75466a8) was lost with its machine before it ended; f10 repeated it.

Run f10, commit 75466a8, 09:10 to about 10:50::

   SIGNOFF PASS motion_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL joplin_fsc (not signed off): 29 passed; failed: mutants
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   slow: PANEL FAIL: -0.837 ns exceeds 0.8 ns

The electrical failure of f8 did not come back. The own checks passed
except the panel skew at the slow corner and the process-order antenna
check (12 markers in 6 rules). Flat timing and the register spread passed
on this layout.

The new mutation survivor is ``u_search.line`` not cleared when a search
starts (``rtl/motion_est_search.sv``, line 143). Repeated by hand on f10's
mutated bench, it passes every bench run, so no run restarts a search
after a flush in its row phase. In f7 and f8 the same RTL and bench passed
the mutation check at 26 of 30; f10's mutation check ran on a machine
loaded with two trials beside the run, and its proofs are limited in CPU
time. Reading the RTL shows that it changes no output for any input:
``line`` is left non-zero only by a flush in the row phase, every flush
clears ``prev_valid``, and the only search that can then start at the
wrong line is row 0 of the next frame, whose vectors are forced to zero.
The early end of that search falls thousands of cycles before the next
job. The interface section of the specification defines those zero
vectors, and the bench already checks them. No bench case can catch this
mutant. The sign-off proof starts from zeros and has about a minute, which
is too short for a proof that needs several frames of control history.
Which of the other four survivors (``drop_count`` saturation, ``bist_en``
in ``wr_ready``, ``load_abort`` in the span scheduler, ``est_bist_running``)
a new case could catch has not been checked.

ECO change (commit 51162ab). Panel data ports that lead ``pnl_clk`` by more
than 0.74 ns at the slow corner get a weaker pad driver or clock buffers
ahead of their register, never later than the latest port, so the panel's
setup slack stays as it was. Clock leaves whose registers all sit ahead of
the spread floor are delayed like the gated branches (none needed in f10
or f11). Trial t7, the new ECO on a copy of f10's routed chip at eight
threads, changed 12 ports in the first round and one in the second.

Run f11, commit 51162ab, started 10:53; up to the routed database it
repeats f10::

   SIGNOFF PASS motion_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS joplin_fsc: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - f10
     - f11
   * - Panel skew slow, earliest and latest (ns, limit 0.8)
     - -0.837, +0.024
     - -0.731, +0.010
   * - Panel skew fast, earliest and latest (ns)
     - -0.598, +0.256
     - -0.571, +0.251
   * - Spread slow and fast (design targets 0.54, 0.78)
     - 0.861, 0.854
     - 0.741, 0.823
   * - Chip setup and hold slack, sign-off (ns)
     - +0.158, +0.072
     - +0.172, +0.072
   * - Chip workload power (mW)
     - 53.67
     - 53.75
   * - Chip cell area (um2)
     - 765,920
     - 766,220

Own checks on f11: panel skew, clock report, flat timing in all six
sessions, utilization (52.1% and 51.1%), four-state, scan shift (2887 2996
2833 2831), bonding, keep-out and clock gating (75.1% and 81.2%) pass. The
process-order antenna check fails at the chip with 12 markers in 6 rules,
the item in ``signoff/pending``.

Release runs on f11
===================

In f11's clone, on its databases, ``signoff run signoff/motion_est.toml
--release -j 6`` and ``signoff run signoff/joplin_fsc.toml --release -j 6``
ran side by side from 15:31, with bench simulations of new test cases and,
from 16:29, the flow of run f12 on the same machine::

   SIGNOFF PASS motion_est: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL joplin_fsc (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Every other check of the chip passed at the release bars, the record check
among them (17 of 17 figures against ``signoff.csv``). The five survivors
of the draw over all modules are f11's four and mutant 10 (``bist_en`` in
``wr_ready``), which f11's own sign-off run had proved equivalent. Its proof
did not finish on the loaded machine, as in run f10, so the check passes
only when that proof does. The chip is not released from f11.

The cure is a better bench, not a quieter machine. Survivor 9, the
saturation of the 16-bit ``DROP_COUNT``, is reachable: a new bench run
(``drops``) sends 65,539 one-pixel frames, each ended early by the next
``vid_vs`` edge, and reads the register at 0xFFFE, 0xFFFF, 0xFFFF, 0 after a
clear and 1. On a copy of the RTL with the mutation it fails::

   BENCH FAIL DROP_COUNT held at saturation: register 0x03 read 0x0002, expected 0xffff

The other three (16, 20, 29) appear, by reading the RTL only (no proof or
simulation), to change no output that a bench can reach: mutant 16 lets one scheduler slot through on the
first cycle of a BIST run, whose reads the memory test owns and whose words
the cleared later stages drop; mutant 20 ends the estimator's BIST tracking
early, which the top memory test (20,480 cycles against the estimator's
5,120) always covers; mutant 29 is traced above.

Writing the ``drops`` run found an RTL fault. A pixel that came on the same
``vid_pclk`` edge as a ``vid_vs`` edge was lost whenever the framing was not
armed (after reset, after a complete frame, after a line-sync early end or
a timeout); the interface specification makes it pixel 0 of the new frame.
Commit 0c624b0 keeps such a pixel for the next cycle, and the bench now
sends pixel 0 on the ``vid_vs`` edge after reset, after a complete frame and
after a line sync in mid-line (run ``vectors``) and after a timeout (run
``r3``). With the old ``video_in`` the new checks fail::

   vectors: BENCH FAIL panel word matches no allowed frame: [frame 0: plane 15 ... row 0 word 0: got 83f793ed, expected 3f7bb64a]
   r3:      BENCH FAIL STATUS while a frame arrives: register 0x02 read 0x0000, expected 0x0001
   drops:   BENCH FAIL DROP_COUNT one short of saturation: register 0x03 read 0xfffd, expected 0xfffe

Only the first failure of each run was seen, so the cases after a complete
frame and after a line sync were not shown failing on their own, and why
``r3`` fails at STATUS rather than at its frame count was not traced.

``make handoff`` was not run on f11, since the chip is not released from
it; the layout pictures in ``runs/`` are f11's final DEF.

Trial t8 put a setup margin of 0.3 ns into global-route repair (for f8's
flat-timing miss). At global route it raised the chip's internal setup
slack from -0.014 to +0.328 ns for 35 resized cells and 48 buffers; it was
stopped before routing and is not in the flow, since f10 and f11 pass flat
timing without it.
