import argparse
import csv
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The specification's pixel pitch and bump pad.
PITCH_X = 84.0
PITCH_Y = 52.92
PAD_SIZE = 20.0
COLUMNS = 8
FRONTENDS = 32
TOLERANCE = 0.001

COLUMN_NAME = re.compile(r"g_dc\[(\d+)\]\.u_double_column$")
FRONTEND_NAME = re.compile(r"^g_sp\[(\d+)\]\.u_superpixel\.g_px\[(\d+)\]\.u_pixel\.u_frontend$")


def fail(message):
    print(f"FAIL bump map: {message}")
    sys.exit(1)


def stamp(path):
    shown = os.path.relpath(path, ROOT) if os.path.abspath(path).startswith(ROOT + os.sep) else path
    return f"{shown} ({time.strftime('%Y-%m-%d %H:%M', time.localtime(os.path.getmtime(path)))})"


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# DEF
def section(text, name, path):
    found = re.search(rf"^{name}\b.*?;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        fail(f"{path} has no {name} section")
    return [statement.strip() for statement in found.group(1).split(";") if statement.strip()]


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail(f"{path} gives no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    layout = dict(die=[int(value) / scale for value in die.groups()], components={}, blockages=[])
    for statement in section(text, "COMPONENTS", path):
        placed = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
        if placed:
            name, master, x, y, orient = placed.groups()
            layout["components"][name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    if "BLOCKAGES" in text:
        for statement in section(text, "BLOCKAGES", path):
            layer = re.match(r"- LAYER (\S+)", statement)
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                if layer:
                    layout["blockages"].append((layer.group(1), [int(value) / scale for value in box]))
    return layout


# LEF
def read_frontend(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.M)
    origin = re.search(r"^\s*ORIGIN ([-0-9.]+) ([-0-9.]+)", text, re.M)
    obstructions = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.S | re.M)
    if not size or not obstructions or (origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0)):
        fail(f"{path} gives no SIZE or OBS, or an ORIGIN other than 0 0")
    boxes = {}
    layer = None
    for line in obstructions.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            boxes.setdefault(layer, []).append([float(value) for value in words[1:5]])
    # The sensor input's via stack is kept clear on TopMetal1, below the top's TopMetal2.
    if len(boxes.get("TopMetal1", [])) != 1:
        fail(f"{path} has not one TopMetal1 obstruction for the sensor via stack")
    return (float(size.group(1)), float(size.group(2))), boxes["TopMetal1"][0]


# ORIENTATIONS
# A DEF location is the lower left corner of the placed outline, in every orientation.
def place(point, size, location, orient):
    x, y = point
    width, height = size
    moved = {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in moved:
        fail(f"unknown orientation {orient}")
    return location[0] + moved[orient][0], location[1] + moved[orient][1]


def place_box(box, size, location, orient):
    corners = [place(point, size, location, orient) for point in ((box[0], box[1]), (box[2], box[3]))]
    return [min(c[0] for c in corners), min(c[1] for c in corners), max(c[0] for c in corners), max(c[1] for c in corners)]


def inside(point, box):
    return box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE and box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE


def touching(first, second):
    return (first[0] <= second[2] + TOLERANCE and second[0] <= first[2] + TOLERANCE
            and first[1] <= second[3] + TOLERANCE and second[1] <= first[3] + TOLERANCE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True, help="the top's DEF after its ECO stage")
    parser.add_argument("--column-def", required=True, help="the double column's final DEF")
    parser.add_argument("--frontend-lef", default=os.path.join(ROOT, "views", "pixel_frontend.lef"))
    parser.add_argument("--out", required=True, help="CSV file to write")
    args = parser.parse_args()

    top = read_def(args.top_def)
    column = read_def(args.column_def)
    frontend_size, stack = read_frontend(args.frontend_lef)
    print(f"bump map from {stamp(args.top_def)}, {stamp(args.column_def)} and {stamp(args.frontend_lef)}")

    # DOUBLE COLUMN
    # Each front end's via stack meets a TopMetal2 link, and the link the 20 um bump pad, which is
    # centred on its pixel beside the front end.
    if column["die"][:2] != [0.0, 0.0]:
        fail(f"{args.column_def} has its outline away from the origin")
    column_size = (column["die"][2], column["die"][3])
    metal = [box for layer, box in column["blockages"] if layer == "TopMetal2"]
    pads = [box for box in metal if abs(box[2] - box[0] - PAD_SIZE) < TOLERANCE and abs(box[3] - box[1] - PAD_SIZE) < TOLERANCE]
    links = [box for box in metal if box not in pads]
    sites = {}
    for name, (master, x, y, orient) in column["components"].items():
        if master != "pixel_frontend":
            continue
        match = FRONTEND_NAME.match(name)
        if not match:
            fail(f"front end {name} is not named by its superpixel and pixel")
        index = 8 * int(match.group(1)) + int(match.group(2))
        outline = place_box([0.0, 0.0, *frontend_size], frontend_size, (x, y), orient)
        via = place_box(stack, frontend_size, (x, y), orient)
        centre = ((via[0] + via[2]) / 2, (via[1] + via[3]) / 2)
        if not (inside(via[:2], outline) and inside(via[2:], outline)):
            fail(f"the via stack of {name} lies outside its outline")
        joined = [link for link in links if inside(centre, link)]
        if len(joined) != 1:
            fail(f"{len(joined)} TopMetal2 links reach the via stack of {name} at ({centre[0]:.3f}, {centre[1]:.3f})")
        found = [pad for pad in pads if touching(pad, joined[0])]
        if len(found) != 1:
            fail(f"{len(found)} bump pads meet the link of {name}")
        pad = found[0]
        centre = ((pad[0] + pad[2]) / 2, (pad[1] + pad[3]) / 2)
        pixel = ((index % 2 + 0.5) * PITCH_X, (index // 2 + 0.5) * PITCH_Y)
        if abs(centre[0] - pixel[0]) > TOLERANCE or abs(centre[1] - pixel[1]) > TOLERANCE:
            fail(f"the bump pad of {name} is at ({centre[0]:.3f}, {centre[1]:.3f}) in the double column, not at the "
                 f"centre of pixel {index} ({pixel[0]:.3f}, {pixel[1]:.3f})")
        sites[index] = (name, centre)
    if sorted(sites) != list(range(FRONTENDS)):
        fail(f"{args.column_def} holds front ends {sorted(sites)}, not 0 to {FRONTENDS - 1}")

    # TOP
    copies = {}
    for name, (master, x, y, orient) in top["components"].items():
        if master != "double_column":
            continue
        match = COLUMN_NAME.search(name)
        if not match or int(match.group(1)) in copies:
            fail(f"double column {name} is not named by a new index")
        copies[int(match.group(1))] = (name, (x, y), orient)
    if sorted(copies) != list(range(COLUMNS)):
        fail(f"{args.top_def} holds double columns {sorted(copies)}, not 0 to {COLUMNS - 1}")

    # The hit word's pixel index is 2 x row + side, and double column d holds matrix columns 2d and 2d + 1.
    rows = []
    for number, (name, location, orient) in sorted(copies.items()):
        outline = place_box([0.0, 0.0, *column_size], column_size, location, orient)
        for index, (frontend, centre) in sorted(sites.items()):
            x, y = place(centre, column_size, location, orient)
            if not inside((x, y), outline):
                fail(f"the bump pad of {name}/{frontend} lies outside its double column")
            rows.append(dict(double_column=number, side=index % 2, row=index // 2, pixel_index=index,
                             matrix_column=2 * number + index % 2, matrix_row=index // 2, x_um=x, y_um=y,
                             instance=f"{name}/{frontend}"))

    # CHECKS
    points = {(round(r["x_um"], 3), round(r["y_um"], 3)) for r in rows}
    if len(rows) != COLUMNS * FRONTENDS or len(points) != len(rows):
        fail(f"{len(rows)} bump pads at {len(points)} places, not {COLUMNS * FRONTENDS} unique ones")
    first = min(rows, key=lambda r: (r["matrix_row"], r["matrix_column"]))
    for r in rows:
        expected_x = first["x_um"] + PITCH_X * r["matrix_column"]
        expected_y = first["y_um"] + PITCH_Y * r["matrix_row"]
        if abs(r["x_um"] - expected_x) > TOLERANCE or abs(r["y_um"] - expected_y) > TOLERANCE:
            fail(f"the bump pad of matrix column {r['matrix_column']} row {r['matrix_row']} ({r['instance']}) is at "
                 f"({r['x_um']:.3f}, {r['y_um']:.3f}), not on the {PITCH_X} x {PITCH_Y} um grid at "
                 f"({expected_x:.3f}, {expected_y:.3f})")

    fields = ["double_column", "side", "row", "pixel_index", "matrix_column", "matrix_row", "x_um", "y_um"]
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(fields)
        for r in rows:
            writer.writerow([r[f] if not f.endswith("_um") else f"{r[f]:.3f}" for f in fields])
    last = max(rows, key=lambda r: (r["matrix_row"], r["matrix_column"]))
    print(f"  {len(rows)} bump pads on the {PITCH_X} x {PITCH_Y} um grid, column 0 row 0 at "
          f"({first['x_um']:.3f}, {first['y_um']:.3f}) um, column 15 row 15 at ({last['x_um']:.3f}, {last['y_um']:.3f}) um")
    print(f"wrote {args.out}")
    print("PASS bump map")


if __name__ == "__main__":
    main()
