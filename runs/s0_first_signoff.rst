======================================================
s0: first sign-off reading of both routed levels
======================================================

Pass 0 took both levels through routing with the make flow at the sized
cores (partition 1,109.28 x 1,334.34 um, chip core 3,477.6 um, die
4,188 um), before the chains were stitched and with the clock stage of run
c1. ``signoff run --only logic,layout,timing`` then read each level. Its
purpose was to find every kind of failure early, so the figures below are
not sign-off figures.

Run times
=========

.. list-table::
   :header-rows: 1

   * - Stage
     - motion_est (8 threads)
     - joplin_fsc (8 threads)
   * - Placement
     - 49 s
     - 627 s
   * - Clock tree
     - 31 s
     - 86 s
   * - Hold, fast corner, func and shift
     - 26 s
     - 78 s
   * - Global route with repair
     - 31 s
     - 124 s
   * - Detailed route with antenna rounds
     - 438 s
     - 1,300 s
   * - Sign-off, logic, layout and timing groups
     - 14 min
     - about 7 min before the power check stopped

The chip's placement spent ten minutes in the routability loop, whose
congestion estimate stayed between 1.08 and 1.10 for 25 rounds. Global
route of the same placement used 5.7% of the resources with no overflow, so
the chip is now placed for timing alone.

Findings and fixes
==================

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Check
     - Reading
     - Fix
   * - structure, constrained, equiv, rtl
     - 9,562 (partition) and 13,534 (chip) scan inputs and enables undriven;
       every register's next state differed from synthesis, since the
       enables read X
     - chains stitched after global placement (following commit)
   * - slack
     - partition hold -0.090 ns at a projection macro's data input in every
       mode and corner; chip shift-mode hold -0.415 ns (slow) into the
       pixel FIFO pointer synchronizer, where both domains run on ``clk``
       through the test clock muxes
     - hold repaired in shift at the slow corner too, and an ECO stage that
       repairs hold at slow and fast together on the routed parasitics
   * - slack
     - ``pnl_clk`` output in shift -2.315 ns against a 16 ns strobe: its
       divider runs on the falling edge
     - the tester strobes ``pnl_clk`` 8 ns before the edge (pad list)
   * - slack, clocks
     - panel outputs -0.272 ns setup; one clock pin at 211.6 ps slew (typical)
     - clock stage rebuilt (run c2)
   * - sdc
     - SPI and video input budgets read 1.823 ns late against the clock
       pins, because the SDC counted them from the registers' mean arrival
     - board budgets at pads count from the clock's pin
   * - electrical
     - 150 ns slew and 11 pF on ``mon[1:0]``, which took the board load
     - the analog monitor pads take no board driver or load
   * - electrical
     - 23 partition ports met logic with no buffer
     - ``buffer_ports`` at a block without pads
   * - routing
     - 79 signal ports on TopMetal2 (the bond pads' top layer), above the
       Metal5 limit
     - signal port pins drawn on the bond pads' Metal5
   * - antenna
     - three panel clock nets at ratios 280 to 309 (limit 200) after one
       repair round
     - up to three repair rounds
   * - crossings
     - eight unlisted crossing groups, and the SPI logic's direct clear by
       ``rst_n`` failing the reset scheme
     - crossing entries with their reasons; the SPI clear is listed as
       ``other``, since it has no release synchronizer by design
   * - power, ir
     - the partition's workload could not build the chip bench without the
       frame macro and pad models; the chip's stopped on the missing
       partition GDS
     - the partition's configuration names them; GDS stage added
