==============================================
c2: macro clock pins and the panel branch
==============================================

Run c1 left the SRAMs clocked up to 2.65 ns ahead of their capture
registers, the partition's pin hung as early as the tree could reach it
(its views were written from placement with ideal clocks and claimed 27 to
33 ns of internal latency), a 12-level tree under the panel delay cell, and
no hold repair at the fast corner. This run reworked the clock stage on
copies of the placed databases of run p2, before scan stitching.

Changes
=======

- The macros' clock pins (frame SRAMs, the partition's ``clk`` and the
  partition's SRAMs) and the test clock muxes' inputs are taken off the
  clock net before the tree is built, and each is hung afterwards on its
  own buffer beside a tree net whose arrival matches its target: the mean
  arrival of the registers that capture its outputs, less the partition's
  latency read from its Liberty view (``min``/``max_clock_tree_path``).
- The delay cell and the divider's inverter move to the panel branch's root,
  fed by one new buffer; the divider output gets the same pad buffer as the
  data outputs, and a chain of tree buffers puts the data about 0.25 ns
  ahead of ``pnl_clk`` at the pads.
- Buffers every 250 um instead of 100 um: the chip tree went from 22 to 23
  levels down to 12 to 13.
- The stage reads the fast libraries too and repairs setup at slow and hold
  at slow and fast. With two corners loaded the tree builder stopped with
  CTS-0118 until its dummy loads were switched off, and the panel ports are
  left out of repair because two scenes mix the forwarded clock's latency
  (it read -5.08 ns setup).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - c1
     - c2
   * - Partition ``clk`` setup slow, hold slow, hold fast (ns)
     - +1.078, +0.039, -0.131
     - +1.134, +0.031, +0.015
   * - Chip ``clk`` setup slow, hold slow, hold fast (ns)
     - +0.367, +0.030, -0.811
     - +0.564, +0.015, +0.010
   * - Chip ``clk`` insertion, slow (ns)
     - 3.12 to 7.59
     - 3.39 to 5.11
   * - Chip register spread, slow and fast (ns)
     - 2.73, 2.12
     - 1.25, 1.02
   * - Frame SRAM clock against capture registers (ns)
     - -2.65 to +0.19
     - -0.09 to +0.14 slow, -0.16 to +0.08 fast
   * - ``pnl_*`` setup slow, fast (ns)
     - -1.513, -0.793
     - +0.021, +0.162
   * - Panel data-to-clock skew, slow and fast (limit 0.8, target 0.3 ns)
     - 1.387, 1.200
     - 0.697, 0.529
   * - Chip tree buffers, hold buffers
     - 1,700, 317
     - 1,453 (and about 50 hung by hand), 287
   * - Stage time, chip
     - 84 s
     - about 216 s

What remains
============

The chip's register spread misses the clock report's own 0.8 ns limit. Its
late end is the frame-store read registers, behind two slow tree stages
(0.70 and 0.58 ns) around the SRAMs. The panel skew meets its limit but not
the 0.3 ns target: same-edge pairs are centred, and the remainder is the
output pads' rise and fall difference (0.28 ns slow, 0.38 ns fast) and about
0.3 ns of spread between the ports' own output paths. These figures were
measured with placement parasitics; the final run's are in the run table.
