"""Checks that no TopMetal2 fill lies inside the reserved sensor bump pads and links of the chip's GDS."""
import argparse
import sys

import klayout.db as db

NOFILL = (134, 23)
FILL = [(134, 22)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--areas", type=int, required=True, help="reserved areas expected: pads and links")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL bump keep-out: no cell {args.top} in {args.gds}")

    reserved = db.Region(top.begin_shapes_rec(layout.layer(*NOFILL)))
    count = reserved.count()
    if count != args.areas:
        print(f"FAIL bump keep-out: {count} reserved areas in {args.gds}, not {args.areas}")
        return 1
    faults = []
    for layer in FILL:
        inside = db.Region(top.begin_shapes_rec(layout.layer(*layer))) & reserved
        if not inside.is_empty():
            box = inside.bbox()
            faults.append(f"{inside.count()} fill shapes ({layer[0]}/{layer[1]}) inside a reserved area, within "
                          f"({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) to "
                          f"({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f})")
    if faults:
        print(f"FAIL bump keep-out: {'; '.join(faults)}")
        return 1
    print(f"PASS bump keep-out: {count} reserved areas on TopMetal2, no fill inside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
