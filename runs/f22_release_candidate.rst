==========================================================================
f21 and f22: release 1.2 candidates, and antenna repair near the limit
==========================================================================

Both runs are one ``make signoff THREADS=8 SIGNOFF_ARGS="-j N --release"``
in a fresh clone with an empty build folder, so that each level's sign-off
is its release run (every check, the release bars, the record compared
with ``runs/signoff.csv``), followed by the project's own checks.

f21: commit faddf27
===================

Started at 07:21 with ``-j 6``. The partition gave SIGNOFF PASS in its
release run (30 passed; not applicable: frozen, rebuilt, levels, faults;
record 16 of 16; 4,100 s), with setup +1.469 ns and hold +0.051 ns, within
3 ps of f19. The chip was built to GDS and its release run was started at
08:43.

The own antenna check in process order (``make antenna-strict``) failed at
both levels on one net inside the partition::

   motion_est: Ant.b_Metal2: 2 markers, largest ratio 200.3
   ...
   motion_est: ANTENNA FAIL: 12 markers in 6 rules
   joplin_fsc: ANTENNA FAIL: 12 markers in 6 rules

The markers are the two gate regions of ``fanout7356`` (``sg13g2_buf_1``)
on ``net7384``, a net of the placer's fanout buffers with no diode. The
deck counts 0.72 of Metal1 and 199.61 of Metal2, 200.33 in all, against the
limit of 200. The router's own check (``check_antennas -net net7384
-verbose``) gives the same Metal2 ratio, 199.61, as the cumulative ratio,
so it leaves out the Metal1 of the pin, and passes the net. Sign-off's
antenna check reads the router's view and passed. The route stage repaired
only nets over the limit in the router's view, with a 10% margin on those
it repaired; ``check_antennas -verbose`` on f21's final databases lists 11
nets of the partition and 19 of the chip at 90% of a limit or more.

Every other own check passed on f21: panel skew, clock report, flat timing
in four modes at slow and fast, view modes, utilization, four-state, scan
shift, bonding, keep-out and clock-gating share. The chip's release run
was stopped at 09:10, 27 minutes in, to leave the machine to f22; it
counts for nothing.

Fix
===

Commit e09d9ec: after detailed routing, and after each ECO route, every net
within 10% of an antenna limit in the router's view gets a diode
(``repair_antennas -ratio_margin 10``), and the nets that the diodes touch
are routed again, for at most three rounds, while a round adds any.

f21's partition differs from f19's
==================================

f19 and f21 built the same partition inputs at ``THREADS=8``. Synthesis,
floorplan, scan and grid databases were identical, and so was the
placement DEF, but the databases were not: the hop buffers
``scan_chain0_buffer0`` and ``scan_chain0_buffer1`` had their object ids
swapped (6240 and 15657). From detailed routing on, whose order follows
the ids, the two routes differ (track assignment: 9,542 and 9,469 vertical
wires), and f21's has the net above. The stitcher deleted its unused tie
cells in the order of the objects' addresses (``lsort`` of odb handles),
and id 6240 was the slot of one such tie cell, ``_12302_``. Commit 7d021bd
deletes them in net-name order. Two runs of the partition's placement
stage at ``THREADS=2`` (from f22's grid database) gave different databases
with the old stitcher and identical ones with the new. 7d021bd is not part
of release 1.2; builds of e09d9ec can still route differently from run to
run.

f22: commit e09d9ec
===================

Started at 09:07 with ``-j 7`` in a fresh clone with an empty build
folder, and ended at 11:46 (9,583 s).

.. list-table::
   :header-rows: 1

   * - Item
     - f20 (release 1.2 before, chip ECO on f19's build)
     - f22
   * - Partition verdict
     - SIGNOFF PASS, 29 passed (f19, plain run)
     - SIGNOFF PASS in the release run, 30 passed, record 16 of 16
   * - Chip verdict
     - SIGNOFF PASS, 30 passed (plain run)
     - SIGNOFF FAIL in the release run: 30 passed, failed record
   * - Chip setup, func, slow / typical / fast
     - +0.169 / +0.193 / +0.233 ns
     - +0.178 / +0.192 / +0.230 ns
   * - Chip hold (fast)
     - +0.080 ns
     - +0.071 ns
   * - Chip capture setup, slow / typical / fast
     - +1.620 / +2.834 / +3.195 ns
     - +1.512 / +2.991 / +3.275 ns
   * - Partition setup / hold
     - +1.466 / +0.049 ns (f19)
     - +1.458 / +0.050 ns
   * - Chip power (clock, pads, macros)
     - 53.92 mW (10.60, 24.38, 11.13)
     - 53.89 mW (10.54, 24.38, 11.13)
   * - IR drop, chip
     - 0.35%
     - 0.365%
   * - Chip coverage, mutants
     - lines 99.7%, branches 98.9%; 27 of 30, 17 of 20
     - the same
   * - Partition coverage, mutants
     - lines 98.9%, branches 99.2%; 26 of 30, 14 of 20 (f19)
     - the same
   * - Cell area, chip
     - 761,025 um2
     - 763,340 um2
   * - Antennas in process order
     - no marker (f19, f20)
     - no marker at either level
   * - Scan shift lengths
     - 2,887, 2,887, 2,887, 2,885
     - 2,887, 2,932, 2,836, 2,891
   * - ``scan_en`` in capture, chip
     - setup +1.619 ns slow, hold +0.844 ns slow
     - setup +1.510 ns slow, +3.248 fast; hold +1.218 ns slow, +1.556 fast
   * - Test branches against their partners in capture, slow
     - pixel +0.309 ns, SPI +0.082 ns
     - pixel +0.176 ns, SPI +0.129 ns

The chip's release run failed only its record check::

   SIGNOFF FAIL joplin_fsc (not signed off): 30 passed; failed: record;
     not applicable: frozen, rebuilt, faults
   excepted_endpoints: 1328, recorded as 1296 (within 0.02)

``runs/signoff.csv`` held f20's chip figures. The count of endpoints that
the exceptions cover follows the netlist, and f22's chip netlist differs
from f20's: its placement read the partition's new views (23 more
diodes), and the scan chains were stitched again (lengths above, 309
lockup latches against 295). Every other figure lay within its 2%. The
release run was started without a sign-off run with ``--record`` before
it, as release 1.1 had had, to save its 80 to 100 minutes; that was the
mistake. After the run, ``signoff run signoff/joplin_fsc.toml --only timing
--record -j 10`` on f22's unchanged databases (11:48 to 11:53, 8 passed)
wrote the seven timing figures of f22 to ``runs/signoff.csv``, which now
holds f22's timing figures of the chip, f20's other chip figures, and
f19's partition figures, all within 2% of f22's. The chip's release run
was not run again: it takes longer than was left.

Own checks on f22 (``make -k checks SCAN_STAGE=final`` inside ``make
signoff``), all passed::

   PANEL PASS at slow: latest -0.099 ns, spread 0.538 ns (targets 0.00, 0.54)
   PANEL PASS at fast: latest +0.198 ns, spread 0.723 ns (targets +0.35, 0.78)
   CLOCK PASS, both levels, func at slow and fast, chip capture at slow and fast
     (chip register spread 0.721 ns slow, 0.342 ns fast; partition 0.322, 0.160)
   FLAT PASS (eight sessions), VIEW-MODES PASS at three corners
   UTIL PASS: 51.1% partition, 52.0% chip
   FOUR-STATE PASS, SCAN-SHIFT PASS (3032 bits through each chain)
   ANTENNA PASS at both levels (no marker in 31 rules)
   BONDING PASS, keep-out checks pass, CLOCK_GATING PASS (81.2%, 75.1%)

The scan capture simulation (commit c021413, after e09d9ec) ran on f22's
final netlists outside ``make signoff``, since f22's commit does not have
it::

   SCAN-CAPTURE PASS: 3 patterns, 32718 positions compared, 1920 masked
     (5.5%, bound 6%), 0 mismatched

It passed on f21's final netlists too, with the same counts.
``make handoff RUN=f22`` built every view of both levels into
``build/handoff`` and then stopped at the manifest, which refuses the
chip's failed report; no manifest was written.

Not run: the chip's release run with the renewed record, a plain sign-off
run of either level with ``--record``, and the manifest. f22's databases
are unchanged in its build folder.
