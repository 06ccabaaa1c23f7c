==================================
p1: trial placement of both levels
==================================

The first full-size run of ``make joplin_fsc.place`` (which builds the
``motion_est`` partition and its abstract first) at commit cde151d, with
four threads. It used the 3,360 um trial core of the plan, the designed
floorplan and the committed constraints. Clocks are ideal, and no timing
repair ran in placement, only ``repair_design``.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - motion_est
     - joplin_fsc
   * - Cells after synthesis, without ABC buffers
     - 12,259
     - 22,072
   * - Flip-flops, all scan flops after replacement
     - 4,781
     - 6,767
   * - Cells after placement
     - 13,046
     - 25,707
   * - Standard-cell area after placement (um2)
     - 389,840
     - 639,552
   * - Utilization by the plan's definition
     - 52.4%
     - 53.2%
   * - Worst slack, core clock
     - +1.76 ns
     - +1.266 ns
   * - Worst slack, ``pnl_*`` outputs (ideal clocks)
     - --
     - -4.268 ns
   * - Placement stage time
     - 38 to 57 s
     - 211 to 254 s

The floorplan check (``make check-floorplan``) passed every item on both
placed databases: utilization, the keep-out (no cell, no Metal1 to Metal5
shape), pad sides, core supply pads on the west and south only, macro
orientation, both frame channels (197.3 and 201.1 um), scan flops and
routing layers. ``make check-floorplan-selftest`` failed, as it must, on a copy
with frame macro 0 flipped.

Worst core-clock path
=====================

The frame macro read into its capture register sets the core clock's slack,
as planned. The macro's own clock-to-output is 9.475 ns with the late derate::

   0.000    0.000 ^ u_core.u_frame_store.g_macro[5].macro.macro/A_CLK (RM_IHPSG13_1P_2048x64_c2_bm_bist)
   9.475    9.475 ^ u_core.u_frame_store.g_macro[5].macro.macro/A_DOUT[24] (RM_IHPSG13_1P_2048x64_c2_bm_bist)
   0.001    9.476 ^ u_core.u_frame_store.rd_data[344]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  -0.336   10.742   library setup time
            1.266   slack (MET)

Panel outputs
=============

Every violating endpoint is a ``pnl_*`` output port (every other clock group has positive worst slack). With ideal
clocks the forwarded clock ``pnl_clk`` has no latency, while the data path
carries the 4.49 ns output pad::

   0.429    0.429 ^ u_core.u_panel_port.pnl_data[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   0.213    0.641 ^ place9251/X (sg13g2_buf_8)
   4.490    5.132 ^ pad_e24_pnl_data1.pad_cell/pad (sg13g2_IOPadOut16mA)
  -4.500    0.864   output external delay
           -4.268   slack (VIOLATED)

The clock ``pnl_clk`` passes through the same pad type, so once the tree is
built and clocks are propagated the two pad delays cancel to their rise and
fall difference. This figure is therefore not a placement result. The skew
target (0.3 ns at the pads) is judged after the clock tree.

What was not checked
====================

No clock tree, hold, routing, antenna or parasitic extraction ran. Scan
chains are not stitched. The placement picture (``joplin_fsc_place.png``,
``motion_est_place.png`` beside this file) comes from this run.
