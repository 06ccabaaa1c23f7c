=========================
c1: first clock tree trial
=========================

``make joplin_fsc.cts`` (and ``motion_est.cts``) on the placed databases of
run p2, four threads, at the slow corner with 5% OCV and propagated clocks.
The stage builds the trees, reads the SDC again with ``clock_tree_built``
set, and repairs setup and hold as loaded (hold margin 0.03 ns). The chip
read the partition's abstract from its placed database, so the partition's
own clock latency (2.0 to 2.6 ns) is not in the chip's figures.

The first chip attempt stopped on ``ODB-0370`` at the panel delay cell,
which the flow holds as ``dont_touch``; the stage now releases the clock
wrappers' cells during the tree build. The second, with the builder's
default macro cluster diameter (1,569 um), gave 12.6 ns of latency on the
macro tree and -6.05 ns of setup, and was stopped. A macro cluster diameter
of 100 um gave the figures below.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - motion_est
     - joplin_fsc
   * - Setup, ``clk``
     - +1.078 ns
     - +0.367 ns
   * - Setup, ``pnl_*`` outputs
     - --
     - -1.513 ns, TNS -48.80 ns
   * - Hold, ``clk``, after repair (before)
     - +0.039 ns (-0.982 ns)
     - +0.030 ns (-2.106 ns)
   * - Hold buffers
     - 200
     - 317
   * - ``clk`` insertion delay
     - 1.98 to 2.60 ns
     - 3.12 (SRAM clock pins) to 7.26 ns (panel registers)
   * - Panel data-to-clock skew, slow / fast (limit 0.8 ns)
     - --
     - 1.387 / 1.200 ns

The panel miss has one cause. The panel output registers sit behind the
delay cell and a 12-level tree branch that spreads 39 registers along the
north and east pads, while the ``pnl_clk`` divider sits behind one inverter,
so the data reaches the pads about 1.4 ns after ``pnl_clk``::

   corner slow, pnl_clk_divided at pad_e05_pnl_clk.pad_cell/pad
   clock fall max  10.992 ns
   pnl_data[31]   data rise max  12.203 ns, clock fall skew   1.210 ns

The fix is to balance the two branches by hand after the tree: either the
divider's clock is taken from the end of the panel branch, or the panel
branch is built as one balanced trunk beside the pads with the divider on it,
as the plan intends. The chip's register tree is also deep (22 to 23 buffer
levels, 7.3 to 7.6 ns) because of the 100 um buffer distance on a 3.4 mm core,
and the frame SRAMs are clocked about 4.3 ns ahead of their address
registers. Both are the next work on the tree.

``scripts/panel_skew.tcl`` measured the skew at each corner in its own
session and failed, as it should, on both. With the panel delay cell forced
to 2.0 ns (``tests/cases/panel_late_branch.tcl``) it read 2.101 ns.

Not run: the fast-corner repair, the shift and bist modes, routing.
