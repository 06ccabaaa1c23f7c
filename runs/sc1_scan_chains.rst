=================================
sc1: scan chains at both levels
=================================

The stitcher (``flow/scripts/scan_stitch.tcl``) was tried on copies of the
power-grid databases of run p2, through placement of both levels, and then
through the clock stage. ``execute_dft_plan`` was not used, since it adds no
lockup latch and mixes clocks in a chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops per chain
     - Spread
     - Lockup latches
     - Hop buffers
     - Stitch time
   * - motion_est
     - 1,196 / 1,195 / 1,195 / 1,195
     - 0.1%
     - 5
     - 59
     - 1.9 s
   * - joplin_fsc (whole chains)
     - 2,887 each (top part 1,691 to 1,692)
     - 0.0%
     - 9
     - 107
     - 3.9 s

Nine synchronizer first stages were found, each followed by its own second
stage. Placement slack was unchanged (-4.284 ns on the ideal-clock
``pnl_clk`` figure against -4.252 ns without scan).

An earlier trial put no buffer on hops out of registers that drive pads, and
the panel registers' clock-to-output rose from 0.42 to 1.34 ns. Those hops,
hops over 100 um and the last hop to ``scan_out`` now leave through a
buffer beside the flop.

The shift simulation passed on the placed netlists (2,987 bits a chain,
61 s, almost all of it the Verilator build) and on the clock-tree netlists.
Its self-test, with the scan inputs of two flops in different chains
swapped, failed with 2,911 errors. Icarus with the kit's cell models also
passed but took 4 min 17 s, so the check uses Verilator; being two-state, it
starts registers without reset from random values and cannot show an
unknown bit.

After the clock stage, shift-mode hold at the fast corner showed no miss at
the top (+0.017 ns) and two misses of -0.075 ns at the partition's first
flops behind ``scan_in``, which the flow's shift-mode hold stage repairs.
