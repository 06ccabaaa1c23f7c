=====================================================================
e2: chip ECO on the routed f6 database, trials t2 to t5
=====================================================================

Run f6 left the chip's sign-off failing on two single pins and three of the
project's own checks failing. This record traces each to its cause and
gives the trials of the chip's ECO stage that fix them. Every trial starts
from the routed database of run f6 (``8_route.odb``, commit 360f90e, eight
threads) in a copy of its build folder and reruns the ECO stage, the final
stage and the GDS with ``make joplin_fsc.gds THREADS=8``. The partition's
ECO reruns with them (the script is shared) and came out byte for byte the
same as in f6 each time. The sign-off lines are from ``signoff run
signoff/joplin_fsc.toml --only slack,electrical,clocks -j 6`` on each
trial's build; the own checks are ``make clock-report-final
panel-skew-final`` and ``scripts/antenna_strict.sh`` on the chip's GDS.

Causes found in run f6
======================

.. list-table::
   :header-rows: 1

   * - Miss in f6
     - What was read
     - Cause
   * - capacitance ``_13581_/Y`` 301.5 fF against 300 fF (slow, every mode)
     - net ``_03511_`` runs 1.1 mm from the ``sg13g2_nor2_2`` to a
       placement buffer; the ECO's extraction reads 302.4 fF
     - the ECO's ``repair_design`` sees no wire parasitics (EST-0027, wire
       load models), so it never saw the net; the flow's final report
       showed it at -0.00
   * - clock slew ``scan_chain0_lockup4/GATE_N`` 219 ps against 150 ps
       (typical); 0.36 ns at slow
     - the latch is the only sink left on ``clknet_5_0_0_clk_core_regs``,
       whose four far-register buffers span 1.6 mm
     - the clock stage's far-register buffers take the far sinks off a leaf
       net and leave the near ones on the long wire to the far buffers
   * - process-order antenna 200.7 against 200 (own check)
     - markers at (771.1, 2899.7) um inside frame macro 3, below its
       ``A_ADDR[3]`` pin; the net comes from ``hold17426``, a
       ``sg13g2_dlygate4sd3_1`` of the hold stage, over 127 um
     - the f6 rule puts a diode behind the ECO's own delay cells only, and
       global routing's rule only on nets over 150 um
   * - register spread on ``clk`` 1.218 ns slow against 0.8 ns (own check)
     - per branch (own dump of every register's arrival at slow): gated
       banks 2.82 to 3.05 ns, channel 2 2.93 to 2.98 ns, channel 1 to 3.68
       ns, ungated tree 3.05 to 3.85 ns, panel branch 3.77 to 4.04 ns
     - the tree builder balances the gated branches coarsely against the
       free tree; the panel branch is late by design (its delay cell aims
       the data at ``pnl_clk``)

Changes
=======

- Capacitance: the ECO splits every net whose extracted capacitance is
  within 10% of its driver's Liberty limit by a ``sg13g2_buf_4`` halfway
  between driver and loads (``eco_cap_margin``; four nets in t3).
- Clock sinks: a clock sink whose slow-corner slew is over 0.2 ns gets a
  clock buffer beside it, the panel branch left out (one sink).
- Branch balancing: each clock gate on ``clk`` and each channel tree's root
  whose earliest register is more than 0.7 ns ahead of the latest register
  outside the panel branch gets clock buffers ahead of it, as many as that
  gap asks (0.08 ns a stage), as the branch's latest register allows, and as
  the setup slack of the paths that its registers launch allows less
  0.1 ns. The specification now judges the panel output registers as a skew
  group of their own, and the clock report prints both groups.
- Diodes: macro inputs behind the hold stage's delay cells get a diode in
  the ECO too, unless their net already has one.
- A third ECO round in shift mode, which repairs hold only.

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - ECO as run
     - Result
   * - t2
     - ca155af
     - two rounds in func; ``repair_design -slew_margin 10 -cap_margin
       10``; one clock sink buffered; 233 branches delayed by 1 to 4
       buffers (channel 2 by 3); 169 and 11 hold delay cells; 36 diodes
     - clocks pass but for the stale pending row; capacitance still
       301.5 fF (``repair_design`` blind to the wires); hold in shift mode
       fails, -0.048 ns fast and -0.024 ns typical, ``held_data[6]`` to
       ``word[22]`` (21 endpoints): the register file's gates were delayed,
       and in shift mode the SPI registers reach ``clk`` through the test
       clock mux ahead of the tree. Clock report: ``clk`` 0.795 ns slow,
       panel group 0.271 ns: pass
   * - t3
     - 9fec247
     - as t2 with the capacitance split, and a third round in shift mode
       running every edit
     - stopped in its third round: in shift mode the pixel registers'
       test clock reads 4.24 ns, so the round would have delayed 249
       branches and nine stages ahead of ``spi_miso``
   * - t4
     - 20a7837
     - as t3, the shift round repairing hold only (80 delay cells)
     - slack passes in every mode and corner (setup +0.167 ns, hold
       +0.057 ns); capacitance passes; clocks pass but for the stale
       pending row; slew fails at ``A_BIST_MEN`` of frame macros 5 and 6,
       0.678 ns against 0.595 ns: each round had added two diodes to that
       0.8 mm net of a hold-stage delay cell (eight in all). Clock report
       0.795 ns slow and 0.353 ns fast (panel group 0.271 and 0.120 ns):
       pass. Panel skew as in f6 (0.768 ns slow, 0.564 ns fast)
   * - t5
     - 60e42a9
     - as t4, no diode added to a net of another driver that already has
       one (132, 40 and 42 diodes in the three rounds)
     - slack, electrical and clocks pass: setup +0.167 ns, hold
       +0.066 ns; this is the ECO of run f7

Sign-off lines of t4::

   PASS  slack        57 of 57 items passed, 94 s
   OPEN  electrical   25 of 28 items passed, 94 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_frame_store.g_macro[6].macro.macro/A_BIST_MEN 0.6775 ns (at most 0.5952), ...
   FAIL  clocks       27 of 28 items passed, 162 s
           fail pending/*: nothing fails under the pending row joplin_fsc:clocks: remove the row
   figures: period_ns=11.428 setup_slack_ns=0.16703 hold_slack_ns=0.05706

Sign-off lines of t5::

   PASS  electrical   28 of 28 items passed, 154 s
   PASS  slack        57 of 57 items passed, 155 s
   PASS  clocks       27 of 27 items passed, 241 s
   figures: period_ns=11.428 setup_slack_ns=0.16703 hold_slack_ns=0.066271

Process-order antennas (own check) on t4: one gate at 201.6 against 200
(``ANTENNA FAIL: 12 markers in 6 rules``), at the same place as in f6. The
marker, (771.105, 2899.73) um inside frame macro 3, lies under the
``A_BIST_ADDR[3]`` pin (x 770.94 to 771.20 um), not under ``A_ADDR[3]`` as
first read from f6, so the hold-stage diode rule does not reach it. The
deck's own figures: ``m2_ratio`` 200.73, ``has_diode`` 0. The net
(``net15214``, from ``wire15215``, a ``sg13g2_buf_8``) has a diode from
global routing 32 um from the pin, which the deck does not count at the
Metal2 step. On t5 no frame-macro input has a diode within 20 um of its pin
(1,272 driven inputs: 526 without a diode, the nearest of the rest 20 to
180 um away), so a diode at the pin cannot be had by placing one there
alone. This net stays open.

Cost of the ECO (t4 against f6): 34,282 against 33,138 standard cells,
775,014 against 756,937 um2 of cell area (+2.4%), most of it the branch
buffers (about 600 ``sg13g2_buf_8``) and 260 hold delay cells.

Not done: the far-register buffers of the clock stage still leave near
sinks on long nets; the ECO mends the one sink that breaks the limit. The
ungated tree alone spans 0.795 ns at slow (``gather.out_data[22]`` at
3.051 ns to ``out_data[0]`` at 3.846 ns), so the clock report passes by
5 ps; the ECO does not move leaves of the free tree.
