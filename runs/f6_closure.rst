=====================================================================
f6: clock gates, the new pad ring and channel trees, both levels
=====================================================================

Run f6 rebuilt both levels with ``make signoff THREADS=8 SIGNOFF_ARGS="-j 7
--record"`` in a fresh clone, first at commit 7d4b260. The run was restarted
three times from the stage that a fault stopped, each time after a fix
committed to the flow and pulled into the clone:

- The chip's placement stopped writing its slack summary (``STA-2204``
  on ``get_property NULL``): with the clock gates in, one path group has no
  capturing clock, the reset bypass multiplexer of the pixel domain. The
  placement and clock-stage summaries now call it ``unclocked`` (75e29db).
  The partition's placement and clock stage ran again and gave
  byte-identical databases, so nothing after them was rebuilt.
- Two makes that ``make signoff`` had started side by side both rewrote the
  partition's ``grt.sha`` through one scratch file (``mv: cannot stat``).
  The scratch file is now named by process, and the own checks start beside
  the chip's sign-off only once the chip is built (855fe94).
- The chip's ECO stopped in the new diode step twice, on a delay cell
  without an output net and on a diode name that the first round had taken
  (fe3c4fd, 360f90e). The partition's ECO ran again with each fix and gave
  byte-identical final databases (``final.gds`` sha256 d793cdd9...).

The partition's sign-off ran at 855fe94 on those same databases. The chip
was built and signed off at 360f90e.

Partition
=========

::

   SIGNOFF PASS motion_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - f5 (no clock gates)
     - f6
   * - Cells after synthesis (sign-off count)
     - 12,691
     - 11,072
   * - Placed cells, cell area (um2)
     - 19,920, 459,450
     - 18,741, 456,019
   * - Utilization
     - 51.3%
     - 51.1%
   * - Setup, hold slack (ns)
     - +0.860, +0.073
     - +1.589, +0.055
   * - Workload power, of which clock (mW)
     - 17.35, 6.71
     - 10.74, 4.44
   * - Register spread on ``clk`` (sign-off, ns)
     - 0.241
     - 0.350
   * - Static IR drop
     - 0.039%
     - 0.042%
   * - Lines, branches covered
     - 98.9%, 99.2%
     - 98.9%, 99.2%
   * - Mutants caught, all and control
     - 90%, 75%
     - 86.7%, 70%
   * - Bench wall time (sign-off's ``rtl_simulation_s``)
     - 18.8 s
     - 61.4 s

The clock gates took 38% off the partition's workload power. The mutants
now stand at the bars (26 of 30 and 14 of 20). The survivors that no bench
run could kill, as read from the mutation reports at 7d4b260: at the
partition, a gate's test pin inverted (no effect in functional mode), three
BIST details that the longer chip BIST hides, ``vec_data`` bits not visible
at the chip's pins, two lost resets whose effect depends on the simulator's
random start, and three with no observable effect; at the chip, one that
needs 65,535 dropped frames and six with no effect a run can see. The bench
gained one case for them, a line sync in mid-line, which lifted the chip's
control figure from 80% to 85%.

Chip
====

The chip was built at 360f90e. Its flow, from synthesis to GDS at eight to
ten threads, and the own checks on its final databases (``make checks``):

.. list-table::
   :header-rows: 1

   * - Figure
     - f5
     - f6
   * - Cells after synthesis, without ABC's buffers
     - 22,202 logic cells (sign-off count 23,937)
     - 15,670
   * - Flops behind a clock gate (``make clock-gating``, synthesized netlist)
     - none
     - 5,080 of 6,767 (75.1%, 264 gates)
   * - Register spread on ``clk``, clock report (slow, fast; own limit 0.8 ns)
     - 1.688, 0.833 ns
     - 1.218 ns (fail), 0.526 ns (pass)
   * - Same, leaving out the panel branch and the test-mode domains (slow)
     - --
     - 1.019 ns
   * - Panel data-to-clock skew (slow, fast; limit 0.8 ns)
     - -0.824 (fail), pass
     - -0.768, -0.564 ns (pass)
   * - Panel latest skew and spread, slow (design targets +0.30, 0.54 ns)
     - --
     - +0.023, 0.791 ns
   * - Panel setup slack by the panel skew script (slow, fast)
     - +0.269 ns slow
     - +0.135, +0.317 ns
   * - Flat timing, six sessions
     - pass
     - pass
   * - Utilization (fixed outline)
     - 52.1%
     - 52.0%
   * - Four-state reset, scan shift
     - pass
     - pass (chains of 2,887, 2,964, 2,855 and 2,841 bits, within 10%)
   * - Bonding check on the floorplan
     - 63 faults on the old ring
     - pass: longest wire 2.69 mm, widest 41.7 degrees, no crossing

The register spread's late end is the panel branch (``pnl_data[9]`` at
4.042 ns slow), which runs one delay cell after the core clock on purpose,
and its early end a register-file bank behind a clock gate
(``u_spi_regs.irq_enable[3]`` at 2.824 ns). The channel trees removed the
detour stages that set f5's late end.

Chip sign-off at 360f90e::

   SIGNOFF FAIL joplin_fsc (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, faults, record
   PASS  lvs          26 of 26 items passed, 2156 s
   PASS  drc          3 of 3 items passed, 2326 s

   FAIL  electrical   25 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _13581_/Y 301.5 fF (at most 300)
   FAIL  clocks       24 of 27 items passed
         fail slew/func/typ_1p20V_25C: 219.11 ps (at most 150), scan_chain0_lockup4/GATE_N; 1 of 7068 pins over

Every other check that had reported passed: slack (57 of 57), equiv,
crossings, antenna, grid, power, ir, routing, macros, bench, coverage,
mutants, gatesim, rtl, constrained, exceptions, sdc, corners and parasitics.
The two misses are single pins. ``_13581_`` is a ``sg13g2_nor2_2`` in the
gather's band data path, 1.5 fF over its limit on the routed wires, which the
ECO's repair had judged from the flow's own extraction. The lockup latch
``scan_chain0_lockup4`` is clocked from ``clknet_5_0_0_clk_core_regs``, an
upper net of the tree rather than a leaf, so its clock pin sees the slew of
a long trunk wire. Both are to be fixed by the chip's ECO on the routed
database (a larger driver, and the latch on a leaf buffer), then signed off
again; that was not done in this run. The chip's sign-off of f6 therefore
does not pass, and the f5 databases stay the hand-off.

Setup slack is +0.167 ns and hold +0.071 ns in the chip's worst mode and
corner. Workload power fell from 83.0 mW (f5) to 52.0 mW, clock power from
17.7 to 8.7 mW, and the static IR drop from 0.79% to 0.35%. The chip has
33,138 placed cells (38,029 in f5) and 756,937 um2 of cells.

The clock-gating report passes on the final netlists (chip 75.1% of 6,767
flops behind 264 gates, partition 81.2% behind 46) and the keep-out check
passes on the f6 abstract and clip. The antenna check in process order
still finds one chip net, at 200.7 against 200 (f5 216.2); the partition
passes.
