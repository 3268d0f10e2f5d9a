"""Writes a small layout with two reserved areas and one fill square inside the first."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("viburnum")
top.shapes(layout.layer(134, 23)).insert(db.DBox(0, 0, 20, 20))
top.shapes(layout.layer(134, 23)).insert(db.DBox(40, 0, 60, 20))
top.shapes(layout.layer(134, 22)).insert(db.DBox(5, 5, 10, 10))
layout.write(sys.argv[1])
