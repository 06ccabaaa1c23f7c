"""Writes a small layout that the strict antenna check must fail: one
transistor gate (GatPoly over Activ) whose poly is joined by a contact to a
long Metal1 wire, with no diffusion on the net. Its Metal1-to-gate area ratio
is about 460, over the kit's limit of 200.

usage: python antenna_bad_gate.py OUT.gds
"""
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")
layers = {name: layout.layer(number, 0) for name, number in
          {"Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8}.items()}


def box(layer, x1, y1, x2, y2):
    top.shapes(layers[layer]).insert(kdb.DBox(x1, y1, x2, y2))


# gate of 0.13 x 0.5 um over a 1.0 x 0.5 um active area
box("Activ", 0.0, 0.0, 1.0, 0.5)
box("GatPoly", 0.435, -0.2, 0.565, 1.2)
# poly landing pad with a contact, outside the active area
box("GatPoly", 0.3, 1.0, 0.7, 1.4)
box("Cont", 0.41, 1.11, 0.59, 1.29)
# 100 um of Metal1 from the contact
box("Metal1", 0.3, 1.0, 100.3, 1.3)
layout.write(sys.argv[1])
