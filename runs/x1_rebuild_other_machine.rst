===========================================================================
x1: release 1.0 rebuilt clean on another machine, SIGNOFF FAIL at the chip
===========================================================================

A clean ``make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --record"`` of commit
64d0614 (release 1.0 at 9b9d9ad plus bench and documents only) in a fresh
clone with an empty build folder, on another machine of the same kind as
the one that built run f13. It took 3 h 08 min. This record is written from
the run's verdict lines and report figures as they were passed on with the
request for release 1.1; its build folder is not on this machine, and no
figure below was re-measured here.

Verdicts::

   SIGNOFF PASS motion_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL joplin_fsc (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record
   fail output_setup/func/slow_1p08V_125C: -0.14248 ns (at least 0), u_core.u_panel_port.pnl_data[22]$_DFFE_PN0P_/Q to pnl_data[22]; 4 of 41 endpoints miss, by 0.4374 ns in all
   fail output_setup/func/typ_1p20V_25C: -0.001743 ns (at least 0), u_core.u_panel_port.pnl_data[22]$_DFFE_PN0P_/Q to pnl_data[22]; 1 of 41 endpoints miss
   (mode bist the same)

Own checks of that run:

- flat timing: FAIL in func and bist at slow (setup -0.179 ns);
- antennas in process order at the chip: FAIL, ``Ant.b_Metal3`` to
  ``Ant.b_TopMetal2``, 10 markers in 5 rules, largest ratio 201.2 against
  200;
- all other own checks: PASS.

Figures against run f13 (same commit content for the flow and RTL):

.. list-table::
   :header-rows: 1

   * - Figure
     - f13 (this machine)
     - x1 (other machine)
   * - Chip setup, slow, panel outputs
     - +0.061 ns
     - -0.142 ns (``pnl_data[22]``)
   * - Panel skew at slow, latest / earliest / spread
     - +0.119 / -0.697 / 0.816 ns
     - +0.325 / -0.674 / 0.999 ns
   * - Panel registers' clock arrival spread, slow
     - 0.288 ns
     - 0.549 ns (3.388 ns at ``pnl_data[31]`` to 3.937 ns at ``pnl_data[22]``)
   * - ECO step: clock buffers ahead of the ``pnl_clk`` register
     - 3
     - 6
   * - ECO step: hold delay cells in shift mode
     - 39
     - 85
   * - Chip hold
     - +0.083 ns
     - +0.082 ns
   * - Chip power
     - 55.49 mW
     - 57.92 mW
   * - Chip cell area
     - 760,776 um2
     - 772,896 um2
   * - Process-order antennas, chip
     - no marker
     - 10 markers, largest ratio 201.2

Cause
=====

Release 1.0 signed off only on the placement that run f13 produced: its
panel output margin (+0.061 ns) is smaller than the difference between two
valid builds of the same commit. The path to ``pnl_data[22]`` ran through
the panel delay cell, the tree builder's generic buffers below
``u_core.u_panel_port.clk_out`` and a chain of five balancing buffers
(``clock_panel_leaf_5_1`` to ``_5``); the divider's clock came from
``divider_clock.inverter`` (``sg13g2_inv_2``) driving 280 fF at 0.883 ns of
slew, then a slew buffer and six chain buffers from the ECO step. The panel
branch was balanced by measurement and patching, not by design, and the
budget counted OCV on the two pad paths only. The process-order antenna
margin at the frame macros follows the route (f11 read 209.4 at frame
macro 3 ``A_BIST_ADDR[3]``; f12 and f13 no marker; x1 201.2).

The fixes are release 1.1's: a panel clock branch built as a designed
structure in the clock stage, a panel budget that charges OCV on the whole
unshared clock path, panel constraints that carry the flex share and the
duty-cycle error, antenna diodes at the frame macros' inputs, and the
shadow-vector fix.
