#!/usr/bin/env python3
"""Write the pixel matrix of a top's GDS alone: its double columns as placed, with nothing else.

The sign-off's decks read each double column in the top as a block that passed on its own, so nothing
judges the metal that two abutted double columns form together, such as two front ends side by side
across the edge. The kit's decks run on this cut, which holds whole cells only and so has no shapes cut
by a window's edge. Exit 0 when the cut is written; a missing cell or too few instances exit 2.
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", help="the top's GDS")
    parser.add_argument("out", help="the cut's GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", default="double_column")
    parser.add_argument("--count", type=int, required=True, help="instances expected")
    parser.add_argument("--name", default="matrix", help="the cut's top cell")
    parser.add_argument("--only", type=int, nargs="*", help="keep only these instances, counted from the left")
    args = parser.parse_args()

    source = db.Layout()
    source.read(args.gds)
    top = source.cell(args.top)
    column = source.cell(args.cell)
    if top is None or column is None:
        raise SystemExit(f"{args.gds}: no cell {args.top if top is None else args.cell}")
    placements = sorted((inst.dcplx_trans for inst in top.each_inst() if inst.cell_index == column.cell_index()),
                        key=lambda trans: (trans.disp.x, trans.disp.y))
    if len(placements) != args.count:
        raise SystemExit(f"{args.gds}: {len(placements)} instances of {args.cell} under {args.top}, expected {args.count}")
    if args.only:
        placements = [placements[index] for index in args.only]

    layout = db.Layout()
    layout.dbu = source.dbu
    matrix = layout.create_cell(args.name)
    copy = layout.create_cell(args.cell)
    copy.copy_tree(column)
    for trans in placements:
        matrix.insert(db.DCellInstArray(copy.cell_index(), trans))
    layout.write(args.out)
    box = matrix.dbbox()
    print(f"matrix: {len(placements)} of {args.cell} from {args.gds}, {box.width():.2f} x {box.height():.2f} um "
          f"at ({box.left:.2f}, {box.bottom:.2f})")


if __name__ == "__main__":
    try:
        main()
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(f"matrix_gds: {stop.code}", file=sys.stderr)
            sys.exit(2)
        raise
