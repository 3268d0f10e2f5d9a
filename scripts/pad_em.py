import argparse
import json
import os
import re
import sys
import time
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# SUPPLIES AND LOADS
CORE_VOLTS = 1.2                    # power corner of the sign-off run
CORE_VOLTS_MAX = 1.32               # fast corner, where the DC current is highest
IO_VOLTS = 3.3
BOARD_LOAD_F = 8e-12
FRONTEND_AMPS = 25e-6
FRONTENDS = 256
ESTIMATE_MW = 39.0
ESTIMATE_SOURCE = "the specification's power estimate (Power and supplies)"

# Output pads on the board load, at their highest toggle rate.
OUTPUT_TOGGLE_HZ = {"lane_data": 50e6, "lane_clk": 100e6}



def fail(message):
    print(f"FAIL pad EM: {message}")
    sys.exit(1)


def stamp(path):
    return f"{os.path.relpath(path, ROOT)} ({time.strftime('%Y-%m-%d %H:%M', time.localtime(os.path.getmtime(path)))})"


# TOP POWER
def core_power(path, required):
    if os.path.isfile(path):
        with open(path) as handle:
            report = json.load(handle)
        power = report.get("checks", {}).get("power", {})
        figures = {name: entry["value"] for name, entry in power.get("figures", {}).items()}
        if power.get("status") == "pass" and "power_mw" in figures:
            pads = figures.get("pad_power_mw", 0.0)
            return figures["power_mw"] - pads, f"{stamp(path)}, power_mw {figures['power_mw']:.2f} less pad_power_mw {pads:.2f}"
        if required:
            fail(f"{stamp(path)} has no passed power check with power_mw")
        print(f"{stamp(path)} has no passed power check")
    else:
        if required:
            fail(f"{path} is missing")
        print(f"{path} is missing")
    return ESTIMATE_MW, f"{ESTIMATE_SOURCE}, {ESTIMATE_MW:.0f} mW (estimate)"


# PAD RING
def pads():
    with open(os.path.join(ROOT, "rtl", "viburnum.sv")) as handle:
        found = re.findall(r"^\s*(?:\(\* keep \*\)\s*)?(sg13g2_IOPad\w+)\s+(u_pad_\w+)", handle.read(), re.M)
    return Counter(master for master, _ in found), found


# DC LIMITS
# The kit names no DC limit for its pad cells, so each pad's limit is taken from its abstract: every
# edge where the supply pin meets the outside (the bond pad) or the core carries the whole current,
# and is rated at its width times the lowest DC current density among the layers drawn there.
PAD_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", "sg13g2_io.lef")
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
SUPPLY_PINS = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss", "sg13g2_IOPadIOVdd": "iovdd",
               "sg13g2_IOPadIOVss": "iovss", "sg13g2_IOPadAnalog": "pad", "sg13g2_IOPadOut30mA": "pad"}


def densities(path):
    found, layer = {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) > 1:
                layer = words[1]
            elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and layer:
                found[layer] = float(words[2])
    return found


def pin_rectangles(path, master, pin):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {master}\s*$(.*?)^END {master}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{master} is not in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    body = re.search(rf"^\s*PIN {pin}\s*$(.*?)^\s*END {pin}\s*$", macro.group(1), re.M | re.S)
    if not size or not body:
        fail(f"{master} has no size or no pin {pin} in {path}")
    rectangles, layer = [], None
    for words in (line.split() for line in body.group(1).splitlines()):
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rectangles.append((layer, *map(float, words[1:5])))
    return float(size.group(2)), rectangles


def kit_limits():
    density = densities(TECH_LEF)
    limits = {}
    for master, pin in SUPPLY_PINS.items():
        height, rectangles = pin_rectangles(PAD_LEF, master, pin)
        edges = {"bond pad": [r for r in rectangles if r[2] <= 0.0], "core": [r for r in rectangles if r[4] >= height]}
        rated = []
        for edge, shapes in edges.items():
            if not shapes:
                continue
            missing = sorted({r[0] for r in shapes} - density.keys())
            if missing:
                fail(f"{TECH_LEF} gives no DCCURRENTDENSITY for {', '.join(missing)}")
            width = max(r[3] for r in shapes) - min(r[1] for r in shapes)
            layer = min(sorted({r[0] for r in shapes}), key=density.get)
            rated.append((width * density[layer], f"{pin} at the {edge} edge, {width:.2f} um of {layer} at {density[layer]:g} mA/um"))
        if not rated:
            fail(f"pin {pin} of {master} meets neither the bond pad nor the core edge")
        limits[master] = min(rated)
    return limits


def table_limits(path):
    limits = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 2)
            if words and not line.startswith("#"):
                limits[words[0]] = (float(words[1]), words[2].strip())
    return limits


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="the top's report.json")
parser.add_argument("--limits", help="table of MASTER LIMIT_MA SOURCE, for limits that the kit does not carry")
parser.add_argument("--require-power", action="store_true",
                    help="fail without the report's power check, at a core clock that the estimate is not for")
args = parser.parse_args()

power_mw, source = core_power(args.report, args.require_power)
count, ring = pads()
print(f"top power {power_mw:.2f} mW from {source}")
for master in ["sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"]:
    if count[master] == 0:
        fail(f"rtl/viburnum.sv has no {master}")

# CURRENTS
core_ma = power_mw / CORE_VOLTS * CORE_VOLTS_MAX / CORE_VOLTS
outputs = {name: BOARD_LOAD_F * IO_VOLTS * toggle * 1e3 for name, toggle in OUTPUT_TOGGLE_HZ.items()}
lanes = sum(1 for master, name in ring if "lane_data" in name)
io_ma = lanes * outputs["lane_data"] + outputs["lane_clk"]
analog = sum(1 for m, n in ring if m == "sg13g2_IOPadAnalog" and "vdda" in n)
rows = [
    ("sg13g2_IOPadVdd", f"VDD, {count['sg13g2_IOPadVdd']} pads", core_ma / count["sg13g2_IOPadVdd"]),
    ("sg13g2_IOPadVss", f"VSS, {count['sg13g2_IOPadVss']} pads", core_ma / count["sg13g2_IOPadVss"]),
]

# The lanes sit at the bottom, so the bottom's own I/O supply pads may carry all of their current.
for master, rail in [("sg13g2_IOPadIOVdd", "IOVDD"), ("sg13g2_IOPadIOVss", "IOVSS")]:
    bottom = sum(1 for m, n in ring if m == master and "_bottom_" in n) or count[master]
    rows.append((master, f"{rail}, {count[master]} pads", io_ma / count[master]))
    rows.append((master, f"{rail}, {bottom} at the bottom alone", io_ma / bottom))
rows += [
    ("sg13g2_IOPadAnalog", f"VDDA and VSSA, {analog} pads each", FRONTENDS * FRONTEND_AMPS * 1e3 / analog),
    ("sg13g2_IOPadOut30mA", "lane_clk at 100 MHz", outputs["lane_clk"]),
    ("sg13g2_IOPadOut30mA", "lane_data at 50 MHz", outputs["lane_data"]),
]
print(f"core {core_ma:.1f} mA at {CORE_VOLTS_MAX} V, I/O {io_ma:.1f} mA into {BOARD_LOAD_F * 1e12:.0f} pF at {IO_VOLTS} V")

if args.limits:
    limits = table_limits(args.limits)
    print(f"limits from {stamp(args.limits)}")
else:
    limits = kit_limits()
    print(f"limits from {os.path.basename(PAD_LEF)} and the DC current densities of {os.path.basename(TECH_LEF)}")
    for master, (limit, source) in sorted(limits.items()):
        print(f"  {master:20s} {limit:8.1f} mA, {source}")

print(f"  {'pad':20s} {'case':28s} {'mA':>7s} {'limit mA':>9s}")
over = []
for master, case, current in rows:
    limit = limits.get(master)
    shown = f"{limit[0]:9.2f}" if limit else f"{'none':>9s}"
    print(f"  {master:20s} {case:28s} {current:7.2f} {shown}")
    if limit and current > limit[0]:
        over.append(f"{master} ({case}) {current:.2f} mA over {limit[0]:.2f} mA of {limit[1]}")

if over:
    fail("; ".join(over))
missing = sorted({master for master, _, _ in rows} - limits.keys())
if missing:
    fail(f"no limit for {', '.join(missing)}")
print("PASS pad EM")
