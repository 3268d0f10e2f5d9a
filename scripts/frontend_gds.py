#!/usr/bin/env python3

import argparse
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

    pathlib.Path(args.gds).parent.mkdir(parents=True, exist_ok=True)
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.gds, options)
    print(f"wrote {args.gds}: {len(pins)} pin shapes, {len(obstructions)} obstructions, no devices")


if __name__ == "__main__":
    main()
