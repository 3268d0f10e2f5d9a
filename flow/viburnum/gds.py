import argparse
import os
import re
import sys

import klayout.db as db

# BOND PADS
BOND_PAD = "bondpad_70x70"
EXIT_LENGTH = 7.0                  # um of full-width metal beyond the opening
TOP_VIA2 = (133, 0)
PAD_METALS = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)}   # Metal2 to TopMetal2
IO_PAD = re.compile(r"sg13g2_IOPad")

# The SRAM's bit-cell kit holds a few cells that are empty by design; every other cell must have layout.
EMPTY_BY_DESIGN = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def read_routed(def_file, tech, layer_map, lefs, cells):
    technology = db.Technology()
    technology.load(os.path.abspath(tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(layer_map)
    config.read_lef_with_def = False

    # The reader takes LEF paths from the DEF's own folder, and drops the vias of a LEF it can't find
    # with a warning only.
    folder = os.path.dirname(os.path.realpath(def_file))
    config.lef_files = [os.path.relpath(os.path.realpath(lef), folder) for lef in lefs]
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.realpath(gds) for gds in cells]

    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def add_bond_pads(layout, top, bond_gds, size):
    """Draws a bond pad with its exit metal outside the outer edge of every I/O pad."""
    bond = db.Layout()
    bond.read(bond_gds)
    if bond.dbu != layout.dbu:
        sys.exit(f"gds: {bond_gds} has a database unit of {bond.dbu}, the design {layout.dbu}")
    cell = bond.cell(BOND_PAD)
    if cell is None:
        sys.exit(f"gds: {bond_gds} has no cell {BOND_PAD}")

    pads = [inst.bbox() for inst in top.each_inst() if IO_PAD.match(inst.cell.name)]
    if not pads:
        sys.exit("gds: the design has no I/O pads")
    ring = db.Box()
    for box in pads:
        ring += box
    side = int(round(size / layout.dbu))
    exit_length = int(round(EXIT_LENGTH / layout.dbu))

    # The pad's own pin spans the middle of its outer edge. Its metal ends 3 um
    # into the pad, short of the 7 um that the deck asks beyond the bond pad's
    # opening (Pad.fR), so the bond pad stands 7 um out on a strip of every metal.
    places = []
    for box in pads:
        middle = box.center()
        if box.bottom == ring.bottom:
            strip = db.Box(middle.x - side // 2, box.bottom - exit_length, middle.x + side // 2, box.bottom)
            places.append((strip.left, strip.bottom - side, strip))
        elif box.top == ring.top:
            strip = db.Box(middle.x - side // 2, box.top, middle.x + side // 2, box.top + exit_length)
            places.append((strip.left, strip.top, strip))
        elif box.left == ring.left:
            strip = db.Box(box.left - exit_length, middle.y - side // 2, box.left, middle.y + side // 2)
            places.append((strip.left - side, strip.bottom, strip))
        elif box.right == ring.right:
            strip = db.Box(box.right, middle.y - side // 2, box.right + exit_length, middle.y + side // 2)
            places.append((strip.right, strip.bottom, strip))
        else:
            sys.exit(f"gds: the pad at {box} is on no edge of the ring")

    # TopVia2 stays out, since the deck allows none under the opening (Pad.kR).
    # The pad's own pin joins TopMetal2 to the metals below.
    origin = cell.bbox().p1
    for index in bond.layer_indexes():
        info = bond.get_info(index)
        shapes = db.Region(cell.begin_shapes_rec(index))
        if shapes.is_empty() or (info.layer, info.datatype) == TOP_VIA2:
            continue
        target = top.shapes(layout.layer(info))
        for x, y, strip in places:
            target.insert(shapes.moved(x - origin.x, y - origin.y))
            if (info.layer, info.datatype) in PAD_METALS:
                target.insert(strip)
    return len(places)


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the layouts of its cells and macros.")
    parser.add_argument("def_file")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--bond-pad", required=True, help="GDS of the bond pad drawn at every I/O pad")
    parser.add_argument("--bond-pad-size", type=float, default=70.0)
    args = parser.parse_args()

    layout = read_routed(args.def_file, args.tech, args.layer_map, args.lef, args.cells)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    called = set(top.called_cells())
    missing = sorted(
        layout.cell(index).name
        for index in called
        if (layout.cell(index).is_ghost_cell() or layout.cell(index).is_empty())
        and not EMPTY_BY_DESIGN.match(layout.cell(index).name)
    )
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, such as {missing[:5]}")

    # Cells of the libraries that the design never places are dropped.
    unused = [cell.cell_index() for cell in layout.each_cell()
              if cell.cell_index() not in called and cell.cell_index() != top.cell_index()]
    if unused:
        layout.delete_cells(unused)

    bonded = add_bond_pads(layout, top, args.bond_pad, args.bond_pad_size)

    save = db.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(args.gds, save)
    print(f"gds: {args.gds} holds {len(called)} cells under {args.top}, and {bonded} bond pads")


if __name__ == "__main__":
    main()
