============================================================================
f23 and f25: the kit's DRC decks on the layout, core ring and partition edge
============================================================================

The chip's GDS of commit 7d67a2f broke two of the kit's rules that
sign-off did not report: TM2.bR, the space beside wide TopMetal2 lines, at
the core ring, and M3Fil.c, the space from Metal3 fill to Metal3, inside
the partition's east edge. This record gives the runs that reproduced
them, the cause of each, the fixes, and the run of the fixed layout, in
which the kit's extra rules found a third rule broken at the bond pads.

f23: commit 7d67a2f, clean build
================================

``make -j 3 joplin_fsc.gds THREADS=8`` in a fresh checkout with an empty
build folder on a new machine (2026-12-27). The partition took about
13 minutes to its GDS, the chip 55 minutes after it.

The kit's main deck (``run_drc.py --disable_extra_rules --no_density``,
one process a table, five at once) ran 34 of its 37 tables on the chip's
GDS before it was stopped (the tables angle, offgrid and sealring did not
finish). It gave:

- ``M3Fil.c``: 2 markers in the top cell, first edge at (3,420.834,
  1,660.36) um, within 1 um of (3,421.55, 1,660.54) um;
- ``Pad.fR_M2`` to ``Pad.fR_TM2``: 1,114 markers where the kit's bond pads
  meet the kit's I/O cells (615 on Metal2, 95 on each of Metal3 to
  TopMetal1, 119 on TopMetal2), which sign-off notes and does not count;
- no ``TM2.bR`` marker, although the ring's two 10 um TopMetal2 lines run
  3 um apart over 3,515 um.

**TM2.bR.** The kit's deck writes the rule as a separation between
TopMetal2 and its own parts of 5 um and wider. The installed KLayout
(0.30.8) reports no marker for a separation between overlapping inputs:
the topmetal2 table passed a 200 um clip around the marker in deep and in
flat mode and a 1,167 um clip in deep mode, and the same construction in
KLayout's Python module (0.30.12) on flat regions gave no pair where the
space check of the merged layer gives one. The deck's
Metal1 to Metal5 rules of the same form (M1.e, M1.f, Mn.e, Mn.f) are as
blind: the metal1 and metaln tables passed two 0.5 um Metal2 lines 0.22 um
apart over 5 um (M2.e asks 0.24 um) and two 0.5 um Metal1 lines 0.20 um
apart (M1.e asks 0.22 um). The router keeps M1.e to Mn.f from the
technology LEF's spacing tables, which hold the same values; the LEF gives
TopMetal2 only its 2 um space, so nothing in the flow knew TM2.bR. The
core ring's grid script drew the ring's lines 3 um apart
(``add_pdn_ring -spacings 3.0``), and TopMetal2 draws its south and north
sides. The new own check ``make wide-space`` (``scripts/wide_space.py``)
states those rules as the rule table does; on f23's chip it found two
markers, 3.000 um at (2,094.00, 338.82) and (2,094.00,
3,849.42) um.

**M3Fil.c.** The partition spans x = 2,294.4 to 3,423.84 um in the chip;
the marker lies 2.29 um inside its east edge. The partition's core ends
10.08 um short of that edge, and its abstract's obstructions, the cover
that ``write_abstract_lef -bloat_occupied_layers`` draws, ended with the
database's shapes at the core's edge: ``RECT 0 0 1119.36 1357.02`` on
Metal1 to TopMetal1 of a 1,129.44 um wide outline. The partition's GDS has
its own fill up to 1 um from its edge, and the chip's fill keeps out of the
partition's whole outline. So the top router used the free strip over the
partition's fill: three nets of f23's chip (net16167, net16743, net18548)
have segments on Metal2, Metal3 and Metal4 inside it, and a Metal3
segment came closer than 0.42 um to a fill square. Wires that cross a fill square
touch it and make no M3Fil.c marker.

Fixes
=====

- Commit de9b0f5: the core ring's lines are 5 um apart and 3 um from the
  core, so that the outer line stays where it was, over 7 um inside the
  pads' inner edge.
- Commit 348e1c9: the partition's abstract obstructs Metal1 to TopMetal1
  over its whole outline (``abstract_cover_layers`` in the partition's
  setup, read by ``flow/scripts/abstract.tcl``). The timing views are
  unchanged: a slow view written with the change equalled f23's.

New own checks, each part of ``make checks`` with a self-test:

- ``make kit-drc`` (``scripts/kit_drc.sh``): every table of the kit's main
  deck with its recommended rules, and the kit's extra rules (the maximal
  deck) on 1,100 um tiles with 60 um of margin, since that deck runs on one
  thread in deep mode. On f23's partition the maximal deck over the whole
  layout took 4,172 s; on four clips it took about 1,600 s each and found
  the same: no marker outside the kit's cells. Markers inside the kit's own
  cells are listed and not counted, as are Pad.fR markers where the kit's
  bond pad meets its I/O cell.
- ``make wide-space`` (``scripts/wide_space.py``), as above.


f25: the fixed layout
=====================

``make -j 3 joplin_fsc.gds THREADS=8`` of commit 7a5b8ce (the fixes and
the new checks; the one commit after it changes only the CI script) in a
new checkout with an empty build folder, on a machine of the same kind,
from 00:55. The partition took 8 minutes to its GDS and views, the chip
37 minutes after it (detailed route 900 s, the two ECO routes 267 s and
286 s). An earlier build of the same inputs, f24, was cut off by a machine
stop before its checks ended; of it only the comparison of its
partition's placement with f23's, below, is used.

- The partition's abstract: ``OBS`` on Metal1 to TopMetal1 over
  ``RECT 0 0 1129.44 1357.02``, the whole outline.
- The chip's core ring: TopMetal1 and TopMetal2 lines 10 um wide and 5 um
  apart, as drawn by the grid stage.
- A probe of the chip's final DEF (routed points of every regular net, the
  ends and bends of its segments) found no point more than 1 um inside the
  partition's outline; with the outline grown by 5 um it found 58 nets,
  those that join the partition's pins.
- The flow's own final report of the chip: 33,213 standard cells,
  760,948 um2; worst setup at the slow corner in the functional mode
  +0.137 ns at ``pnl_data[0]``, ``clk`` registers +0.812 ns; hold
  ``clk`` +0.160 ns.

Two builds of the same partition inputs at ``THREADS=8`` differ: f23's and
f24's partitions had the same global placement, and six flip-flops of
``u_project.column_sum`` with a mirrored orientation after the place stage
(``5_place.def``), so each later stage differed. The place stage was found
repeatable at ``THREADS=2`` (commit 7d021bd); at 8 threads it is not.
f25's partition was not compared with either, since their build folders
were lost with the machine.

The kit's decks (``make kit-drc``)
----------------------------------

Partition, ``THREADS=2``: the main deck took 1,048 s and the extra rules
2,198 s (4 clips, 2 at a time). No marker counted; the main deck's 2,048
grid markers (``metal1_pin_Offgrid``) lie on the Metal1 pin shapes of the
kit's SRAM cell ``RM_IHPSG13_1P_BLDRV`` and are listed. ``KIT DRC PASS``.

Chip, ``THREADS=6``, beside the chip's sign-off run: the main deck took
3,208 s, the extra rules 5,502 s on 16 clips, 6 at a time.

- Main deck: no marker counted in its 37 tables. Listed and not counted:
  8,192 grid markers on the Metal1 pins of ``RM_IHPSG13_1P_BLDRV`` in the
  frame SRAMs, 2,048 in the partition's cell (counted by the partition's
  own run, which lists them as the kit's), and 1,114 ``Pad.fR`` markers
  wholly inside the bond pads and I/O cells. No ``M3Fil.c`` marker.
- Extra rules: 69 ``Pad.d1R`` markers counted, the kit's recommended
  11.2 um from a pad opening to Activ, first at (141.930, 547.997) um.
  Listed: 144 ``Pad.kR`` in the kit's bond pad's own cell
  ``bondpad_CDNS_701964819630`` and 3 ``Pad.d1R`` in ``bondpad_70x70``.
  ``KIT DRC FAIL: 69 marker(s)``.

A probe of the 69 markers (``klayout`` in Python, on the GDS and the
check's ``markers.tsv``) found each within 8 um of a bond pad and of the
I/O cell beside it: 37 at ``sg13g2_IOPadIn``, 16 at
``sg13g2_IOPadOut16mA``, 9 at ``sg13g2_IOPadVdd`` and 7 at
``sg13g2_IOPadVss``. The first marker's edge pair runs from the opening's
edge at x = 137.86 um to the Activ of ``sg13g2_IOPadVss`` at x = 146.00 um,
8.14 um. The floorplan places the kit's 70 um bond pad against each I/O
cell's outer edge (x = 140 um on the west side), as the kit's platform
script does, and the I/O cells draw Activ 6 um inside that edge. The
opening lies 35.7 um from the edge seal (x = 36.4 um), where Pad.dR
recommends 25 um, so the pads could move 3.06 um outward, with a metal
bridge to each I/O cell's pad pin; that has not been done. The floorplan
has placed the bond pads so since the first flow; the extra rules had not
been run on a whole chip before this run.

The wide-line space rules (``make wide-space``)
-----------------------------------------------

``THREADS=3``. Partition: no marker on any rule (the layout draws no
TopMetal2). Chip: no marker on any rule; TM2.bR judged 427 merged
TopMetal2 shapes, and 38 M3.e markers inside the kit's cells were listed.
``WIDE SPACE PASS`` at both levels.

The other own checks
--------------------

``make -k -j 2`` of the panel skew, clock report, flat timing, view
modes, utilization, four-state, scan shift, scan capture, strict antenna,
bonding, keep-out and clock-gating checks with ``SCAN_STAGE=final``, beside
the chip's sign-off run: every one passed, and each self-test among them
failed its broken input as it must.

- Panel skew: slow, latest -0.046 ns, earliest -0.634 ns, spread 0.588 ns
  (design targets 0.00 and 0.54 ns: the spread is above its target, which
  the check notes); fast, latest +0.212 ns, earliest -0.526 ns, spread
  0.739 ns (targets +0.35 and 0.78 ns). Limit 0.8 ns on every skew: met.
- Clock report: chip ``clk`` register spread 0.739 ns slow, 0.308 ns fast;
  in capture the pixel test branch lies +0.311 ns slow and +0.161 ns fast
  from the ``clk`` registers it exchanges data with (f22: +0.176 ns slow),
  the SPI branch +0.155 and +0.079 ns, within 0.8 ns; every level and mode
  passes.
- Flat timing: every session met. Scan shift: 2,987 bits through each
  chain, shift lengths 2,887, 2,887, 2,887 and 2,885. Scan capture: 3
  patterns, 32,718 positions compared, 1,920 masked, none mismatched.
- Strict antennas: no marker in 31 rules at either level (chip deck
  1,308 s). Utilization 52.0% chip, 51.1% partition. Bonding: longest wire
  2.692 mm, widest 41.7 degrees, no crossing. Keep-out: pass. Clock gating:
  75.1% chip, 81.2% partition.

Sign-off
--------

``make signoff-partition SIGNOFF_ARGS="-j 4 --record"`` once the
partition's GDS was written, then ``make signoff-chip SIGNOFF_ARGS="-j 5
--record"`` once the partition's run had passed, each beside the kit DRC
runs.

- Partition: SIGNOFF PASS, 29 passed; setup +1.469 ns, hold +0.047 ns
  (shift, fast); 10.75 mW; lines 98.9%, branches 99.2%; mutants 26 of 30
  and 14 of 20; 5,247 s.
- Chip: SIGNOFF PASS, 30 passed; setup +0.151 ns slow, +0.183 typical,
  +0.227 fast, at ``pnl_data[0]`` in the functional mode (worst
  register-to-register path +0.956 ns slow, from a frame SRAM's output);
  hold +0.081 ns (fast); capture setup +1.663 ns slow, +2.797 typical,
  +3.170 fast; 53.93 mW (clock 10.60 mW, pads 24.38 mW); IR 0.354%; lines
  99.7%, branches 98.9%; mutants 27 of 30 and 17 of 20; 5,269 s. Its drc
  check noted that it did not run the kit's extra rules (a design over
  10,000 cells) and that it left the kit's cells out as black boxes, and
  did not count 1,114 Pad.fR markers where a bond pad meets its I/O cell.
- ``runs/signoff.csv`` holds both levels' figures of these runs (the
  chip's count of endpoints under timing exceptions is 1,296 again).

What is still open
------------------

- The 69 ``Pad.d1R`` markers at the bond pads (above); ``make kit-drc``
  fails on the chip until they are mended.
- The release runs of both levels on f25's databases, and the hand-off.
- The panel's spread of 0.588 ns at the slow corner, above its design
  target of 0.54 ns.
