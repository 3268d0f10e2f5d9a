import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PAD_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", "sg13g2_io.lef")
GDS_SCRIPT = os.path.join(ROOT, "flow", "viburnum", "gds.py")
IO_PAD = re.compile(r"sg13g2_IOPad\w+$")
PADS = 64


def fail(message):
    sys.exit(f"pad table: {message}")


# BOND PAD RULE
# The GDS merge draws each bond pad outside its I/O pad, on a strip of exit metal, so the table
# reads both sizes from that script.
def bond_pad_rule(path):
    with open(path) as handle:
        text = handle.read()
    exit_length = re.search(r"^EXIT_LENGTH\s*=\s*([\d.]+)", text, re.M)
    size = re.search(r'"--bond-pad-size",\s*type=float,\s*default=([\d.]+)', text)
    if not exit_length or not size:
        fail(f"{path} gives no EXIT_LENGTH or no --bond-pad-size default")
    return float(exit_length.group(1)), float(size.group(1))


def pad_sizes(path):
    sizes, master = {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# DEF
def statements(path, section):
    """Statements of one DEF section, each as its list of words."""
    inside, text = False, []
    with open(path) as handle:
        for line in handle:
            if not inside and line.startswith(section + " "):
                inside = True
            elif inside and line.startswith("END " + section):
                break
            elif inside:
                text.append(line)
    if not inside:
        fail(f"{path} has no {section} section")
    return [part.split() for part in " ".join(text).split(";") if part.strip()]


def read_def(path):
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
                break
    if not units:
        fail(f"{path} gives no database units")

    pads = []
    for words in statements(path, "COMPONENTS"):
        if words[0] != "-" or not IO_PAD.match(words[2]):
            continue
        if "(" not in words:
            fail(f"pad {words[1]} is not placed")
        at = words.index("(")
        pads.append({"instance": words[1], "master": words[2], "x": int(words[at + 1]) / units,
                     "y": int(words[at + 2]) / units, "orientation": words[at + 4]})

    ports = []
    for words in statements(path, "PINS"):
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
        for index, word in enumerate(words):
            if word != "LAYER":
                continue
            box = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
            fixed = words.index("(", index + 9)
            if words[fixed + 4] != "N":
                fail(f"port of {name} has orientation {words[fixed + 4]}")
            x = int(words[fixed + 1]) + (box[0] + box[2]) / 2
            y = int(words[fixed + 2]) + (box[1] + box[3]) / 2
            ports.append({"name": name, "use": use, "direction": direction, "x": x / units, "y": y / units})
    return pads, ports


# PADS
def outline(pad, sizes):
    if pad["master"] not in sizes:
        fail(f"{PAD_LEF} has no {pad['master']}")
    width, height = sizes[pad["master"]]
    if pad["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return pad["x"], pad["y"], pad["x"] + width, pad["y"] + height


def kind(pad, port):
    if port["use"] in ("POWER", "GROUND"):
        if pad["master"] == "sg13g2_IOPadAnalog":
            return "front-end supply"
        if pad["master"] in ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
            return "I/O supply"
        return "core supply"
    if pad["master"] == "sg13g2_IOPadAnalog":
        return "analog input"
    return {"INPUT": "input", "OUTPUT": "output"}.get(port["direction"], "inout")


def table(pads, ports, sizes, exit_length, bond_size):
    boxes = {pad["instance"]: outline(pad, sizes) for pad in pads}
    left = min(box[0] for box in boxes.values())
    bottom = min(box[1] for box in boxes.values())
    right = max(box[2] for box in boxes.values())
    top = max(box[3] for box in boxes.values())
    reach = exit_length + bond_size / 2

    rows = []
    for pad in pads:
        x0, y0, x1, y1 = boxes[pad["instance"]]
        found = [port for port in ports if x0 <= port["x"] <= x1 and y0 <= port["y"] <= y1]
        if len(found) != 1:
            fail(f"pad {pad['instance']} holds {len(found)} ports")
        if y0 == bottom:
            side, order, centre = "bottom", (0, x0), ((x0 + x1) / 2, y0 - reach)
        elif x1 == right:
            side, order, centre = "right", (1, y0), (x1 + reach, (y0 + y1) / 2)
        elif y1 == top:
            side, order, centre = "top", (2, -x0), ((x0 + x1) / 2, y1 + reach)
        elif x0 == left:
            side, order, centre = "left", (3, -y0), (x0 - reach, (y0 + y1) / 2)
        else:
            fail(f"pad {pad['instance']} is on no edge of the ring")
        rows.append((order, found[0]["name"], kind(pad, found[0]), side, pad, centre))
    if len(rows) != PADS:
        fail(f"found {len(rows)} pads, expected {PADS}")
    return sorted(rows, key=lambda row: row[0])


parser = argparse.ArgumentParser(description="Writes the pad list of the chip top as a reStructuredText table.")
parser.add_argument("def_file", help="the top's DEF after its ECO stage")
args = parser.parse_args()

for path in (args.def_file, PAD_LEF, GDS_SCRIPT):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
exit_length, bond_size = bond_pad_rule(GDS_SCRIPT)
pads, ports = read_def(args.def_file)
rows = table(pads, ports, pad_sizes(PAD_LEF), exit_length, bond_size)

# The comments mark the block, so that it is pasted into the integration notes whole.
source = os.path.abspath(args.def_file)
if source.startswith(ROOT + os.sep):
    source = os.path.relpath(source, ROOT)
print(f".. Generated by scripts/pad_table.py from {source}. Do not edit.")
print()
print(".. csv-table::")
print('   :header: "No.", "Pad", "Kind", "Side", "I/O cell", "Cell origin (um)", "Orientation", '
      '"Bond pad x (um)", "Bond pad y (um)"')
print("   :widths: 5 14 14 8 20 18 10 11 11")
print()
for number, (_, name, pad_kind, side, pad, centre) in enumerate(rows, start=1):
    origin = f"{pad['x']:.2f}, {pad['y']:.2f}"
    print(f'   {number}, ``{name}``, {pad_kind}, {side}, {pad["master"]}, "{origin}", {pad["orientation"]}, '
          f"{centre[0]:.2f}, {centre[1]:.2f}")
print()
print(".. End of the generated table.")
