=====================================================
f1: both levels to GDS, and the first full sign-off
=====================================================

Run f1 built both levels from a clean build folder with ``make
joplin_fsc.final`` and ``make joplin_fsc.gds`` at eight threads, at the flow
of commit f178e23, and then ran ``signoff run`` in full on each level and
``make checks SCAN_STAGE=final``. The build was restarted from the stage that
changed four times on the way, each for a fault the run showed:

- The chip's hold stage stopped on a path with no capturing clock in the
  slack summary (``get_property NULL``); the summary now counts it as
  unclocked.
- Hold repair at the chip's global route, on global-route parasitics, ran
  single-threaded for over 20 minutes rerouting after each buffer; the chip
  now repairs hold there on placement parasitics.
- The chip's ECO loaded both corners, which mixes the forwarded clock's
  latency, and set out to repair -1.55 ns of false hold on the panel outputs;
  those outputs are now kept out of its repair.
- The chip's ECO then placed about one hold buffer a minute against 135
  endpoints under incremental global routing, so its round was left out.
  The hold misses it would have mended are listed below.

The partition's sign-off also found its netlist unreadable (a hand-built
clock buffer shared its name with a net); the final stage now renames such
cells, and the partition's final stage, views and GDS were rebuilt. Stages
whose scripts changed only in what the chip uses (the panel ports, the
slack summary's wording) were not rebuilt for the partition.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - motion_est
     - joplin_fsc
   * - Synthesis to power grid
     - 30 s
     - 60 s
   * - Placement with scan stitching
     - 123 s
     - 280 s
   * - Clock tree
     - 83 s
     - 217 s
   * - Hold, three sessions
     - 51 s
     - 68 s
   * - Global route with repair and antennas
     - 44 s
     - 106 s
   * - Detailed route with antenna rounds
     - 519 s
     - 1,532 s
   * - ECO, two rounds
     - 346 s
     - 69 s (skipped)
   * - Final views, GDS
     - 21 s, 32 s
     - 44 s, 61 s
   * - ``signoff run``, whole
     - 19 min
     - see below

Partition
=========

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 1,129.44 x 1,357.02 um, 1,109.28 x 1,334.34 um
   * - Cells placed, cell area, utilization
     - 19,909, 459,226 um2, 51.3%
   * - Scan chains
     - 1,196 / 1,195 / 1,195 / 1,195 flops, 7 lockup latches, 64 hop buffers
   * - Setup slack, slow / typical / fast (every mode)
     - +0.879 / +2.179 / +2.936 ns
   * - Hold slack, slow / typical / fast
     - +0.119 / +0.071 / +0.039 ns
   * - Clock latency, skew, slew (sign-off)
     - 1.527 ns, 0.239 ns, 35.8 ps
   * - Power on the workload, IR drop
     - 17.36 mW, 0.039% (0.47 mV)
   * - Wire, vias, router violations, DRC
     - 933,274 um, 128,687, 0, 0
   * - ECO
     - 41 hold buffers in the first round (216 nets rerouted), 2 in the
       second

The sign-off verdict was FAIL with 26 checks passed: ``gatesim`` and
``mutants`` failed. The mutation bar was met afterwards by the bench changes
of run m1. The gate-level simulation fails in two ways, both listed as
pending:

- From random starts 2 and 3 on the synthesized partition, the chip RTL
  around it showed ``spi_miso`` at 1 before the first transfer. The SPI
  shift logic's asynchronous clear is already low at time 0, so the
  two-state simulation sees no falling edge and keeps the random value; a
  cell's clear is level-sensitive and would clear it.
- On the final netlist, ``scan_out`` is not low while ``rst_n`` is low,
  because each chain's last flop is a data register without reset. Gating
  each chain end with ``scan_en`` in the stitcher would hold it low; that
  change has not been run.

Chip
====

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 4,188 um square, 3,477.6 um square
   * - Cells placed, cell area, utilization
     - 36,696, 749,037 um2, 51.9% (partition footprint counted as macro)
   * - Scan chains
     - 2,887 flops each over both levels (spread 0.0%), 9 lockup latches
       at the top, 110 hop buffers
   * - Global route
     - 6.38% of resources, no overflow
   * - Detailed route
     - 2,938,770 um, 267,081 vias, no violation after the antenna rounds
   * - Flow timing at slow, extracted
     - ``clk`` +0.199 ns setup, ``pnl_*`` +0.211 ns setup, hold -0.138 ns
   * - Panel data-to-clock skew (own check)
     - 0.762 ns slow, 0.543 ns fast, limit 0.8 ns, target 0.3 ns missed
   * - Register spread on ``clk`` (own check)
     - 2.078 ns slow, 1.327 ns fast, against its own 0.8 ns
   * - Flat timing, both levels (own check)
     - setup met in every mode and corner; hold -0.535 ns fast and
       -0.138 ns slow at five endpoints (frame-store read registers' scan
       inputs and the SRAM side), in every mode
   * - Scan shift simulation, final netlists
     - pass, 2,987 bits through each chain
   * - Four-state check, synthesized netlists
     - pass, no control output unknown in 3,000 cycles after reset
   * - Utilization (own check)
     - 51.3% partition, 51.9% chip, both within 50 to 54%

Chip sign-off
=============

``signoff run signoff/joplin_fsc.toml --record`` had passed lock, design,
size, structure, crossings, placement, antenna, grid, bench, parasitics,
corners, macros, constrained, coverage, exceptions, power, routing, IR drop
(within the 2.0% limit) and mutants (with the bench of run m1) when this
record was written, 68 minutes in. Of DRC, the front-end, back-end and well
decks had finished: the back end marked 1,114 Pad.fR shapes, the kit's bond
pad against its I/O cell, which sign-off notes and does not count, and the
others marked nothing. LVS then passed (26 of 26 items, 70 minutes in). The
density rules were still running when the session stopped, so the run has no
verdict. It had failed:

- ``slack``: hold only. In func and bist, -0.061 ns slow and -0.075 ns at
  the typical and fast corners at frame-macro data inputs (7 to 30
  endpoints), the misses that the chip's ECO round would have mended.
  Setup is +0.299 ns slow, +0.350 ns typical and +0.417 ns fast, the panel
  outputs included.
- ``electrical``: 28 placement buffers on frame-macro data nets drive up to
  517 fF (limit 300 fF) after the antenna diodes, and the SPI clock's root
  buffer drives 16 sinks.
- ``clocks``: four frame-store read registers' clock pins at 321 ps slew at
  the typical corner (limit 150 ps).
- ``gatesim``: the final netlist fails every run on ``scan_out`` during
  reset, as at the partition; the synthesized netlist passes all ten runs.
- ``rtl``: 124 registers of the gather's band-1 aligner differ from the RTL,
  and 8 of its select registers have no partner. The synthesized netlist
  passes all ten bench runs at gate level and equals the final netlist, so
  the difference lies in how the RTL reader and synthesis take the aligner's
  selects; it has not been analysed yet.
- ``equiv``: the partition's scan inputs, rewired by the stitcher, differ
  from the synthesized netlist; ``[[inserted]]`` takes only the chip's own
  ports.
- ``sdc``: the shift-mode budgets counted from the registers' mean arrival,
  where sign-off reads them against the clock pin. The constraints were
  corrected after the run, and ``--only sdc,electrical,slack`` on the same
  layout then passed ``sdc`` and showed what the correction exposes: the
  tester drives inputs 2 ns after the ``clk`` pin while their registers are
  clocked about 3 ns later, so shift-mode hold misses by -0.822 ns at 30
  inputs at the slow corner. The layout was not rebuilt with the corrected
  constraints.

The partition's failed run also fails the chip's ``levels`` check. Each item
is listed in ``signoff/pending`` with its cause.
