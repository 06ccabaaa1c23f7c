==================================================
c3: clock tree trials on the placed chip of run f5
==================================================

Run f5 rebuilt the chip from a clean build folder at commit 698a73a. Its
clock stage left the ``clk`` registers spread over 1.485 ns at the slow
corner with placement parasitics (4.146 ns at the vector table to 5.631 ns
at the frame-store read registers), and the routed f3 and f4 layouts read
2.07 ns. The trials below rebuilt only the clock stage, on copies of f5's
placed database, at four threads, and read the register arrivals with
``scripts/clock_stages.tcl``. The figures leave out the pixel and SPI domain
registers, which are on ``clk`` only in test mode, and the panel branch,
which is matched to ``pnl_clk`` on purpose.

Cause
=====

The path to the latest register shows two stages of 0.67 ns and 0.47 ns.
The builder's H-tree spans the whole core, and the cluster of frame-store
registers between the SRAMs is reached by a 1,426 um wire round the macros,
repeated once by the clock net repair::

       clkbuf_leaf_70_clk_core_regs      sg13g2_buf_8   out 5.630 ns, net span   56.9 um, loads 6
       wire20893                         sg13g2_buf_16  out 5.163 ns, net span  929.9 um, loads 5
       clkbuf_8_80_0_clk_core_regs       sg13g2_buf_8   out 4.493 ns, net span 1425.7 um, loads 1

Fix
===

The registers inside each frame-store channel (783 and 480 on the current
floorplan) are taken off the clock net before the tree is built. After it,
each channel gets a tree of its own along the channel (fanout 8 at every
level, buffers at their loads' centroid, three or four levels), measured
from a temporary feed, and its root is hung on the built tree so that its
registers arrive with the core registers. The builder's settings for the
rest were tried as well.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree settings
     - Register spread (ns)
     - Mean arrival (ns)
     - Panel branch below its delay cell (ns)
   * - f5 (reference)
     - builder over the whole core, buffers every 250 um, buf_8/4/2
     - 1.485
     - 4.27
     - --
   * - t1
     - as f5, ``-balance_levels``
     - 1.485
     - 4.27
     - --
   * - t2
     - buffers every 150 um, buf_16/8, ``-balance_levels``
     - 1.181
     - --
     - --
   * - t3
     - ``-no_obstruction_aware``
     - 2.620
     - --
     - --
   * - t4
     - buffers every 150 um, ``-obstruction_aware -balance_levels``
     - 1.134
     - --
     - --
   * - t8
     - channel trees, otherwise as f5
     - 0.653
     - 3.99
     - 1.915
   * - t9
     - channel trees, buffers every 150 um, buf_16/8
     - 0.739
     - 4.76
     - 2.380

In t8, 1,372 of 1,399 tree stages take 0.1 to 0.2 ns at the slow corner and
none over 0.34 ns apart from the panel delay cell (0.68 ns). The chip keeps
t8's settings. Trial t9's deeper panel branch, on the new pad ring, left the
``led_en[2]`` output 0.594 ns short at the clock stage, since those registers
sit on the delayed panel branch and their pad is at the west end of the
north row.

Not checked here: the figures are at placement parasitics after the clock
stage, before hold repair, routing and the ECO. The routed figure of the
next full run is the one that counts against the clock report's 0.8 ns.
