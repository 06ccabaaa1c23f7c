==================================================================
f8: the f7 flow on a replaced machine, SIGNOFF FAIL at the chip
==================================================================

The release runs that were to follow run f7 never finished: the machine
that held f7's build folder was replaced, and every build folder with it.
Run f8 repeated f7's flow in a fresh clone of commit 28945e2 (f7's flow
with two own rows added to ``signoff/pending``, no flow change), with an
empty build folder, ``make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --record"``,
started at 06:52 and ended at 08:20 (88 minutes).

Its databases are not f7's. f6 and f7 had repeated each other byte for
byte on one machine at eight threads; on the replaced machine, at the same
thread count and commit, placement and everything after it came out
different. The flow repeats on one machine at a fixed thread count, not
across machines, and every figure below is f8's own.

Verdicts::

   SIGNOFF PASS motion_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL joplin_fsc: 29 passed; failed: electrical

The tool's line for the failure, at the chip::

   slew at frame macro 5 A_DIN[42]: 0.7192 ns against 0.5952 ns (func, bist, shift at slow)

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - motion_est f8
     - joplin_fsc f8
   * - Setup slack, worst mode and corner (ns)
     - +1.591
     - +0.071 (func, slow)
   * - Hold slack (ns)
     - +0.054
     - +0.075
   * - Cell area (um2), utilization
     - 456,035
     - 774,756, 51.6%
   * - Placed cells
     - --
     - 33,907
   * - Workload power, of which clock (mW)
     - 10.739
     - 58.18, 14.82
   * - Static IR drop, worst rail
     - --
     - 0.424%

Own checks (``make checks`` in the same run)::

   slow: PANEL FAIL at slow   (earliest -0.857 ns, pnl_data[14] fall against pnl_clk rise)
   fast: PANEL PASS at fast   (earliest -0.603 ns)
   joplin_fsc slow: CLOCK FAIL at slow  (spread 0.849 ns: earliest u_core.u_gather.out_data[29] 3.005 ns,
                                         latest u_core.u_gather.g_band[1].aligner.enable[0] 3.854 ns)
   joplin_fsc fast: CLOCK PASS at fast
   FLAT FAIL   func and bist at slow: setup -0.252 ns at u_core.u_sequencer.residue[21]
   ANTENNA FAIL at joplin_fsc (process order): 24 markers in 4 rules
   UTIL, FOUR-STATE, SCAN-SHIFT (2887 2948 2881 2831), BONDING, keep-out, CLOCK_GATING (75.1%, 81.2%): PASS
   motion_est ANTENNA PASS

Diagnosis
=========

Slew at frame macro 5's ``A_DIN[42]``. The data register that the
macros' write data shares (``u_core.u_frame_store.g_macro[7].pin_din[42]``,
an ``sg13g2_sdfrbpq_2`` at (2020, 1725) um) drives about 330 um of wire to
several frame macros, a diode, buffers from placement and a scan input.
The ECO's repair of slew and capacitance sees only pin loads, and the
routed net read 0.72 ns at the macro pin against the SRAM's 0.5952 ns
(the smallest ``max_transition`` of its slow library). No other SRAM input
read over 0.52 ns.

Flat timing. The sequencer's longest path, about 10 ns of logic from
``plane_index[1]`` to ``residue[21]``, was repaired to +0.015 ns at global
route; routed extraction read it 0.26 ns worse. Sign-off's own timing read
the chip's worst setup at +0.071 ns and passed.

Register spread and panel skew both moved with the new layout: the ungated
register at ``u_gather.out_data[29]`` came out 0.85 ns ahead of the latest
register, outside any branch that the ECO delays, and the panel data ports
spread from -0.857 to +0.018 ns against ``pnl_clk`` at the slow corner.

Fixes
=====

- ECO (commit 75466a8): a net whose extracted slew at an SRAM input is
  within 10% of the SRAM's 0.5952 ns is split by a buffer halfway
  (``eco_macro_slew_margin 0.1``); a net that already has a diode gets no
  more in later rounds (f8's first round had put three diodes on each
  delay cell's net, 169 in all). On a copy of f8's routed chip (trial t6)
  the first ECO round split the ``A_DIN[42]`` net, the only one over the
  threshold. The own checks on t6 read as on f8: panel skew -0.857 ns at
  slow, register spread 0.857 ns at slow, flat setup -0.255 ns in func at
  slow. Trial t6's sign-off run did not finish: the machine was
  replaced again before it ended, and with it the run f9 that had started
  from commit 75466a8.
- The register spread and the panel skew are taken up by run f10 (record
  ``runs/f10_panel_eco.rst``), on this machine.
