"""Writes a small layout that the kit DRC check must fail, and a stand-in
for a kit library whose cell the check must list and not count.

usage: python kit_drc_fill_space.py OUT.gds KIT.gds

In the layout's top cell: a Metal3 wire and a Metal3 fill square 0.30 um
apart, where the main deck's M3Fil.c asks for 0.42 um, and two Metal3 fill
squares 0.30 um apart, where the extra rules' M3Fil.b asks for 0.42 um. The
second pair straddles the line between the extra rules' two clips (the
layout is 2,200 um wide, so scripts/kit_drc_tiles.py cuts it at
x = 1,100 um), and must be counted once. Two instances of an own cell
(kit_drc_bad_VIA_1) hold a Metal3 square of 0.04 um2, under the minimum
area, which counts once; two instances of kit_cell_small, which KIT.gds
also holds, draw the same square, which is listed as the kit's.
"""
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("kit_drc_bad")
metal3 = layout.layer(30, 0)
filler = layout.layer(30, 22)
# a 20 um wire, 0.5 um wide, and a 2 um fill square 0.30 um above it
top.shapes(metal3).insert(kdb.DBox(0.0, 0.0, 20.0, 0.5))
top.shapes(filler).insert(kdb.DBox(5.0, 0.8, 7.0, 2.8))
# two 2 um fill squares 0.30 um apart, on either side of x = 1,100 um
top.shapes(filler).insert(kdb.DBox(1097.85, 10.0, 1099.85, 12.0))
top.shapes(filler).insert(kdb.DBox(1100.15, 10.0, 1102.15, 12.0))
# a wire at the far end, so that the layout is 2,200 um wide
top.shapes(metal3).insert(kdb.DBox(2180.0, 0.0, 2200.0, 0.5))
# an own cell and a kit cell, each with a square too small, placed twice
for name, y in (("kit_drc_bad_VIA_1", 100.0), ("kit_cell_small", 200.0)):
    cell = layout.create_cell(name)
    cell.shapes(metal3).insert(kdb.DBox(0.0, 0.0, 0.2, 0.2))
    for x in (300.0, 1500.0):
        top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(x, y)))
layout.write(sys.argv[1])

kit = kdb.Layout()
kit.dbu = 0.001
cell = kit.create_cell("kit_cell_small")
cell.shapes(kit.layer(30, 0)).insert(kdb.DBox(0.0, 0.0, 0.2, 0.2))
kit.write(sys.argv[2])
