==================================
g1: stream-out, fill and seal ring
==================================

The GDS stage (``flow/scripts/gds.py``, ``fill.py``, ``sealring.sh``) was
tried on DEFs written from the clock-tree databases, with filler cells
placed as the routed flow places them.

Stream-out is held to the database: the script refuses to write a GDS if a
placed cell has no layout, if the instance or via counts differ from the
DEF's, or if a pin shape has no metal under it. A DEF with one via definition
renamed streamed without any warning from KLayout, 3,500 vias short; the
script refused it ("20482 vias in the def, 16982 in the layout"), and that
case is the stage's self-test (``make gds-selftest``).

The kit's density deck on the chip test stream passed every layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Limits
   * - Activ
     - 35.71%
     - 35 to 55%
   * - GatPoly
     - 19.71%
     - 15% or more
   * - Metal1
     - 46.32%
     - 35 to 60%
   * - Metal2 to Metal5
     - 42.16 to 52.42%
     - 35 to 60%
   * - TopMetal1, TopMetal2
     - 43.65%, 37.14%
     - 25 to 70%

Before Metal1 bars were added between the cell rails, one 800 x 800 um
Metal1 window read 23.2% against 25%. Without filler cells GatPoly was
10.5%, since the kit's fill cells carry the poly. Activ is only 0.7 points
over its floor.

Times at four threads: partition 17 s, chip 108 s with fill (318 MB), seal
ring 7 s, density deck 20 min on the chip. The kit's full DRC with the extra
rules on the partition test stream (no filler cells) took 44 min and showed
only NW.b and pSD.b in the gaps between cells and 2,048 off-grid Metal1 pin
markers inside the kit's own SRAM layout, which sign-off treats as a black
box.
