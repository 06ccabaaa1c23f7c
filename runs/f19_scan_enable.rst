=====================================================================
f18 and f19: scan enable timed in capture, and the SPI reset waiver
=====================================================================

Both SDCs held ``scan_en`` by case analysis in every mode (1 in shift, 0 in
the others), so the tester's 2 to 16 ns on it in shift and capture was
inert and no path from ``scan_en`` was timed at either level. From commit
2f06689 ``scan_en`` is free in capture at both levels, with ``test_mode``
still held high, so that the clock gates stay open. Its fall before the
capture edge and its rise after it are then timed at every scan flop's
``SCE``, at the chain end gates and at the ``scan_out`` pads. The flow's
hold repair in capture and the chip's capture ECO round read the same
constraints, so they see these paths too. Shift keeps ``scan_en`` at 1: its
changes are timed in capture, with the same clock and tester timing.

The other inputs held by case analysis carry no budget in the modes that
hold them: ``test_mode`` has none in any mode, ``rst_n`` none in shift or
capture (the tester holds it high), and ``scan_in[3:0]`` is held only in
func and bist, where its budget does not apply.

Before: f18
===========

Run f18 is a clean build of commit 6e0c644 at ``THREADS=8`` (both levels
to their final databases, no GDS and no sign-off). Its databases were read
with the new constraints by ``scripts/scan_en_paths.tcl`` in capture, one
corner a session, as the evidence before the fix:

.. list-table::
   :header-rows: 1

   * - From ``scan_en``, capture, f18
     - slow
     - typical
     - fast
   * - Chip setup
     - -1.931 ns (4 endpoints)
     - +1.773 ns
     - +3.459 ns
   * - Chip hold
     - +0.752 ns
     - +1.152 ns
     - +1.339 ns
   * - Partition setup, 60% budgets at both ports
     - -12.934 ns (4 endpoints)
     - not run
     - -9.996 ns (4 endpoints)
   * - Partition setup, 45% and 30%
     - +5.066 ns
     - not run
     - +8.004 ns
   * - Partition hold
     - +1.409 ns
     - not run
     - +0.419 ns

Hold from ``scan_en`` is met at every corner and level. At the chip's
worst hold endpoint at fast, ``u_frame_store.g_macro[7].pin_din[56]``, the
clock arrives 1.525 ns after the pin and ``scan_en`` 2.789 ns after it, the
tester's 2 ns with its pad and six tree buffers (+1.339 ns).

Setup misses on the four paths from the ``scan_en`` pad through each chain's
end gate to its ``scan_out`` pad. The tester leaves 8 ns between its 16 ns
input delay and its strobe 16 ns before the next edge, and the output pad
takes 4.6 ns of that with 10 pF. The end gates sat at the leaves of the
6,775-pin ``scan_en`` tree and beside each chain's last flop, up to 2.2 mm
from their pads::

   16.000  input external delay
   16.438  pad_s13_scan_en.pad_cell/p2c
   20.098  scan_chain2_end/B        ten buffers, four of them buf_1
   20.570  scan_chain2_end/X
   20.984  pad_s20_scan_out2.pad_cell/c2p
   25.581  scan_out[2]              required 23.650, slack -1.931

In the partition the same feedthrough met two top shares of 60% of the
period (24 ns in, 24 ns out), which no path can. At the top ``scan_en``
reaches the partition's pin 18.93 ns after ``clk`` at the slow corner, and
the hop from each ``scan_out`` pin to the next chain flop takes 0.3 to
1.6 ns.

Fix
===

- The stitcher places each end gate at its ``scan_out`` pad or port, with a
  hop buffer at the last flop to take the long wire off its output, and the
  placement stage gives the end gates one ``sg13g2_buf_8`` of their own
  (``scan_en_end_buffer``) on the net that the pad or the port's buffer
  drives. On f18's floorplan the placement stage gave +1.569 ns on that
  path at slow with placement parasitics.
- In scan test the partition's ``scan_en`` has 45% of the period as input
  delay (the tester's 16 ns with the top's pad and tree) and ``scan_out``
  30% as output delay (the top's hop). Its sign-off configuration lists the
  registered ports at 60% by name and these two apart.
- ``make view-modes`` failed on the capture view once ``scan_en`` was free:
  the functional view gives its setup 0.78 and 0.80 ns higher, since with
  ``test_mode`` low the clock gates' test enable depends on it. A setup,
  hold, recovery or removal arc that is nowhere looser in the functional
  view now passes and is listed, since the top then checks the pin against
  a stricter bound. A second self-test shows that a mode view with one such
  arc 1 ns stricter fails.

The SPI reset waiver
====================

The chip's crossing entry of scheme "other" from ``rst_n`` and
``spi_ready`` gave the shift logic's reason (cleared while ``spi_cs_n`` is
high and released by its falling edge, timed as recovery against the first
``spi_sclk`` edge) to ``request``, ``held_*`` and the acknowledge
synchronizer as well. ``rst_n`` alone clears those and releases them at any
time against ``spi_sclk``. They now have an entry of their own, with the
condition that keeps them safe: ``bit_count`` stays cleared until the core
sets ``spi_ready``, so neither request can fire and the held registers keep
their values, and ``ack``, cleared by the core's synchronized reset, stays
0 until a request arrives.

Every other exception was read against its targets on f18's routed chip in
func at slow (every path between each pair of clocks, and from
``spi_cs_n``, ``rst_n`` and ``spi_mosi``). Three comments of the SDC were
narrower than their targets and now name them: the clock-crossing bounds
also take the scan chains' lockup hops between the domains, the bound from
``clk`` to ``spi_sclk`` also takes ``spi_ready`` into the shift logic's
clear, and the bound from ``rst_n`` also reaches the SPI registers that no
synchronizer releases. The partition has no exception but its mode
constants, and its other crossing entries' reasons hold for all their
targets.

After: f19 and f20
==================

Run f19 is a clean build of commit da44e8d at ``THREADS=8`` (61 minutes to
both GDS files), then the partition's sign-off (``-j 6 --record``) beside
the chip's build, ``make -k checks SCAN_STAGE=final`` beside the chip's
sign-off, and the chip's sign-off (``-j 8 --record``) after the partition's.

The partition gave SIGNOFF PASS, 29 passed, in 69 minutes: setup +1.466 ns
and hold +0.049 ns (shift and capture at fast), capture setup +8.718 ns at
slow, 10.75 mW, IR drop 0.042%, lines 98.9% and branches 99.2%, mutants
26 of 30 and 14 of 20. Every own check passed on both levels: flat timing
in all eight sessions, panel skew, clock report in func and capture (pixel
test branch +0.309 ns and SPI +0.082 ns against their partners at slow),
view-modes at three corners in shift and capture with both self-tests,
utilization, four-state, scan shift, antennas in process order, bonding,
keep-out and clock gating.

From ``scan_en`` in capture, read by ``scripts/scan_en_paths.tcl`` on f19's
final databases:

.. list-table::
   :header-rows: 1

   * - From ``scan_en``, capture
     - f18 slow
     - f19 slow
     - f19 typical
     - f19 fast
   * - Chip setup
     - -1.931 ns
     - +1.619 ns
     - +2.800 ns
     - +3.164 ns
   * - Chip hold
     - +0.752 ns
     - +0.844 ns
     - +1.205 ns
     - +1.394 ns
   * - Partition setup
     - +5.066 ns
     - +8.712 ns
     - +9.087 ns
     - +9.297 ns
   * - Partition hold
     - +1.409 ns
     - +0.651 ns
     - +0.372 ns
     - +0.220 ns

The chip's worst setup is now the path through ``scan_chain0_end`` to
``scan_out[0]`` at slow, and flat timing in capture reads the same
+1.619 ns there. The partition's worst hold is from ``scan_en`` through the
end gates to ``scan_out``, against its 0 ns minimum output delay.

The chip's sign-off failed one check, clocks, with 30 of 32 items: port
skew in func and bist at slow, where the three ``led_en`` registers arrive
0.511 ns after the mean against 0.5 ns::

   fail port_skew/func/slow_1p08V_125C/clk: 0.51149 ns (at most 0.5),
     u_core.u_panel_port.led_en[2]$_DFF_PN0_/CLK at 3.228, mean 2.717

They sit beside the north pads on buffers that the clock stage puts beside
far registers (``clkbuf_far_11`` to ``_13``), the last of 14 stages. Every
check before it had passed (bench, coverage, crossings, slack, electrical,
power, IR, gatesim, rtl and the rest); the run was ended before its mutants,
DRC and LVS, since the database had to change. Commit 3dae1f8 lets the
chip's ECO move the clock buffer of an output-port register later than
0.45 ns (in its own session, where led_en read 0.637 ns) one tree stage up.

Run f20 is f19's build folder in a clone at commit 3dae1f8: ``make
joplin_fsc.gds`` ran the chip's ECO again from f19's routed database (the
partition and every stage before the ECO unchanged), then the chip's
sign-off and ``make -k checks SCAN_STAGE=final``.

The ECO moved ``clkbuf_far_11`` to ``_13`` from
``clknet_5_10_0_clk_core_regs`` to ``clknet_4_5_0_clk_core_regs`` in its
first round (the led_en registers 0.637 to 0.639 ns after the mean of
2.799 ns in its session, 0.436 to 0.439 ns once routed again against that
session's 0.45 ns), and nothing else changed in the stages after it. The
chip's sign-off gave SIGNOFF PASS, 30 passed, in 80 minutes at ``-j 12``:

.. list-table::
   :header-rows: 1

   * - Chip, f20
     - slow
     - typical
     - fast
   * - Setup, func and bist
     - +0.169 ns
     - +0.193 ns
     - +0.233 ns
   * - Setup, capture
     - +1.620 ns
     - +2.834 ns
     - +3.195 ns
   * - Hold, capture
     - +0.195 ns
     - +0.130 ns
     - +0.080 ns

Hold over every mode +0.080 ns, 53.92 mW (clock 10.60 mW, pads 24.38 mW,
macros 11.13 mW), IR drop 0.35%, lines 99.7% and branches 98.9%, mutants 27
of 30 and 17 of 20, cell area 761,025 um2. The figures from ``scan_en`` are
f19's to the picosecond. Every own check passed again on f20's chip
(``make -k checks SCAN_STAGE=final``, flat timing with the partition of
f19), with the clock report at 0.736 ns of spread at slow and the test
branches at +0.309 ns (pixel) and +0.082 ns (SPI) against their partners.
The panel skew check passed with a spread of 0.571 ns at slow, above its
design target of 0.54 ns, which it notes and does not judge. Clock power
fell from 16.76 mW (f17) to 10.60 mW; the cause was not traced.

Not run: the release runs of either level, ``make handoff``, and a clean
build of commit 3dae1f8. Its stages before the chip's ECO have the same
inputs as at da44e8d, so ``make`` restarts at the ECO, as f20 did.
