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


def def_blockages(def_file, layer_name):
    """Return the boxes, in DEF units, of the DEF's routing blockages on one layer."""
    text = open(def_file).read()
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    boxes = []
    for line in (section.group(1).split(";") if section else []):
        match = re.match(rf"\s*-\s+LAYER\s+{re.escape(layer_name)}\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            boxes.append(tuple(int(value) for value in match.groups()))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("gds", metavar="OUT")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--layer-map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of every cell and macro")
    parser.add_argument("--nofill", nargs=2, metavar=("LAYER", "GDS_LAYER"),
                        help="mark the DEF's blockages on LAYER with GDS_LAYER (layer/datatype), which fill avoids")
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

    # NO-FILL MARKERS
    # Reserved areas are empty in the layout, so the fill at the top would take them unless marked.
    marked = 0
    if args.nofill:
        layer_name, gds_layer = args.nofill
        number, datatype = (int(value) for value in gds_layer.split("/"))
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read(), re.M).group(1))
        shapes = top.shapes(layout.layer(number, datatype))
        for x0, y0, x1, y1 in def_blockages(args.def_file, layer_name):
            shapes.insert(db.DBox(x0 / units, y0 / units, x1 / units, y1 / units))
            marked += 1
        if not marked:
            sys.exit(f"stream: no {layer_name} blockage in {args.def_file} to mark")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.gds, options)
    print(f"stream: wrote {args.gds}, {len(used)} cells under {args.top}" + (f", {marked} no-fill areas" if marked else ""))


if __name__ == "__main__":
    main()
