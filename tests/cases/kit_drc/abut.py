"""Writes two rows of front-end stand-ins abutted across a double column edge, as the matrix places
them: the right-hand front end of one double column, mirrored, beside the left-hand one of the next,
at the pixel pitch of 52.92 um."""
import sys

import klayout.db as db

source, out = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
frontend = layout.cell("pixel_frontend")
if frontend is None:
    raise SystemExit(f"{source}: no cell pixel_frontend")
width = frontend.dbbox().width()
top = layout.create_cell("abutted")
for row in range(2):
    y = 1.46 + row * 52.92
    top.insert(db.DCellInstArray(frontend.cell_index(), db.DTrans(db.DTrans.M90, width, y)))
    top.insert(db.DCellInstArray(frontend.cell_index(), db.DTrans(width, y)))
layout.write(out)
