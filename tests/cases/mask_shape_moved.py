#!/usr/bin/env python3
"""Mask diff bad case: a copy of a merged GDS with one Metal5 shape of the top cell moved by 0.48 um.

  mask_shape_moved.py IN.gds OUT.gds
"""

import sys

import klayout.db as db

METAL5 = (67, 0)
STEP_UM = 0.48

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()

# A shape well inside the outline is taken, so that the top's bounding box stays as it was.
inner = top.dbbox().enlarged(-10, -10)
for shape in top.shapes(layout.layer(*METAL5)).each(db.Shapes.SBoxes | db.Shapes.SPaths | db.Shapes.SPolygons):
    if shape.dbbox().inside(inner):
        break
else:
    sys.exit(f"no Metal5 shape inside {top.name}")

# across the shape, so that more than its ends change
was = shape.dbbox()
across = "y" if was.width() > was.height() else "x"
shape.transform(db.DTrans(0, STEP_UM) if across == "y" else db.DTrans(STEP_UM, 0))
print(f"moved Metal5 {shape.to_s()} of {top.name} by {STEP_UM} um in {across}, from {was} to {shape.dbbox()}")
layout.write(sys.argv[2])
