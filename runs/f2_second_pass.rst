=====================================================================
f2: second full pass, partition signed off, chip down to six items
=====================================================================

Run f2 rebuilt both levels from synthesis with ``make motion_est.gds
motion_est.abstract`` and ``make joplin_fsc.gds`` at eight threads, and ran
``signoff run`` in full on each level (the chip with ``--record``) and ``make
checks SCAN_STAGE=final``. The partition was built at commit 852b11b. The
chip's first ECO round stopped there on ``DRT-0073`` (no access point for a
fanout buffer that the round had locked before legalizing it), and the fill
was changed after run f1's density result came in, so both levels' GDS and
the chip from its ECO on were rebuilt at commit 13d0ba3, and the partition's
sign-off was run again on its new GDS.

Changes since f1
================

- The stitcher puts the partition at the head of every chain, so its
  ``scan_in`` pins stay on the pads as in the RTL, and ends each chain in an
  AND with ``scan_en``, so ``scan_out`` is low outside shift.
- The bench drives ``rst_n`` low 1 ns after time zero, with ``test_mode``
  high until then. A simulation that starts registers at random values
  applies an asynchronous clear only on an edge, and the SPI clear, which
  otherwise follows ``spi_cs_n``, had none.
- The two band aligners' equal word-select registers, which synthesis
  merges, are listed as ``[[retimed]]``.
- The electrical repairs and clock-stage changes of run e1.
- The chip's ECO inserts one delay cell at each endpoint short of 0.06 ns of
  hold, listed before the first edit, after a ``repair_design`` on the
  routed parasitics, and moves only new and resized cells. On f1's routed
  chip one round took the flow's worst hold from -0.535 to -0.261 ns in
  7.4 minutes (129 cells, 219 nets rerouted, no router violations left).
- The route stage renames cells that share a net's name before it extracts,
  since the ECO's parasitics had missed those clock nets.
- The fill adds bars along each metal's routing direction and small squares
  on four offset grids. A ``--only drc`` run on f1's GDS had failed the
  density rules M2Fil.h and M3Fil.h in three 800 um windows over the
  partition's logic. On f1's layout with the new fill the lowest window rose
  from 21.4% to 26.8% on Metal2 and from 24.5% to 30.1% on Metal3 (an own
  window count, not the deck).

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - motion_est
     - joplin_fsc
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - FAIL, 22 checks pass
   * - Setup, worst mode and corner
     - +0.871 ns
     - +0.443 ns (typical), +0.456 ns slow
   * - Hold, worst mode and corner
     - +0.032 ns
     - -0.006 ns (one endpoint)
   * - Utilization
     - 51.3%
     - 51.6% (sign-off), 52.1% (plan's definition)
   * - Power, workload
     - 17.35 mW
     - 82.89 mW
   * - Static IR drop
     - 0.039%
     - 0.76%
   * - DRC (density included), LVS
     - clean
     - clean, 26 of 26 LVS items
   * - Router violations, overflow
     - 0, 0
     - 0, 0

The chip's failing checks:

- ``slack``: one frame-macro data input misses hold by 6 ps at slow and
  fast, 1 ps at typical, in every mode. The ECO's own timing read -0.005 ns
  there before its second round and left it.
- ``antenna``: three nets of the ECO's delay cells break the Metal2 and
  Metal3 ratio (up to 277.9 against 200). The ECO rerouted them with no
  antenna repair.
- ``constrained``: the first top flop after the partition in each chain has
  an unconstrained scan input. The partition's views were written with
  ``scan_en`` held at 0, which makes the new chain-end gate constant and
  drops the ``clk`` to ``scan_out`` arc.
- ``exceptions``: the false path to ``scan_out`` outside shift matches no
  path, since the gate makes ``scan_out`` constant there.
- ``gatesim``, ``rtl``, ``clocks``, ``electrical``: every item passes. These
  fail only on pending rows that f1 left and that had nothing left to fail.

::

   FAIL  antenna      0 of 1 items passed, 844 s
           fail nets: 3 nets break an antenna rule: net18429 on Metal3 at eco_hold_6821758/A (ratio 229.56, at most 200.00), ...
   FAIL  constrained  23 of 26 items passed, 1303 s
           fail endpoints/func: 4 endpoints are unconstrained: u_core.u_corner_turn.drain_bits[565]$_DFFE_PP_/SCD, ...
   FAIL  exceptions   2 of 3 items passed, 1304 s
           fail paths: 1 of 21 exceptions match no path in any mode: set_false_path at constraints/joplin_fsc.sdc:145

The project's own checks on the final databases:

.. list-table::
   :header-rows: 1

   * - Check
     - f1
     - f2
   * - Flat timing, every mode, slow and fast
     - hold -0.535 ns (fast), five endpoints
     - passes but for shift at slow: -0.887 ns at the partition's first scan flop
   * - Panel data-to-clock skew (limit 0.8 ns)
     - 0.762 ns slow, 0.543 ns fast
     - 0.863 ns slow (missed), 0.576 ns fast
   * - Clock skew on ``clk`` (own limit 0.8 ns)
     - 2.078 ns slow, 1.327 ns fast
     - 1.790 ns slow, 0.952 ns fast
   * - Utilization, four-state, scan shift
     - pass
     - pass (shift lengths 2,887, 2,887, 2,887 and 2,886)

The panel skew rose because the clock stage's matching chain on the divider
clock overshot its aim: 12 buffers gave -0.016 ns against the -0.25 ns aim,
and the 16 chosen from their step gave -0.394 ns; routing then moved the data
a further 0.15 ns ahead. The flat miss in shift comes from the new chain
order: the tester's ``scan_in`` now reaches the partition's first flop
directly, and the chip's hold repair sees only the partition's views, which
time that input against the partition's own budget.

Fixes after the run
===================

Commit 5367b1a writes the partition's views with ``scan_en`` and
``scan_in`` released, removes the false path to ``scan_out``, and makes the
ECO check and repair antennas after its route. These were not yet run on a
full build. The panel match and the shift-mode input hold at the partition
are open.

Stage times (eight threads)
===========================

.. list-table::
   :header-rows: 1

   * - Stage
     - motion_est
     - joplin_fsc
   * - Placement with scan stitching
     - 73 s
     - 234 s
   * - Clock tree
     - 60 s
     - 189 s
   * - Hold, three sessions
     - 38 s
     - 80 s
   * - Global route
     - 29 s
     - 150 s
   * - Detailed route
     - 457 s
     - 1,326 s
   * - ECO, two rounds
     - 296 s
     - 892 s
   * - Final views, GDS
     - 55 s
     - 200 s
   * - Sign-off run
     - about 20 min
     - 76 min (DRC with density rules the last)
