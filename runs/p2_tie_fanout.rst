=============================
p2: tie cells split per load
=============================

Run p1 left one tie-high cell driving every constant input of the block,
most of them the mask pins of the eight frame macros (``A_BM`` and
``A_BIST_BM`` are tied high because writes are whole words) and the reset
pins of the scan flops that have no reset. ``repair_design`` does not buffer
a tie net, so the report showed::

   max slew
   u_core.u_frame_store.g_macro[4].macro.macro/A_BIST_BM[0]    0.60  203.40 -202.81 (VIOLATED)

The placement script now runs ``repair_tie_fanout`` for the tie-high and
tie-low cells before global placement, which gives every load its own tie
cell beside it (``RSZ-0042 Inserted 7066 tie sg13g2_tiehi instances`` at the
chip). Run p2 is ``make joplin_fsc.place`` at commit 7e34e8c, four threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - p1
     - p2
   * - Chip cells after placement
     - 25,707
     - 32,937
   * - Chip cell area (um2)
     - 639,552
     - 691,473
   * - Chip utilization
     - 53.2%
     - 53.6%
   * - Partition utilization
     - 52.4%
     - 55.1%
   * - Worst core-clock slack (chip)
     - +1.266 ns
     - +1.263 ns
   * - Worst slew violation on a tie net
     - 203.4 ns
     - none

The tie cells are left out of the cell count that the specification's
ceiling applies to. The partition is now above its 52% target, since its
core was sized before the tie cells were added; the core of both levels is
sized again at RTL freeze.

Left in the report are the ``mon`` analog pads (no drive, listed as analog
ports) and the select pin of the pixel clock mux (5.11 ns against 2.51 ns),
whose net ``test_mode`` carries a constant in every functional mode and was
therefore not buffered by ``repair_design``. It is open.
