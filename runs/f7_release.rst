=====================================================================
f7: one clean make signoff, SIGNOFF PASS at both levels; release 1.0
=====================================================================

Run f7 built and signed off both levels with one ``make signoff THREADS=8
SIGNOFF_ARGS="-j 6 --record"`` in a fresh clone of commit 60e42a9, with an
empty build folder, started at 04:40 and ended at 06:22 (102 minutes).
Nothing was restarted. The partition reached GDS in 9 minutes and signed
off in 33; the chip, built beside the partition's sign-off, reached GDS in
35 minutes and signed off in 55 (DRC at 49 minutes, LVS at 53), with the own
checks beside it (30 minutes, the antenna deck on the chip's GDS 23 of
them). The
recorded figures (``runs/signoff.csv``) were committed as b16dc6f, and the
release runs of both levels followed in the same clone and build folder:
see the last section.

The flow repeats exactly at a fixed thread count: the chip's clock-tree,
global-route and routed databases of f7 are byte for byte those of f6, and
the partition's final database and views too. The chip's ECO is the one of
trial t5 (record ``runs/e2_chip_eco.rst``), and its sign-off figures equal
t5's.

Verdicts::

   SIGNOFF PASS motion_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS joplin_fsc: 30 passed; not applicable: frozen, rebuilt, faults, record
   N/A   record       15 figures were written to runs/signoff.csv, not compared

``make signoff`` itself ended with an error, because one own check failed:
antennas in process order at the chip (below). Every other own check passed.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - motion_est f7
     - joplin_fsc f6
     - joplin_fsc f7
   * - Sign-off verdict
     - PASS (29 checks)
     - FAIL (28 passed; electrical, clocks)
     - PASS (30 checks)
   * - Setup slack, worst mode and corner (ns)
     - +1.589
     - +0.167
     - +0.167 (func and bist, slow)
   * - Hold slack, worst mode and corner (ns)
     - +0.055
     - +0.071
     - +0.066 (shift, fast)
   * - Cells after synthesis (sign-off count), placed cells
     - 11,072, 18,741
     - 16,569, 33,138
     - 16,569, 33,978
   * - Cell area (um2), utilization by the plan's definition
     - 456,019, 51.1%
     - 756,937, 52.0%
     - 773,368, 52.1%
   * - Workload power, of which clock (mW)
     - 10.74, 4.44
     - 52.05, 8.71
     - 56.95, 13.61
   * - Static IR drop, worst rail (limits 1% and 2%)
     - 0.042%
     - 0.35%
     - 0.40%
   * - Largest clock-pin slew, typical (ps, limit 150)
     - 56
     - 219
     - 144
   * - Register spread on ``clk``, clock report, slow and fast (ns, limit 0.8)
     - pass
     - 1.218, 0.526
     - 0.796, 0.353 (panel group 0.271, 0.120)
   * - Panel data-to-clock skew, slow and fast (ns, limit 0.8)
     - --
     - -0.768, -0.564
     - -0.768, -0.564
   * - Coverage, lines and branches
     - 98.9%, 99.2%
     - 99.7%, 98.6%
     - 99.7%, 98.6%
   * - Mutants caught, all and control
     - 86.7%, 70%
     - 86.7%, 85%
     - 86.7%, 85%

The ECO's branch buffers cost 4.9 mW of clock power (8.7 to 13.6 mW) and
16,431 um2 of cells (+2.2%): about 600 ``sg13g2_buf_8`` ahead of 233 gates
and one channel root. That is the price of holding the register spread to
0.8 ns by delaying the early branches after routing; building the tree
with the gates hung at their registers' arrival would not pay it, and is
not done.

Own checks on the f7 databases (``make checks``, run by ``make signoff``)::

   slow: PANEL PASS at slow          (latest +0.023 ns, earliest -0.768 ns, spread 0.791 ns)
   fast: PANEL PASS at fast          (latest +0.261 ns, earliest -0.564 ns, spread 0.825 ns)
   joplin_fsc slow: CLOCK PASS at slow
   joplin_fsc fast: CLOCK PASS at fast
   FLAT PASS                         (func, bist, shift at slow and fast: no setup or hold miss)
   UTIL PASS: joplin_fsc utilization 52.1% within 50.0% to 54.0%
   UTIL PASS: motion_est utilization 51.1% within 50.0% to 54.0%
   FOUR-STATE PASS: no control output unknown in 3000 cycles after reset
   SCAN-SHIFT PASS: 3064 bits through each chain, shift lengths 2887 2964 2855 2841
   motion_est: ANTENNA PASS: no marker in 31 rules
   joplin_fsc: ANTENNA FAIL: 12 markers in 6 rules       (largest ratio 201.6)
   BONDING PASS: 95 wires, longest 2.692 mm, widest 41.7 deg, 0 crossings
   keepout_check: all passed; keepout_clip_check: all passed
   CLOCK_GATING PASS joplin_fsc: share 75.1% against a minimum of 74%
   CLOCK_GATING PASS motion_est: share 81.2% against a minimum of 80%

The one failing own check is the process-order antenna check at the chip:
one gate inside frame macro 3, under its ``A_BIST_ADDR[3]`` pin, at 201.6
against 200 (f6 200.7). On trial t4, whose route at that pin f7 repeats,
the deck gives the parts: Metal2 200.73, Metal1 0.91, Via1 and Via2 0.36
each, and no diode joined. The marker's two gate polygons measure
0.2009 um2, the gate area that the macro's LEF gives (0.20085 um2), so
about 40 um2 of Metal2 is joined to the gate. The router's check, run on
the t5 database with the gate area added on Metal2 (an edit of the model in
a scratch session, not a flow change), reads the chip's own Metal2 at that
pin as a ratio of 1.37 (0.28 um2). Derived from these two readings, the macro's own Metal2 alone stands at about 199.4 on this pin,
against the 10.63 um2 of Metal2 that its LEF declares; and since the LEF
joins the gate only at Metal3, the router never checks Metal2 there. Any
wire of the chip's on Metal2 at that pin tips it over 200 unless a diode is
joined on Metal2, and no cell may stand within the macros' 20 um halo: the
net's diode from global routing stands 32 um away and is joined above
Metal2. A fix needs a diode at that pin inside the halo (a narrower halo on
the macros' pin edge), a floorplan change that this release does not make.
The kit's antenna deck, which sign-off runs, passes the chip. The item stays
open in ``signoff/pending``.

Release runs
============

In the same clone and build folder, after ``make signoff`` and the commit of
the recorded figures (b16dc6f)::

   signoff run signoff/motion_est.toml --release -j 4 --out build/signoff_release/motion_est
   signoff run signoff/joplin_fsc.toml --release -j 8 --out build/signoff_release/joplin_fsc

These release runs never finished: the machine that held the f7 build
folder was replaced while they ran, and every build folder with it. Runs
f8 to f11 followed on replaced machines (records ``runs/f8_new_machine.rst``
and ``runs/f11_signoff.rst``).
