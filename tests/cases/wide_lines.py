"""Writes a small layout on which the wide-line space check must find one
TM2.bR marker and one M2.e marker.

usage: python wide_lines.py OUT.gds

Four pairs of TopMetal2 lines: 10 um lines 3 um apart over 100 um (the one
TM2.bR marker), 10 um lines 5 um apart over 100 um, 10 um lines 3 um apart
over 40 um, and 4 um lines 3 um apart over 100 um, which keep the rule. Two
pairs of Metal2 lines: 0.5 um lines 0.22 um apart over 5 um (the one M2.e
marker, which asks 0.24 um), and 0.2 um lines 0.22 um apart over 5 um, which
keep the rule.
"""
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("wide_bad")
topmetal2 = layout.layer(134, 0)
metal2 = layout.layer(10, 0)
for layer, y, width, gap, length in ((topmetal2, 0.0, 10.0, 3.0, 100.0), (topmetal2, 100.0, 10.0, 5.0, 100.0),
                                     (topmetal2, 200.0, 10.0, 3.0, 40.0), (topmetal2, 300.0, 4.0, 3.0, 100.0),
                                     (metal2, 400.0, 0.5, 0.22, 5.0), (metal2, 410.0, 0.2, 0.22, 5.0)):
    top.shapes(layer).insert(kdb.DBox(0.0, y, length, y + width))
    top.shapes(layer).insert(kdb.DBox(0.0, y + width + gap, length, y + 2 * width + gap))
layout.write(sys.argv[1])
