import argparse
import csv
import math
import os
import re
import sys

EPS0_FF_PER_UM = 8.8541878e-3
RULE_LEVELS = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5, "TopMetal1": 6, "TopMetal2": 7}
KIT_CORNERS = ["min", "nom", "max"]


def fail(message):
    print(f"FAIL interconnect capacitance: {message}")
    sys.exit(1)


def read_lines(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what} {path or '(no path)'} is missing")
    with open(path) as handle:
        return handle.read().splitlines()


# INTERCONNECT TECHNOLOGY FILE
# Layers are listed from the top down. Dielectrics stack up, and a conductor adds no height: it sits
# at the bottom of the dielectric listed just above it.
ITF_LAYER = re.compile(r"^(DIELECTRIC|CONDUCTOR)\s+(\w+)\s*\{([^}]*)\}\s*$")


def read_itf(path):
    layers = []
    for number, line in enumerate(read_lines(path, "interconnect technology file"), 1):
        text = line.strip()
        if not text or text.startswith("$") or text.startswith("VIA ") or text.startswith("TECHNOLOGY"):
            continue
        match = ITF_LAYER.match(text)
        if not match:
            fail(f"{path}:{number}: cannot parse '{text}'")
        fields = {}
        for item in match.group(3).split():
            key, _, value = item.partition("=")
            fields[key] = value
        try:
            thickness = float(fields["THICKNESS"])
            permittivity = float(fields["ER"]) if match.group(1) == "DIELECTRIC" else None
            width = float(fields["WMIN"]) if match.group(1) == "CONDUCTOR" else None
            spacing = float(fields["SMIN"]) if match.group(1) == "CONDUCTOR" else None
        except (KeyError, ValueError):
            fail(f"{path}:{number}: cannot parse '{text}'")
        layers.append((match.group(1), match.group(2), thickness, permittivity, width, spacing))

    dielectrics = []
    conductors = {}
    waiting = []
    height = 0.0
    for kind, name, thickness, permittivity, width, spacing in reversed(layers):
        if kind == "CONDUCTOR":
            waiting.append((name, thickness, width, spacing))
            continue
        for conductor, conductor_thickness, width, spacing in waiting:
            conductors[conductor] = {"bottom": height, "top": height + conductor_thickness, "t": conductor_thickness,
                                     "w": width, "s": spacing, "er": permittivity}
        waiting = []
        dielectrics.append((height, height + thickness, permittivity))
        height += thickness
    if waiting:
        fail(f"{path}: conductor {waiting[0][0]} has no dielectric above it")
    return conductors, dielectrics


def conductor(stack, name):
    if name not in stack[0]:
        fail(f"layer {name} is not in the interconnect technology file")
    return stack[0][name]


# Series permittivity of the layers between two heights, as for a parallel-plate capacitor.
def series_permittivity(stack, low, high):
    resistance = 0.0
    for bottom, top, permittivity in stack[1]:
        overlap = min(top, high) - max(bottom, low)
        if overlap > 0:
            resistance += overlap / permittivity
    return (high - low) / resistance


# RULE FILES
# DIST rows give the spacing in um, then coupling, fringe and resistance per um of wire.
RULE_HEADER = re.compile(r"^Metal (\d+) (OVER|UNDER|DIAGUNDER|RESOVER)( \d+)?( UNDER \d+)?$")


def read_rules(path):
    lines = read_lines(path, "rule file")
    tables = {}
    context = None
    index = 0
    while index < len(lines):
        text = lines[index].strip()
        index += 1
        header = RULE_HEADER.match(text)
        if header:
            context = text if header.group(3) else None
            continue
        if not text.startswith("DIST count"):
            continue
        match = re.match(r"^DIST count (\d+) width ([0-9.eE+-]+)", text)
        if not match or context is None:
            fail(f"{path}:{index}: cannot parse '{text}'")
        count, width = int(match.group(1)), float(match.group(2))
        rows = []
        while index < len(lines) and lines[index].strip() != "END DIST":
            words = lines[index].split()
            try:
                if len(words) != 4:
                    raise ValueError
                rows.append(tuple(float(word) for word in words))
            except ValueError:
                fail(f"{path}:{index + 1}: cannot parse '{lines[index].strip()}'")
            index += 1
        if index == len(lines):
            fail(f"{path}: table {context} width {width} has no END DIST")
        if len(rows) != count:
            fail(f"{path}: table {context} width {width} has {len(rows)} rows, not {count}")
        tables[(context, round(width, 4))] = rows
    if not tables:
        fail(f"{path} holds no DIST table")
    return tables


def rule_table(tables, path, context, width):
    rows = tables.get((context, round(width, 4)))
    if not rows:
        fail(f"{path} has no table '{context}' at width {width}")
    return rows


# Coupling to one neighbour and fringe of one side at a spacing, both in fF/um. A wire with
# neighbours on both sides gets the fringe of each side, and one coupling for each neighbour.
def rule_at(tables, path, context, width, spacing):
    for row in rule_table(tables, path, context, width):
        if abs(row[0] - spacing) < 1e-6:
            return row[1] * 1000, row[2] * 1000
    fail(f"{path} has no row at spacing {spacing} in '{context}' width {width}")


# Without a neighbour in range each side gets the fringe of the last row, which has no coupling.
def rule_alone(tables, path, context, width):
    last = rule_table(tables, path, context, width)[-1]
    if last[1] != 0:
        fail(f"{path}: the last row of '{context}' width {width} has coupling {last[1]}")
    return 2 * last[2] * 1000


# MODEL
# Sakurai and Tamaru, a line over one plane and the coupling of lines in an array, per unit of permittivity.
def sakurai_ground(width, height, thickness):
    return 1.15 * width / height + 2.80 * (thickness / height) ** 0.222


def sakurai_coupling(width, height, thickness, spacing):
    ratio = thickness / height
    return (0.03 * width / height + 0.83 * ratio - 0.07 * ratio ** 0.222) * (spacing / height) ** -1.34


# A round wire of the rectangle's radius (w + t) / 4 with its centre at height + t / 2 over the plane.
def cylinder_ground(width, height, thickness):
    radius = (width + thickness) / 4
    return 2 * math.pi / math.acosh((height + thickness / 2) / radius)


# Two coplanar strips in a uniform dielectric, the thin-strip conformal map plus the sidewall plate.
def pair_coupling(width, thickness, spacing):
    modulus = spacing / (spacing + 2 * width)
    return thickness / spacing + elliptic_k(math.sqrt(1 - modulus ** 2)) / elliptic_k(modulus)


def elliptic_k(modulus):
    low, high = 1.0, math.sqrt(1 - modulus ** 2)
    while abs(low - high) > 1e-15:
        low, high = (low + high) / 2, math.sqrt(low * high)
    return math.pi / (2 * low)


def line_alone(stack, layer, plane_below=None, plane_above=None):
    line = conductor(stack, layer)
    width, thickness = line["w"], line["t"]
    oxide = line["er"] * EPS0_FF_PER_UM
    below_bottom = conductor(stack, plane_below)["top"] if plane_below else 0.0
    below = line["bottom"] - below_bottom
    below_eps = series_permittivity(stack, below_bottom, line["bottom"]) * EPS0_FF_PER_UM
    low_below = min(sakurai_ground(width, below, thickness), cylinder_ground(width, below, thickness))
    high_below = max(sakurai_ground(width, below, thickness), cylinder_ground(width, below, thickness))
    notes = [f"h below {below:.3f} um, w/h {width / below:.3f}, t/h {thickness / below:.3f}"]
    if not plane_above:
        return min(oxide, below_eps) * low_below, max(oxide, below_eps) * high_below, notes

    above = conductor(stack, plane_above)["bottom"] - line["top"]
    above_eps = series_permittivity(stack, line["top"], line["top"] + above) * EPS0_FF_PER_UM
    low_above = min(sakurai_ground(width, above, thickness), cylinder_ground(width, above, thickness))
    high_above = max(sakurai_ground(width, above, thickness), cylinder_ground(width, above, thickness))
    notes.append(f"h above {above:.3f} um, w/h {width / above:.3f}")

    # The nearer plane alone, plus the plate to the other, is the low end. Both single-plane
    # values added count the side fringe twice, so they are the high end.
    if above <= below:
        low = above_eps * low_above + below_eps * width / below
    else:
        low = below_eps * low_below + above_eps * width / above
    return low, max(oxide, below_eps) * high_below + max(oxide, above_eps) * high_above, notes


def line_in_array(stack, layer):
    line = conductor(stack, layer)
    width, thickness, spacing, height = line["w"], line["t"], line["s"], line["bottom"]
    oxide = line["er"] * EPS0_FF_PER_UM
    below_eps = series_permittivity(stack, 0.0, height) * EPS0_FF_PER_UM
    plate = oxide * thickness / spacing
    pair = oxide * pair_coupling(width, thickness, spacing)
    alone_low, alone_high, _ = line_alone(stack, layer)
    total_low = 2 * plate + below_eps * width / height
    total_high = 2 * pair + alone_high
    notes = [f"s/h {spacing / height:.3f}, Sakurai-Tamaru coupling {oxide * sakurai_coupling(width, height, thickness, spacing):.4f}"
             " fF/um out of its range"]
    return (plate, pair), (total_low, total_high), notes


# COMPARISON
def rule_values(rules, layer, context, spacing=None):
    width = None
    values = {}
    for name, (path, tables) in rules.items():
        level = RULE_LEVELS[layer]
        key = f"Metal {level} {context}"
        if width is None:
            width = WIDTH[layer]
        if spacing is None:
            values[name] = {"alone": rule_alone(tables, path, key, width)}
        else:
            coupling, fringe = rule_at(tables, path, key, width, spacing)
            values[name] = {"coupling": coupling, "total": 2 * coupling + 2 * fringe}
    return values


def verdict(value, low, high):
    if value < low:
        return f"{value / low:.2f} x low"
    if value > high:
        return f"{value / high:.2f} x high"
    return "within"


parser = argparse.ArgumentParser()
parser.add_argument("--itf", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                  "ihp-sg13g2/libs.tech/parasitics/itf/sg13g2_typ.itf"))
parser.add_argument("--platform-rules", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                             "platforms/ihp-sg13g2/rcx_patterns.rules"))
parser.add_argument("--kit-rules", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                        "ihp-sg13g2/libs.tech/librelane/openrcx"),
                    help="folder with ihp-sg13g2.{min,nom,max}.magic.rules")
parser.add_argument("--out", help="folder for comparison.csv and comparison.rst")
args = parser.parse_args()

stack = read_itf(args.itf)
rules = {"platform": (args.platform_rules, read_rules(args.platform_rules))}
for corner in KIT_CORNERS:
    path = os.path.join(args.kit_rules, f"ihp-sg13g2.{corner}.magic.rules")
    rules[f"kit {corner}"] = (path, read_rules(path))
WIDTH = {name: conductor(stack, name)["w"] for name in ("Metal2", "Metal4", "Metal5")}

print(f"stack from {args.itf}")
for name in ("Metal2", "Metal3", "Metal4", "Metal5"):
    layer = conductor(stack, name)
    print(f"  {name}: {layer['bottom']:.3f} to {layer['top']:.3f} um, w {layer['w']} um, s {layer['s']} um, "
          f"er {layer['er']}, er below {series_permittivity(stack, 0.0, layer['bottom']):.3f}")

rows = []
metal2 = conductor(stack, "Metal2")
(plate, pair), (total_low, total_high), notes = line_in_array(stack, "Metal2")
in_array = rule_values(rules, "Metal2", "OVER 0", metal2["s"])
rows.append(("Metal2 in array, coupling to each neighbour", plate, pair,
             {name: value["coupling"] for name, value in in_array.items()}, notes))
rows.append(("Metal2 in array, total with ground", total_low, total_high,
             {name: value["total"] for name, value in in_array.items()}, []))

cases = [("Metal2 alone", "Metal2", "OVER 0", None, None),
         ("Metal4 alone over Metal3", "Metal4", "OVER 3", "Metal3", None),
         ("Metal4 alone under Metal5", "Metal4", "UNDER 5", None, "Metal5"),
         ("Metal4 alone between Metal3 and Metal5", "Metal4", "OVER 3 UNDER 5", "Metal3", "Metal5"),
         ("Metal5 alone", "Metal5", "OVER 0", None, None)]
for title, layer, context, below, above in cases:
    low, high, notes = line_alone(stack, layer, below, above)
    values = rule_values(rules, layer, context)
    rows.append((title, low, high, {name: value["alone"] for name, value in values.items()}, notes))

names = list(rules)
header = ["geometry", "model low", "model high"] + names + [f"{name} against model" for name in names]
table = []
for title, low, high, values, notes in rows:
    table.append([title, f"{low:.4f}", f"{high:.4f}"] + [f"{values[name]:.4f}" for name in names]
                 + [verdict(values[name], low, high) for name in names])

print("capacitance in fF/um")
widths = [max(len(str(row[index])) for row in [header] + table) for index in range(len(header))]
for row in [header] + table:
    print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
for title, _, _, _, notes in rows:
    for note in notes:
        print(f"  {title}: {note}")

if args.out:
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "comparison.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(table)
    with open(os.path.join(args.out, "comparison.rst"), "w") as handle:
        handle.write(".. Generated by scripts/interconnect_capacitance.py. Capacitance in fF/um.\n\n")
        handle.write(".. csv-table::\n   :header: " + ", ".join(f'"{cell}"' for cell in header) + "\n\n")
        for row in table:
            handle.write("   " + ", ".join(f'"{cell}"' for cell in row) + "\n")
    print(f"wrote {args.out}/comparison.csv and comparison.rst")
