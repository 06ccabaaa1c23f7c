=============================================
e1: chip electrical limits and clock slew
=============================================

Run f1 left the chip with sign-off's ``electrical`` and ``clocks`` checks
failing. The study reran the chip from placement to global route on copies
of f1's databases (commit d7e10be holds the result) and judged each change
at global route, with the antenna diodes in, at every corner.

Causes
======

Long wires at placement
   Placement's ``repair_design`` judged the long top-level wires between the
   frame SRAMs and the partition on the placement estimate, about half of
   what extraction gives. ``place18289``, an ``sg13g2_buf_1`` 1.3 mm from
   its one load, drove 512 fF at sign-off against 300 fF, with 3.3 ns of
   slew at the slow corner.

Diodes as fanout
   ``repair_antennas`` put 286 diodes on those long nets, up to nine on one,
   and the flow's own report counted them as fanout (``place17301``: 9 diodes
   and 8 logic loads). Sign-off counts diodes as capacitance only.

Chain-end gates
   The stitcher's new AND gate at each chain's end drives its ``scan_out``
   pad over 2.5 mm. Its net carried 5.2 ns of slew at the pad, because
   repair skips a net that case analysis holds constant, and ``scan_en`` is
   held at 0 outside shift.

Tree roots and far registers
   The tree builder hung all 16 cluster buffers of ``clk_spi`` on its root.
   Around the frame SRAMs, long-wire buffers on the core tree were left about
   1.3 mm from three or four registers each, so their clock pins reached 321
   ps of slew at the typical corner against 150 ps, and one such net gave
   1.1 ns of wire delay at the fast corner. That net alone made the flat
   timing check's -0.535 ns hold miss.

::

   place18289/X      300.000000  511.869568 -211.869553 (VIOLATED)
   place18303/X      300.000000  516.787170 -216.787170 (VIOLATED)
   clkbuf_0_u_core.clk_spi/X                 8     16     -8 (VIOLATED)
   fail slew/func/typ_1p20V_25C: 321.01 ps (at most 150), u_core.u_frame_store.rd_data[150]$_DFF_P_/CLK; 4 of 6776 pins over

Fixes
=====

- For the chip, placement repairs with ``-max_wire_length 600 -slew_margin
  20 -cap_margin 25``. The wire-length limit is not used at global route,
  where it ran for over 12 minutes before it was stopped.
- After the antenna diodes, global route repairs again (slew margin 20%,
  capacitance margin 50%) with ``scan_en`` and ``test_mode`` released,
  reroutes the changed nets and repairs antennas once more. The stitcher also
  releases ``scan_en`` for placement's repair.
- The clock stage splits a tree net over the cluster size (8) among new
  buffers of its driver's type, by location, and gives registers more than
  250 um from their tree buffer a buffer of their own beside them (15 on the
  chip). The panel branch is left out: with it, the panel setup slack fell
  from +0.016 to -0.177 ns.
- The partition's settings keep its flow as it was. Its clock stage, rerun
  from f1's placement with the new script, gave the same summary.

Figures at global route
=======================

Counts leave out the pads' outside pins, whose board loads are listed in the
sign-off configuration.

.. list-table::
   :header-rows: 1

   * - At global route
     - f1
     - e1
   * - Slew, capacitance, fanout violations (slow)
     - 0, 1, 21, and the ``clk_spi`` root at 16
     - 0, 0, 0 (also at typical and fast)
   * - Clock pins over 150 ps at typical, tree nets over fanout 8
     - 4 (sign-off), 1
     - 0, 0
   * - Antenna diodes
     - 286
     - 93
   * - Setup, ``clk`` and panel
     - +0.077, +0.013 ns
     - +0.266, +0.016 ns
   * - Hold (slow session, left to the ECO)
     - -0.530 ns
     - -0.286 ns
   * - Overflow
     - 0
     - 0
   * - Cell area
     - 748.9k um2
     - 772k um2 (+3%)

Not checked
===========

Detailed routing of the trial with a 25% capacitance margin at global route
left 11 capacitance violations at slow (up to 360 fF), 6 at typical and none
at fast, in the flow's own extraction. The margin was then raised to 50%,
which was judged at global route only. The chip's ECO round now also runs
``repair_design`` on the routed parasitics for what is left. Diodes added by
the route stage were not counted, and sign-off itself was not run on the
trial: the clock-slew figures are the flow's own at the typical corner.
