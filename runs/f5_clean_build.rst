=========================================================
f5: both levels from a clean build folder, SIGNOFF PASS
=========================================================

Run f5 built both levels with one ``make signoff THREADS=6 SIGNOFF_ARGS="-j
6"`` from an empty build folder, at commit 698a73a (the f4 design with the
outline fixed at RTL freeze and the locked die-area goals). Nothing was
restarted. The partition took 20 minutes to GDS and 27 to sign off, the chip
30 minutes to GDS and 51 to sign off (DRC last, at 48 minutes), at six
threads. The run was made without ``--record``, so ``runs/signoff.csv`` still
holds the figures of run f3; the figures below are read from each level's
``report.json``.

Verdicts::

   SIGNOFF PASS motion_est: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS joplin_fsc: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - motion_est
     - joplin_fsc
   * - Setup slack, worst mode and corner (ns)
     - +0.860
     - +0.308 (func and bist, slow)
   * - Hold slack, worst mode and corner (ns)
     - +0.073
     - +0.067 (fast)
   * - Cells after synthesis, placed cells
     - 12,691, 19,920
     - 23,937, 38,029
   * - Cell area (um2), utilization
     - 459,450, 51.3%
     - 775,387, 52.1% (own report)
   * - Workload power (mW), of which clock
     - 17.35, 6.71
     - 83.04, 17.69
   * - Static IR drop
     - 0.039%
     - 0.79%
   * - Lines and branches covered
     - 98.9%, 99.2%
     - 99.7%, 98.7%
   * - Mutants caught, all and control
     - 90%, 75%
     - 86.7%, 80%
   * - DRC, LVS
     - pass, 10 of 10
     - pass with density, 26 of 26

Own checks on the f5 databases (``make checks``, run by the same target):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, six mode and corner sessions
     - pass
   * - Panel data-to-clock skew, limit 0.8 ns
     - fail at slow (-0.824 ns), pass at fast
   * - Clock report, register spread on ``clk``, own limit 0.8 ns
     - fail: 1.688 ns slow, 0.833 ns fast; partition passes
   * - Utilization
     - pass at both levels (51.3%, 52.1%)
   * - Four-state reset, scan shift
     - pass (2,887, 2,887, 2,887 and 2,886 bits)
   * - Antennas in process order
     - partition pass; chip: see below

The panel skew differs from f4 (-0.734 ns), whose chip was rebuilt from its
ECO on f3's routed database; f5 routed afresh, and its divider chain was
searched on the new placement. The f5 databases are the fallback for
hand-off until a later run signs off with the closure changes.
