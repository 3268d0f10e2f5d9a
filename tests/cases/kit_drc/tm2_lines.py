"""Writes a small layout of TopMetal2 lines as the top's grid drew them before: two 8 um straps 4 um
apart and two 10 um ring lines 3 um apart, each pair running side by side for 200 um."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("viburnum")
topmetal2 = layout.layer(134, 0)
for box in ((0, 0, 200, 8), (0, 12, 200, 20), (0, 40, 200, 50), (0, 53, 200, 63)):
    top.shapes(topmetal2).insert(db.DBox(*box))
layout.write(sys.argv[1])
