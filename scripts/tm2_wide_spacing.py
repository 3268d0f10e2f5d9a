#!/usr/bin/env python3
"""TopMetal2 spacing beside wide lines (the kit's recommended rule TM2.bR) on a GDS.

The rule: a TopMetal2 line wider than TM2_bR_w keeps TM2_bR from any other TopMetal2 shape where the
two run side by side for more than TM2_bR_cr. The values come from the kit's rule table. The kit's own
deck runs the rule as a separation between TopMetal2 and its own wide part, which never reports a
pair of lines (two 8 um lines 4 um apart pass it), so this script checks each wide line against the
shapes that are not part of it. Exit 0 only when no pair is found; any error exits 2.
"""

import argparse
import json
import os
import pathlib
import sys

import klayout.db as db

RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
TOPMETAL2 = (134, 0)


def kit_rules():
    path = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / RULES
    table = json.loads(path.read_text())
    values = table.get("drc_rules", table)
    try:
        return float(values["TM2_bR"]), float(values["TM2_bR_w"]), float(values["TM2_bR_cr"])
    except KeyError as missing:
        raise SystemExit(f"{path}: no rule value {missing}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--report", required=True, help="text report, one line a pair")
    args = parser.parse_args()

    space, width, run = kit_rules()
    if not pathlib.Path(args.gds).is_file():
        raise SystemExit(f"{args.gds} is missing")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise SystemExit(f"{args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"{args.gds}: no cell {args.top}")
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        raise SystemExit(f"{args.gds}: no TopMetal2 shapes")
    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(layer)).merged()
    if metal.is_empty():
        raise SystemExit(f"{args.gds}: no TopMetal2 shapes")

    half = int(round(width / 2 / dbu))
    reach = int(round(space / dbu))
    pairs = {}
    wide_lines = 0
    for polygon in metal.each():
        own = db.Region(polygon)
        wide = own.sized(-half).sized(half) & own
        if wide.is_empty():
            continue
        wide_lines += 1
        window = db.Region(wide.bbox().enlarged(reach + 1, reach + 1))
        others = (metal & window) - own
        if others.is_empty():
            continue
        found = wide.separation_check(others, reach, False, db.Metrics.Euclidian, None, int(round(run / dbu)) + 1, None)
        for pair in found.each():
            # A pair of two wide lines is found from both: count it once.
            key = tuple(sorted(tuple(sorted(((edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y))))
                               for edge in (pair.first, pair.second)))
            box = pair.bbox()
            pairs[key] = (box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu,
                          max(pair.first.length(), pair.second.length()) * dbu)

    lines = [f"TM2.bR space {space} um beside lines wider than {width} um over runs of more than {run} um: "
             f"{len(pairs)} pairs, {wide_lines} wide TopMetal2 shapes in {args.gds}"]
    for x, y, distance, length in sorted(pairs.values(), key=lambda item: (round(item[1], 2), item[0])):
        lines.append(f"  at ({x:.2f}, {y:.2f}) um: space {distance:.2f} um over {length:.1f} um")
    verdict = "PASS tm2 spacing" if not pairs else f"FAIL tm2 spacing: {len(pairs)} pairs closer than {space} um"
    pathlib.Path(args.report).write_text("\n".join(lines + [verdict]) + "\n")
    shown = lines[:6] + ([f"  ... {len(lines) - 6} more in {args.report}"] if len(lines) > 6 else [])
    print("\n".join(shown + [verdict]))
    return 0 if not pairs else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(f"FAIL tm2 spacing: {stop.code}")
            sys.exit(2)
        raise
