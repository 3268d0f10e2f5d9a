#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db


def def_via_count(def_file):
    """Count the vias that the DEF's nets place: every name that follows a point of a route."""
    text = open(def_file).read()
    count = 0
    for name in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        words = section.group(1).split() if section else []
        for index in range(1, len(words)):
            if words[index - 1] != ")" or words[index] in {"(", "NEW", ";", "+", "RECT", "VIRTUAL", "MASK"}:
                continue
            if words[index + 1:index + 2] == ["DO"]:
                count += int(words[index + 2]) * int(words[index + 4])
            else:
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("gds", metavar="OUT")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--layer-map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of every cell and macro")
    args = parser.parse_args()

    # READER
    # LEF paths count from the DEF's folder. Given from anywhere else, the reader drops every via that
    # the LEF defines and only warns. The real folder is used, because build is a link.
    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.layer_map)
    def_folder = os.path.dirname(os.path.realpath(args.def_file))
    config.lef_files = [os.path.relpath(os.path.realpath(lef), def_folder) for lef in args.lef]
    config.read_lef_with_def = False

    # Cells come from their GDS alone. A cell that no GDS holds is left empty and fails below.
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.realpath(gds) for gds in args.cells]

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # CHECKS
    used = set(top.called_cells())
    faults = []
    for index in used:
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            faults.append(cell.name)
    if faults:
        sys.exit(f"stream: {len(faults)} cells have no layout, such as {sorted(faults)[:5]}")
    unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used | {top.cell_index()}]
    if unused:
        layout.delete_cells(unused)

    # A LEF that the reader cannot find costs its vias with only a warning, so every via is counted.
    placed = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith(config.via_cellname_prefix):
            placed += instance.na * instance.nb if instance.is_regular_array() else 1
    expected = def_via_count(args.def_file)
    if placed != expected:
        sys.exit(f"stream: {placed} vias in the layout for {expected} in {args.def_file}")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.gds, options)
    print(f"stream: wrote {args.gds}, {len(used)} cells under {args.top}")


if __name__ == "__main__":
    main()
