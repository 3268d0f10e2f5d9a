#!/usr/bin/env python3

import argparse
import math
import pathlib
import re

import klayout.db as db


def read_layer_map(path):
    """Return GDS (layer, datatype) pairs by LEF layer name and purpose: drawn, pin, label, outline."""
    layers = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purposes, number, datatype = fields
        pair = (int(number), int(datatype))
        if name == "NAME":
            layers[(purposes.split("/")[0], "label")] = pair
        elif name == "DIEAREA":
            layers[("outline", "outline")] = pair
        elif "NET" in purposes.split(","):
            layers[(name, "drawn")] = pair
        elif purposes == "PIN,LEFPIN":
            layers[(name, "pin")] = pair
    return layers


def read_slit_layers(path):
    """Return the kit's slit (layer, datatype) pairs by metal name, from its layer properties file."""
    text = pathlib.Path(path).read_text()
    slits = {}
    for name, number, datatype in re.findall(r"<name>(\w+)\.slit</name>\s*<source>(\d+)/(\d+)</source>", text):
        slits[name] = (int(number), int(datatype))
    if not slits:
        raise SystemExit(f"{path}: no slit layers")
    return slits


# The kit's slit rules (Slt.a, Slt.b, Slt.c and Slt.f): a slit is 2.8 um to 20 um on its sides and lies
# 1 um inside its metal, and no metal may be wider than 30 um in both directions without one.
SLIT_WIDTH = 2.8
SLIT_LENGTH = 20.0
SLIT_ENCLOSURE = 1.0
SLIT_REACH = 14.0   # half the 30 um bound, less 1 um of margin


def slits(box):
    """Return slits for one keep-out rectangle, such that every point of it lies within SLIT_REACH of one."""
    x0, y0, x1, y1 = box
    width, height = x1 - x0, y1 - y0
    columns = max(1, math.ceil(width / (SLIT_WIDTH + 2 * SLIT_REACH)))
    rows = max(1, math.ceil(height / (SLIT_LENGTH + 2 * SLIT_REACH)))
    cell_width, cell_height = width / columns, height / rows
    length = min(SLIT_LENGTH, cell_height - 2 * SLIT_ENCLOSURE)
    if cell_width < SLIT_WIDTH + 2 * SLIT_ENCLOSURE or length < SLIT_WIDTH:
        raise SystemExit(f"no room for a slit in {box}")
    if (cell_width - SLIT_WIDTH) / 2 > SLIT_REACH or (cell_height - length) / 2 > SLIT_REACH:
        raise SystemExit(f"slits of {box} leave metal over {SLIT_REACH} um from a slit")
    boxes = []
    for column in range(columns):
        for row in range(rows):
            centre_x = x0 + (column + 0.5) * cell_width
            centre_y = y0 + (row + 0.5) * cell_height
            boxes.append((round(centre_x - SLIT_WIDTH / 2, 3), round(centre_y - length / 2, 3),
                          round(centre_x + SLIT_WIDTH / 2, 3), round(centre_y + length / 2, 3)))
    return boxes


def read_macro(path, name):
    """Return the size, pins (name, layer, box) and obstructions (layer, box) of one LEF macro."""
    text = pathlib.Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.S | re.M)
    if not body:
        raise SystemExit(f"{path}: no macro {name}")
    size = None
    pins = []
    obstructions = []
    pin = None
    in_obstructions = False
    layer = None
    for line in body.group(1).splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstructions = True
        elif words[0] == "END" and in_obstructions and len(words) == 1:
            in_obstructions = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_obstructions:
                obstructions.append((layer, box))
            elif pin:
                pins.append((pin, layer, box))
    if size is None or not pins:
        raise SystemExit(f"{path}: macro {name} has no size or no pins")
    return size, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description="Write a GDS stand-in of a LEF macro with no devices.")
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--macro", default="pixel_frontend")
    parser.add_argument("--layer-map", required=True, help="the kit's LEF/DEF to GDS layer map")
    parser.add_argument("--slits", metavar="LYP",
                        help="the kit's layer properties: slit every keep-out that meets the outline")
    args = parser.parse_args()

    layers = read_layer_map(args.layer_map)
    size, pins, obstructions = read_macro(args.lef, args.macro)

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(args.macro)

    def shapes(key):
        if key not in layers:
            raise SystemExit(f"{args.layer_map}: no entry for {key[0]} {key[1]}")
        return cell.shapes(layout.layer(*layers[key]))

    def box(values):
        return db.DBox(*values)

    # OUTLINE
    shapes(("outline", "outline")).insert(db.DBox(0, 0, *size))

    # PINS
    # Each pin is drawn metal, a pin shape and a label at its centre, as in the kit's own cells.
    for name, layer, values in pins:
        shapes((layer, "drawn")).insert(box(values))
        shapes((layer, "pin")).insert(box(values))
        centre = box(values).center()
        shapes((layer, "label")).insert(db.DText(name, db.DTrans(centre.x, centre.y)))

    # KEEP-OUTS
    # Obstructions are drawn as metal, so that the decks check spacing and shorts against them.
    for layer, values in obstructions:
        shapes((layer, "drawn")).insert(box(values))

    # SLITS
    # Where a keep-out meets the outline, the neighbour's abutting keep-out joins it into one piece of
    # metal, so that two front ends side by side across the edge of two double columns are 50 um wide.
    # Each such keep-out of 15 um or more in both directions therefore carries the kit's slits, placed
    # so that no point of it lies over 14 um from a slit, however it is joined.
    slit_count = 0
    if args.slits:
        slit_layers = read_slit_layers(args.slits)
        for layer, values in obstructions:
            x0, y0, x1, y1 = values
            on_outline = x0 <= 0 or y0 <= 0 or x1 >= size[0] or y1 >= size[1]
            if not on_outline or min(x1 - x0, y1 - y0) < 15.0:
                continue
            if layer not in slit_layers:
                raise SystemExit(f"{args.slits}: no slit layer for {layer}")
            for slit in slits(values):
                cell.shapes(layout.layer(*slit_layers[layer])).insert(box(slit))
                slit_count += 1

    pathlib.Path(args.gds).parent.mkdir(parents=True, exist_ok=True)
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.gds, options)
    print(f"wrote {args.gds}: {len(pins)} pin shapes, {len(obstructions)} obstructions, {slit_count} slits, no devices")


if __name__ == "__main__":
    main()
