#!/usr/bin/env python3
"""Antenna bad case: a gate on a long Metal1 wire whose only diffusion is joined through Metal2.

Written as GDS into the path given. The kit's antenna deck counts the diffusion as
protection and passes it; the strict deck must report Ant.b_Metal1 (ratio about 250).
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_driver_above")


def box(layer, left, bottom, right, top_edge):
    index = layout.layer(layer, 0)
    top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))


ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = 1, 5, 6, 8, 19, 10

# transistor gate, 0.13 x 0.5 um, contacted on the poly beyond the active area
box(ACTIV, 0.0, 0.0, 1.0, 0.5)
box(GATPOLY, 0.435, -0.3, 0.565, 1.2)
box(GATPOLY, 0.35, 0.9, 0.65, 1.2)
box(CONT, 0.42, 0.97, 0.58, 1.13)
box(METAL1, 0.3, 0.9, 0.7, 1.2)

# long Metal1 wire from the gate contact: 80 x 0.2 um
box(METAL1, 0.3, 1.0, 80.3, 1.2)

# a drain diffusion at the far end, joined to the wire only through Via1 and Metal2
box(ACTIV, 90.0, 0.0, 90.6, 0.6)
box(CONT, 90.22, 0.22, 90.38, 0.38)
box(METAL1, 90.1, 0.1, 90.5, 0.5)
box(VIA1, 90.2, 0.2, 90.4, 0.4)
box(VIA1, 80.0, 1.0, 80.2, 1.2)
box(METAL2, 79.9, 0.1, 90.5, 1.3)

layout.write(sys.argv[1])
