==================================================================
f12: video input fix, clean make signoff, panel setup short
==================================================================

Run f12 is one ``make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --record"`` in
a fresh clone of commit 0c624b0 with an empty build folder, started at
16:29 on the machine of f11. The commit adds the video input fix (a pixel
on the same ``vid_pclk`` edge as a ``vid_vs`` edge starts the new frame)
and the ``drops`` bench run to f11's flow. At 17:05, while the chip was
being placed, the clone was moved on to commit 4fcf8b1, which changes only
``tb/joplin_tb.sv`` (bench cases for the pixel on the ``vid_vs`` edge), so
that the chip's sign-off read the final bench. No input of a flow stage
changed.

The partition's RTL is f11's, but its databases are not byte for byte
f11's (the netlists differ in the order of scan nets and some names), so
every partition figure below is f12's own.

Verdicts
========

``make signoff``::

   SIGNOFF PASS motion_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL joplin_fsc (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

Release run of the partition, on f12's databases (``signoff run
signoff/motion_est.toml --release -j 6``, started at 18:02 beside the
chip's sign-off)::

   SIGNOFF PASS motion_est: 30 passed; not applicable: frozen, rebuilt, levels, faults

The chip's release run was started beside the chip's sign-off at 18:12 and
stopped at 18:50, once the chip's sign-off had failed its slack check, to
give the machine to the ECO trial below.

The chip's failure::

   fail output_setup/func/slow_1p08V_125C: -0.21313 ns (at least 0), u_core.u_panel_port.pnl_data[9]$_DFFE_PN0P_/Q to pnl_data[9]; 25 of 41 endpoints miss, by 3.577 ns in all
   fail output_setup/func/typ_1p20V_25C: -0.043183 ns (at least 0), u_core.u_panel_port.pnl_data[9]$_DFFE_PN0P_/Q to pnl_data[9]; 18 of 41 endpoints miss, by 0.4713 ns in all

and the same in bist mode. Flat timing fails on the same paths (func and
bist at slow: -0.243 ns, 28 endpoints), and the panel skew script reads a
lag where f11 had a lead::

   slow: panel skew at slow: latest +0.423 ns (design target +0.30), earliest -0.392 ns, spread 0.816 ns (design target 0.54)
   fast: panel skew at fast: latest +0.534 ns (design target +0.45), earliest -0.308 ns, spread 0.842 ns (design target 0.78)

Diagnosis
=========

The clock stage matches ``pnl_clk`` to the panel data by a chain of
buffers ahead of the ``pnl_clk`` divider register, sized from the skew at
placement. In f11 it read +0.286 ns and built a chain of 14 buffers, which
also drove the register's clock pin with a sharp edge. In f12 it read
-0.259 ns before matching, within a stage of its aim, and built no chain,
so the divider's ``sg13g2_inv_2`` drove the register's clock pin alone
over a long wire. On routed wires that pin had 0.838 ns of slew; the
first ECO round put a clock buffer beside it (0.57 ns at slow), and the
skews moved from 0.059 to 0.876 ns to -0.392 to +0.423 ns. The ECO only
delayed ports that lead, so nothing pulled the lagging data back, and
the panel outputs missed their 4.5 ns setup by 0.213 ns at the slow
corner.

Fix (commit 3bd9c35, ECO, on the routed database): when the latest panel
port lags ``pnl_clk`` by more than 0.10 ns at the slow corner, and the
``pnl_clk`` register's clock slew is already repaired, clock buffers go
ahead of that register, counted at 0.10 ns a stage (the f11 chain's
measured stage) and bounded so that the earliest port stays within
0.74 ns. That round then leaves the leading ports to the next round, which
reads the result on extracted wires. The cause itself sits in the clock
stage, whose placement estimate missed the inverter's slow edge by about
0.6 ns; a buffer beside the ``pnl_clk`` register whenever no chain is kept
would remove it there, and is not yet written.

Trial t9 ran the ECO stage with this fix (three rounds, eight threads) on
a copy of f12's routed chip, then the final stage, the panel skew and
clock reports, flat timing in all six sessions, and ``signoff run --only
slack,corners,electrical,clocks`` on the result. The first round left the
lag alone while the ``pnl_clk`` register's clock slew was 0.838 ns, and
put the buffer beside it as f12 did; the second put three buffers ahead of
the register::

   eco: panel skews at slow from 0.059 to 0.876 ns
   eco: panel data lag pnl_clk by 0.876 ns, its register's clock slew 0.838 ns is repaired first
   eco: panel skews at slow from -0.392 to 0.424 ns
   eco: panel data lag pnl_clk by 0.424 ns, 3 clock buffers ahead of u_core.u_panel_port.pnl_clk$_DFF_PN0_

   PASS  slack        57 of 57 items passed
   PASS  corners      15 of 15 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       27 of 27 items passed
   figures: setup_slack_ns=0.060607 hold_slack_ns=0.083461
   FLAT PASS (all six sessions)

.. list-table::
   :header-rows: 1

   * - Figure
     - f12
     - t9
   * - Panel output setup at slow, sign-off (ns)
     - -0.213
     - +0.061
   * - Panel output setup at typical (ns)
     - -0.043
     - +0.129
   * - Panel skew slow, earliest and latest (ns, limit 0.8)
     - -0.392, +0.423
     - -0.697, +0.119
   * - Panel skew fast, earliest and latest (ns)
     - -0.308, +0.534
     - -0.441, +0.401
   * - Spread slow and fast (design targets 0.54, 0.78)
     - 0.816, 0.842
     - 0.816, 0.842
   * - Chip hold slack, sign-off (ns)
     - see below
     - +0.083
   * - Register spread on ``clk``, slow and fast (ns)
     - 0.722, 0.314
     - 0.722, 0.314

The three buffers moved the skews by 0.27 ns, close to the 0.30 ns that
they were counted at. The spread is unchanged: the buffers move every port
alike, and the leading ports had no room left to be delayed within the
round. t9 is a trial: its database did not go through the GDS stage, DRC,
LVS or the full sign-off, and the fix reaches a signed-off chip only
through the next clean ``make signoff``.

Other results
=============

Own checks on f12's databases, from ``make signoff``::

   slow: PANEL PASS at slow     (limit 0.8 ns on every skew; latest +0.423, earliest -0.392)
   fast: PANEL PASS at fast     (latest +0.534, earliest -0.308)
   CLOCK PASS at slow and fast at both levels (chip clk spread 0.722 ns slow, 0.314 ns fast; panel group 0.288 and 0.126 ns)
   FLAT FAIL (func and bist at slow: -0.243 ns on pnl_data; the other four sessions pass)
   UTIL PASS: motion_est utilization 51.1%, joplin_fsc utilization 52.0%
   FOUR-STATE PASS: no control output unknown in 3000 cycles after reset
   SCAN-SHIFT PASS: 3000 bits through each chain, shift lengths 2887 2900 2887 2873
   motion_est: ANTENNA PASS: no marker in 31 rules
   joplin_fsc: ANTENNA PASS: no marker in 31 rules
   BONDING PASS: 95 wires, longest 2.692 mm, widest 41.7 deg, closest 63.2 um, 0 crossings
   keep-out check on the abstract and the GDS clip: every item passes
   CLOCK_GATING PASS motion_est: share 81.2%; CLOCK_GATING PASS joplin_fsc: share 75.1%

The process-order antenna check passes at the chip for the first time: on
this layout the frame-macro gate that read 209.4 in f11 and 201.6 in f7
has no marker. Its margin depends on the chip's wiring at that pin, so the
item stays pending until a signed-off run passes it.

Every other check of the chip passed, DRC, LVS, gate-level simulation,
bench (eleven runs), coverage (99.7% of lines, 98.6% of branches) and
mutants among them. The mutation check caught 26 of 30 over all modules:
mutant 10's proof did not finish on the loaded machine, as in f11's
release run, and the ``drops`` run's catch of the ``DROP_COUNT``
saturation kept the check at its bar. Chip workload power 55.46 mW (clock
12.15 mW), static IR drop 0.39%, cell area 760,705 um2, hold +0.083 ns.

Two CI runs from clean clones with an empty HOME passed all 14 steps on
the same machine while f12 ran: commit 4fcf8b1 in 2,846 s and commit
c66cbb7 in 3,040 s. Their chip mutants caught 27 of 30 over all modules
(mutant 10 set aside by rule) and 17 of 20 in control logic.

Not done: a run with the ECO fix through sign-off, the chip's release run
and ``make handoff``. They are the next run's work.
