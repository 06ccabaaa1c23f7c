==================================================================
f13: clean make signoff and release runs
==================================================================

Run f13 is one ``make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --record"`` in
a fresh clone of commit 9b9d9ad with an empty build folder, started at
21:30 on the machine of f11 and f12, followed by the release runs of both
levels on its databases. The commit holds f12's RTL and bench and adds the
ECO step that delays the ``pnl_clk`` register's clock when the panel data
lag it (commit 3bd9c35, tried as t9 on f12's routed chip).

Every stage up to routing read the same inputs as f12, and its databases
came out byte for byte f12's (``8_route.odb`` of both levels, compared with
``cmp``). The chip's ECO stage then gave a ``final.odb`` identical to trial
t9's, so the panel figures below are t9's, now through GDS and the full
sign-off.

Verdicts
========

``make signoff``::

   SIGNOFF PASS motion_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS joplin_fsc: 30 passed; not applicable: frozen, rebuilt, faults, record

Release runs (``signoff run signoff/LEVEL.toml --release -j 6``, in the
same clone)::

   SIGNOFF PASS motion_est: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS joplin_fsc: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release run started at 23:14 beside the chip's sign-off
and took 75 minutes. The chip's release run started at 00:58, ten minutes
before the chip's sign-off ended on its LVS check and wrote
``runs/signoff.csv``. Its record check runs last (03:00) and passed
17 of 17 figures against that file. The run went on beside ``make
handoff`` and a CI run, and its density deck alone took 52 minutes.

ECO
===

The first ECO round found the ``pnl_clk`` register's clock pin at
0.838 ns of slew and put a clock buffer beside it, as in f12. The second
round, on extracted wires, read the lag and put three clock buffers ahead
of the register::

   eco: panel skews at slow from 0.059 to 0.876 ns
   eco: panel data lag pnl_clk by 0.876 ns, its register's clock slew 0.838 ns is repaired first
   eco: panel skews at slow from -0.392 to 0.424 ns
   eco: panel data lag pnl_clk by 0.424 ns, 3 clock buffers ahead of u_core.u_panel_port.pnl_clk$_DFF_PN0_

The third round (shift mode, hold only) inserted 39 delay cells and left
no endpoint.

.. list-table::
   :header-rows: 1

   * - Figure
     - f12
     - f13
   * - Chip setup slack, sign-off, slow (ns)
     - -0.213 (``pnl_data[9]``)
     - +0.061 (panel outputs)
   * - Chip hold slack, sign-off (ns)
     - +0.083
     - +0.083
   * - Panel skew slow, earliest and latest (ns, limit 0.8)
     - -0.392, +0.423
     - -0.697, +0.119
   * - Panel skew fast, earliest and latest (ns)
     - -0.308, +0.534
     - -0.441, +0.401
   * - Spread slow and fast (design targets 0.54, 0.78)
     - 0.816, 0.842
     - 0.816, 0.842
   * - Flat timing, six sessions
     - fails func and bist at slow (-0.243 ns)
     - passes
   * - Register spread on ``clk``, chip, slow and fast (ns)
     - 0.722, 0.314
     - 0.722, 0.314
   * - Chip standard cells, area (um2)
     - 760,705 (sign-off)
     - 760,776 (sign-off)

Own checks
==========

From ``make signoff`` on f13's databases (``build/checks.log``)::

   slow: panel skew at slow: latest +0.119 ns (design target +0.30), earliest -0.697 ns, spread 0.816 ns (design target 0.54)
   fast: panel skew at fast: latest +0.401 ns (design target +0.45), earliest -0.441 ns, spread 0.842 ns (design target 0.78)
   slow: PANEL PASS at slow
   fast: PANEL PASS at fast
   joplin_fsc slow: CLOCK PASS at slow    (clk spread 0.722 ns, panel group 0.288 ns)
   joplin_fsc fast: CLOCK PASS at fast    (clk spread 0.314 ns, panel group 0.126 ns)
   motion_est slow: CLOCK PASS at slow    (clk spread 0.358 ns)
   motion_est fast: CLOCK PASS at fast    (clk spread 0.176 ns)
   FLAT PASS
   UTIL PASS: motion_est utilization 51.1% within 50.0% to 54.0%
   UTIL PASS: joplin_fsc utilization 52.0% within 50.0% to 54.0%
   FOUR-STATE PASS: no control output unknown in 3000 cycles after reset
   SCAN-SHIFT PASS: 3000 bits through each chain, shift lengths 2887 2900 2887 2873
   motion_est: ANTENNA PASS: no marker in 31 rules
   joplin_fsc: ANTENNA PASS: no marker in 31 rules
   BONDING PASS: 95 wires, longest 2.692 mm, widest 41.7 deg, closest 63.2 um, 0 crossings
   CLOCK_GATING PASS motion_est: share 81.2% against a minimum of 80%
   CLOCK_GATING PASS joplin_fsc: share 75.1% against a minimum of 74%

The keep-out check passed every item on the abstract and the GDS clip.
Flat timing passed in all six mode and corner sessions with no
unannotated or unconstrained endpoint. The process-order antenna check
passed at both levels, so the item that stood pending since f5 is met on
this layout; the frame-macro gate that read 209.4 in f11 has no marker, as
in f12, whose chip wiring up to the ECO was the same.

Not met: the spread of the panel skews, 0.816 ns slow and 0.842 ns fast,
against design targets of 0.54 and 0.78 ns. Every skew meets the limit of
0.8 ns.

Mutation check
==============

The chip's sign-off caught 27 of 30 mutants over all modules and 17 of 20
in control logic (bars 85% and 70%). Mutant 10 was set aside by the tool's
rule, without proof, and redrawn; f12's run had left it a survivor when
its proof did not finish. The survivors are 16, 20 and
29 over all modules and 90, 94 and 111 in control logic, the same as in
f12; the record "Survivors of the chip's mutation check" traces each of them to the pins.

The partition's release run caught 26 of 30 mutants over all modules and
14 of 20 in control logic, both at their bars (85% and 70%).

Hand-off
========

``make handoff THREADS=8`` in the same clone, after the chip's sign-off,
wrote 28 files into ``build/handoff/`` with every keep-out check item
passing: GDS, LEF, netlist, Liberty and SPEF for each corner and one SDC
for each mode at both levels, and the keep-out abstract, clip and picture.
The checksums of the layouts, from ``build/handoff/sha256.txt``::

   d33d9f17bae6ce792560a360a068ee82da899753e542133686ef4c110f62ea25  joplin_fsc/joplin_fsc.gds
   46579340ec3f8062420d71b3542bc2d14bc90f627a6ba6093d93385fcfcf1aec  motion_est/motion_est.gds
   3aee28a35c2389ef78fdc1f4db762c5cd9755679c0de7c2ebef660a88fc8b2d0  keepout/joplin_fsc_keepout_clip.gds

Known fault
===========

While f13 ran, a bench case written from the interface specification
found that, with ``CTRL.DISP_EN`` clear and no frame shown since
``rst_n``, a frame that starts before the previous accepted frame's
vectors are done overwrites that frame's shadow vectors. f13's RTL holds
the fault, and sign-off's bench runs do not include the case; the record
"Survivors of the chip's mutation check" describes it, and ``make
bench-misses`` runs it as a listed miss.
