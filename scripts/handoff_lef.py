#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "viburnum"))
from gds import BOND_PAD, EXIT_LENGTH, IO_PAD  # noqa: E402

PAD_MARK = (41, 0)                 # dfpad, drawn once with every bond pad
SUPPLY_PADS = {"Vdd", "Vss", "IOVdd", "IOVss"}
SWAPPED = {"E", "W", "FE", "FW"}


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if found is None:
        sys.exit(f"handoff_lef: the DEF has no {name} section")
    return [statement.strip() for statement in found.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             text, re.M).groups()]

    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if placed:
            components[words[1]] = (words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3))

    pins = {}
    for statement in section(text, "PINS"):
        name = statement.split()[1]
        net = re.search(r"\+\s+NET\s+(\S+)", statement).group(1)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        pins[net] = (name, direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL")

    # Supply nets name their pins with a wildcard instance.
    connections = {}
    every = {}
    for name in ("SPECIALNETS", "NETS"):
        for statement in section(text, name):
            net = statement.split()[1]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
                if instance == "*":
                    every.setdefault(pin, net)
                elif instance != "PIN":
                    connections[(instance, pin)] = net
    return units, die, components, pins, connections, every


def read_pad_sizes(lef, units):
    sizes = {}
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (round(float(words[1]) * units), round(float(words[3]) * units))
    return sizes


def routing_layers(tech_lef):
    layers = []
    name = None
    for line in open(tech_lef):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and name:
            layers.append(name)
    return layers


def bonded_pin(master):
    kind = master[len("sg13g2_IOPad"):]
    return kind.lower() if kind in SUPPLY_PADS else "pad"


def bond_pads(components, sizes, side, exit_length):
    """The bond pad beside every I/O pad, placed as the GDS writer places it."""
    pads = {}
    for instance, (master, x, y, orientation) in components.items():
        if not IO_PAD.match(master):
            continue
        width, height = sizes[master]
        if orientation in SWAPPED:
            width, height = height, width
        pads[instance] = (master, db.Box(x, y, x + width, y + height))
    if not pads:
        sys.exit("handoff_lef: the DEF has no I/O pads")

    ring = db.Box()
    for _, box in pads.values():
        ring += box

    bonded = {}
    for instance, (master, box) in pads.items():
        middle = box.center()
        if box.bottom == ring.bottom:
            place = db.Box(middle.x - side // 2, box.bottom - exit_length - side,
                           middle.x + side // 2, box.bottom - exit_length)
        elif box.top == ring.top:
            place = db.Box(middle.x - side // 2, box.top + exit_length,
                           middle.x + side // 2, box.top + exit_length + side)
        elif box.left == ring.left:
            place = db.Box(box.left - exit_length - side, middle.y - side // 2,
                           box.left - exit_length, middle.y + side // 2)
        elif box.right == ring.right:
            place = db.Box(box.right + exit_length, middle.y - side // 2,
                           box.right + exit_length + side, middle.y + side // 2)
        else:
            sys.exit(f"handoff_lef: the pad {instance} is on no edge of the ring")
        bonded[instance] = (master, place)
    return bonded


def gds_pad_marks(gds, top):
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"handoff_lef: {gds} has no cell {top}")
    index = layout.find_layer(*PAD_MARK)
    if index is None:
        sys.exit(f"handoff_lef: {gds} has no layer {PAD_MARK[0]}/{PAD_MARK[1]}")
    marks = set()
    for polygon in db.Region(cell.shapes(index)).merged().each():
        box = polygon.bbox()
        marks.add((box.left, box.bottom, box.right, box.top))
    return layout.dbu, marks


def open_boxes(die, holes):
    """Rectangles that cover the die but the holes, band by band, with equal bands joined."""
    edges = sorted({die.bottom, die.top} | {box.bottom for box in holes} | {box.top for box in holes})
    bands = []
    for bottom, top in zip(edges, edges[1:]):
        cut = sorted((box.left, box.right) for box in holes if box.bottom < top and box.top > bottom)
        spans = []
        left = die.left
        for start, end in cut:
            if start > left:
                spans.append((left, start))
            left = max(left, end)
        if left < die.right:
            spans.append((left, die.right))
        if bands and bands[-1][1] == bottom and bands[-1][2] == spans:
            bands[-1][1] = top
        else:
            bands.append([bottom, top, spans])
    return [(left, bottom, right, top) for bottom, top, spans in bands for left, right in spans]


def listed(boxes, dbu):
    shown = ["(" + ", ".join(f"{value * dbu:.3f}" for value in box) + ")" for box in sorted(boxes)[:3]]
    return ", ".join(shown) or "none"


def microns(value, units):
    return f"{value / units:.3f}"


def rect(box, units):
    return " ".join(microns(value, units) for value in box)


def main():
    parser = argparse.ArgumentParser(description="Write the chip's LEF abstract with a pin on every bond pad.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lef", metavar="OUT")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--pad-lef", required=True, help="LEF of the I/O pad cells")
    parser.add_argument("--bond-pad", required=True, help="GDS of the bond pad that the chip's GDS draws")
    parser.add_argument("--gds", required=True, help="the chip's GDS, whose bond pads the pins must match")
    args = parser.parse_args()

    units, die, components, pins, connections, every = read_def(args.def_file)
    sizes = read_pad_sizes(args.pad_lef, units)

    bond = db.Layout()
    bond.read(args.bond_pad)
    bond_cell = bond.cell(BOND_PAD)
    if bond_cell is None:
        sys.exit(f"handoff_lef: {args.bond_pad} has no cell {BOND_PAD}")
    scale = units * bond.dbu
    side = round(bond_cell.bbox().width() * scale)
    if round(bond_cell.bbox().height() * scale) != side:
        sys.exit(f"handoff_lef: the bond pad {BOND_PAD} is not square")
    bonded = bond_pads(components, sizes, side, round(EXIT_LENGTH * units))

    # NETS
    by_net = {}
    for instance, (master, box) in sorted(bonded.items()):
        pin = bonded_pin(master)
        net = connections.get((instance, pin), every.get(pin))
        if net is None:
            sys.exit(f"handoff_lef: the pin {pin} of pad {instance} is on no net")
        if net not in pins:
            sys.exit(f"handoff_lef: the pad {instance} is on net {net}, which has no port")
        by_net.setdefault(net, []).append(box)

    # GDS
    gds_dbu, marks = gds_pad_marks(args.gds, args.top)
    ratio = units * gds_dbu
    expected = {tuple(round(value / ratio) for value in (box.left, box.bottom, box.right, box.top))
                for boxes in by_net.values() for box in boxes}
    if marks != expected:
        sys.exit(f"handoff_lef: the GDS has {len(marks)} bond pads and the rule places {len(expected)}. "
                 f"Not in the GDS: {listed(expected - marks, gds_dbu)}. "
                 f"Not placed by the rule: {listed(marks - expected, gds_dbu)}")

    # ABSTRACT
    layers = routing_layers(args.tech_lef)
    pin_layer = layers[-1]
    die_box = db.Box(*die)
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {args.top}",
             "  CLASS BLOCK ;",
             f"  ORIGIN {microns(-die_box.left, units)} {microns(-die_box.bottom, units)} ;",
             f"  FOREIGN {args.top} 0 0 ;",
             f"  SIZE {microns(die_box.width(), units)} BY {microns(die_box.height(), units)} ;"]
    for net in sorted(by_net):
        name, direction, use = pins[net]
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
        for box in sorted(by_net[net], key=lambda box: (box.left, box.bottom)):
            lines += ["    PORT", f"      LAYER {pin_layer} ;",
                      f"        RECT {rect((box.left, box.bottom, box.right, box.top), units)} ;",
                      "    END"]
        lines.append(f"  END {name}")

    # Every layer is closed over the die, and the top layer everywhere but on the bond pads.
    lines.append("  OBS")
    for layer in layers[:-1]:
        lines += [f"    LAYER {layer} ;", f"      RECT {rect(die, units)} ;"]
    lines.append(f"    LAYER {pin_layer} ;")
    for box in open_boxes(die_box, [box for boxes in by_net.values() for box in boxes]):
        lines.append(f"      RECT {rect(box, units)} ;")
    lines += ["  END", f"END {args.top}", "", "END LIBRARY", ""]

    with open(args.lef, "w") as stream:
        stream.write("\n".join(lines))
    count = sum(len(boxes) for boxes in by_net.values())
    print(f"handoff_lef: {args.lef} has {count} bond pads on {len(by_net)} nets, matching the GDS")


if __name__ == "__main__":
    main()
