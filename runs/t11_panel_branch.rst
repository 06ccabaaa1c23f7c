==========================================================
t11: the designed panel branch on run f13's placement
==========================================================

Trial t11 took run f13's placed chip (``5_place.odb`` of commit 9b9d9ad, the
release 1.0 RTL) and rebuilt it from the clock stage with the new panel
branch of ``flow/joplin_fsc/clock.tcl`` and the new panel constraints
(flex in the output delays, duty-cycle error in the uncertainty towards
``pnl_clk``). Trials t10 and the first steps of t11 settled the branch's
shape at the clock stage. Figures are from ``scripts/panel_skew.tcl`` and
``scripts/clock_report.tcl`` at the corner named, one corner a session,
and from the grt stage's slack summary. The ECO stage was not reached with
the branch as committed.

Cause
=====

In release 1.0 the tree builder grew a generic tree under the panel delay
cell, the clock stage patched its leaves with chains of buffers to equalise
them, the divider's clock came from an ``sg13g2_inv_2`` at the branch root
driving 280 fF, and the ECO step added clock buffers ahead of the
``pnl_clk`` register when the routed data lagged. A clean rebuild on
another machine spread the registers' clock arrivals over 0.549 ns and
missed panel setup by 0.142 ns (record x1). Some ports' registers drove
their pads directly and others through a buffer that the placer's repair
had added, which alone put the east ports 0.2 ns behind the north ones in
the first t10 trial.

Fix
===

The panel registers and the divider are taken off the clock net before the
tree is built. After it, the clock stage builds a binary tree over the two
rows of registers (four leaves a row, nodes at equal wire to both halves
measured round the keep-out, the same repeaters on every edge of a level),
hangs the divider's inverter beside the divider on the east trunk three
stages above the registers, and gives every panel output one
``sg13g2_buf_8`` beside its register, kept through the repairs. The delay
cell of the RTL stands at the branch's root.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - f13, clock stage
     - t11, clock stage
     - t11, global route
     - t11, routed
   * - Panel registers' clock spread, slow
     - 0.301 ns
     - 0.045 ns
     - --
     - --
   * - Panel skew at slow, latest / earliest / spread
     - --
     - -0.028 / -0.603 / 0.575 ns
     - -0.034 / -0.601 / 0.568 ns
     - -0.185 / -0.741 / 0.556 ns
   * - Panel skew at fast, latest / earliest / spread
     - --
     - +0.327 / -0.417 / 0.743 ns
     - +0.326 / -0.419 / 0.745 ns
     - +0.152 / -0.571 / 0.723 ns
   * - Panel setup slack, slow / fast (new constraints)
     - --
     - +0.108 / +0.092 ns
     - +0.114 / +0.094 ns
     - +0.244 / +0.256 ns

The global-route column reads ``7_grt.odb`` on placement parasitics; the
grt stage's own summary on global-route parasitics gave +0.058 ns of panel
setup and +0.074 ns on ``clk`` (f13's same summary, under the old
constraints: -0.394 and -0.025 ns). The routed column reads ``8_route.odb``
with the route stage's extracted SPEF.

These figures are with the divider fed through two repeaters. Routing moved
the data 0.15 ns further ahead of ``pnl_clk``, to an earliest skew of
-0.741 ns, and the ECO step then stopped when its guard for early ports
tried to weaken one of the new output buffers (dont_touch). The branch
was committed with one repeater, which the clock-stage trial with one
repeater put 0.11 ns later (latest +0.083 ns, earliest -0.495 ns at slow),
and the guard now leaves those buffers alone. That variant was not routed
in this trial; run f14 builds it.

The trial also read the clock report at the clock stage: the core
registers' spread was 1.490 ns there (f13: 1.424 ns), which the ECO's
branch balancing brings within 0.8 ns in the full flow.
