===================================================================
f3: third pass, extraction matched to sign-off, panel skew met
===================================================================

Run f3 rebuilt the partition from its route and the chip from its floorplan
with ``make joplin_fsc.gds motion_est.gds`` at eight threads (commit
6576990 for the partition's route, dbfefe0 from the chip's floorplan on),
then ran ``signoff run`` in full on each level with ``--record`` and the
project's own checks on the final databases.

Changes since f2
================

- Extraction. The route, ECO and final stages extracted with the
  technology LEF's sheet resistances (``-lef_res``), three to five times the
  kit's extraction rules on Metal1 to Metal5. The chip's clock trunk then
  read 0.59 ns where sign-off read 0.32 ns, and the larger common path gave
  every hold check more reconvergence credit than sign-off allows. In f2 the
  final stage read +0.090 ns at ``g_macro[5]`` ``A_DIN[32]`` where sign-off
  read -0.006 ns. The stages now extract with the kit's rules for the wires
  and the sign-off extraction's cut resistances. On the f2 layout the slow
  file written this way gave exactly the slack that sign-off's own file gave
  at that pin in one sta session (-0.028 ns each).
- Panel matching. The divider clock's chain length is now searched until
  the skew lies within half a stage of the aim (f2 had overshot to -0.394 ns
  against -0.25 ns). f3 kept 15 buffers at -0.209 ns.
- The partition's views are written with ``scan_en`` and ``scan_in``
  released, the false path to ``scan_out`` is gone, and the ECO checks and
  repairs antennas after its route (commit 5367b1a, first built here).
- A diode beside each partition input and each cell input that the
  partition drives, since the partition's abstract carries no antenna
  values (47 diodes).

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - motion_est
     - joplin_fsc
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - FAIL, 25 checks pass
   * - Setup, worst mode and corner
     - +0.871 ns
     - +0.262 ns (slow, panel outputs included)
   * - Hold, worst mode and corner
     - +0.061 ns
     - +0.069 ns (fast)
   * - Utilization (sign-off)
     - 51.3%
     - 51.6%
   * - Power, workload
     - 17.35 mW
     - 82.51 mW
   * - Static IR drop
     - 0.039%
     - 0.78%
   * - DRC (density included), LVS
     - clean
     - clean, 26 of 26 LVS items
   * - Mutants, all and control
     - 90% and 75%
     - 86.7% and 80%

The chip's ``slack``, ``antenna``, ``constrained`` and ``exceptions`` checks
pass every item and fail only on the pending rows that f2 left. The one real
miss is the port skew of the ``irq`` register, clocked 3.5 ps too early::

   FAIL  clocks       25 of 27 items passed, 2872 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.5035 ns (at most 0.5), u_core.u_spi_regs.irq$_DFF_PN0_/CLK at 2.827, mean 3.331; 1 of 1 port registers over

The sign-off run took 105 minutes, 62 of them in DRC after the other checks.

The project's own checks on the final databases:

.. list-table::
   :header-rows: 1

   * - Check
     - f2
     - f3
   * - Flat timing, every mode, slow and fast
     - shift at slow: hold -0.887 ns
     - pass in all six sessions
   * - Panel data-to-clock skew (limit 0.8 ns)
     - 0.863 ns slow, 0.576 ns fast
     - 0.731 ns slow, 0.591 ns fast
   * - Panel setup slack at slow
     - +0.323 ns
     - +0.224 ns
   * - Clock skew on ``clk`` (own limit 0.8 ns)
     - 1.790 ns slow, 0.952 ns fast
     - 2.072 ns slow, 1.041 ns fast
   * - Antennas in process order (``make antenna-strict``)
     - chip: 22 nets, ratio up to 842 (on the f2 GDS)
     - chip: 3 nets, 201.1 to 210.1; partition: pass
   * - Utilization, four-state, scan shift
     - pass
     - pass

The process-order antenna check is new in this pass. On the f2 GDS it found
22 nets with ratios up to 842, and on f3 three remain. Their gates lie
inside three frame macros (``g_macro[3]``, ``g_macro[4]`` and one of
``g_macro[5]``/``g_macro[6]``), about 40 um from the nearest input pins.
The router's check passes every net of the chip, and a trial ECO round that
asked ``repair_antennas`` for a 20% margin added no diode, so the three are
listed and not yet traced to their nets.

Fixes after the run
===================

The chip's ECO now puts clock buffers ahead of any output-port register on
``clk`` clocked over 0.3 ns before the registers' mean (commit 20df86e). A
trial on f3's first ECO database put four buffers ahead of ``irq`` (0.400 ns
early by the flow's reading), routed clean, and left hold at +0.060 ns. It
is built as run f4.

Stage times (eight threads)
===========================

.. list-table::
   :header-rows: 1

   * - Stage
     - motion_est
     - joplin_fsc
   * - Detailed route
     - 868 s
     - 1,824 s
   * - ECO, two rounds
     - about 300 s
     - 1,064 s
   * - Final views, GDS
     - about 60 s
     - 230 s
   * - Sign-off run
     - 42 min
     - 105 min
   * - Antennas in process order
     - 9 min
     - 47 min (three threads)
