#!/usr/bin/env python3
"""Split the sign-off's power of both levels by group and by unit."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

LEVELS = ("double_column", "viburnum")
PARTITION = "double_column"
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE = 0.005

# CELL CLASSES
CELL_CLASSES = [
    (r"sg13g2_(s?dfrbpq?|dfrbp|s?dfrbpq|sdfrbp|dllrq|dlhq|dlhrq|dllr|dlhr)_\d+", "flop"),
    (r"sg13g2_s?lgcp_\d+", "clock_gate"),
    (r"sg13g2_(fill|decap)_\d+", "fill"),
    (r"sg13g2_antennanp", "antenna"),
    (r"sg13g2_tie(lo|hi)", "tie"),
    (r"sg13g2_(buf|inv|dlygate4sd\d)_\d+", "buffer"),
    (r"sg13g2_(a\d+oi|a\d+o|o\d+ai|o\d+a|a22oi|a221oi|a222oi|nand\d+b?|nor\d+b?|and\d+|or\d+|xor\d+|xnor\d+"
     r"|mux\d+|mux4|ebufn|einvn)_\d+", "logic"),
    (r"sg13g2_(IOPad\w+|Filler\d+|Corner)", "pad"),
    (r"RM_IHPSG13_\w+", "sram"),
    (r"pixel_frontend", "frontend"),
    (r"double_column", "partition"),
]

# UNITS
# Sequential and named cells take their unit from the instance name, first match.
PIXEL = r"g_sp\[\d+\]\.u_superpixel\.g_px\[\d+\]\.u_pixel\."
NAMED_UNITS = {
    "double_column": [
        (PIXEL + r"(u_disc_sync\.|disc_last\b)", "synchronizer and edge flop"),
        (PIXEL + r"hit\b", "hit"),
        (PIXEL + r"toa\b", "TOA"),
        (PIXEL + r"(tot\b|tot_active\b)", "TOT"),
        (PIXEL + r"(trim|mask)\b", "configuration"),
        (PIXEL + r"u_frontend$", "front ends"),
        (r"u_column_arbiter\.", "column arbiter"),
    ],
    "viburnum": [
        (r"u_core\.g_eoc\[\d+\]\.u_end_of_column\.", "end of column"),
        (r"u_core\.g_eoc\[\d+\]\.u_hit_buffer\.", "hit buffer"),
        (r"u_core\.u_drain\.", "drain"),
        (r"u_core\.u_lane_serializer\.", "lane serializer"),
        (r"u_core\.(u_spi_slave|u_register_file|u_config_loader)\.", "SPI and registers"),
        (r"u_core\.u_frame_sequencer\.", "frame sequencer"),
        (r"u_core\.u_clock_reset\.", "clock and reset"),
        (r"u_core\.g_dc\[\d+\]\.u_double_column$", "double columns"),
        (r"u_core\.buf_full\$", "rest"),
        (r"u_scan_lockup_\d+_\d+$", "rest"),
    ],
}
# Logic named inside a pixel belongs to the pixel, and its class comes from its cone.
PIXEL_LOGIC = re.compile(PIXEL + r"[^.]+$")
PIXEL_SHARED = "pixel logic of several classes"
SHARED = "shared logic"
CLOCK = "clock network"
PADS = "pads"
FILL = "fill"

UNIT_ORDER = {
    "double_column": ["synchronizer and edge flop", "hit", "TOA", "TOT", "configuration", PIXEL_SHARED,
                      "column arbiter", "front ends", CLOCK, SHARED, FILL],
    "viburnum": ["end of column", "hit buffer", "drain", "lane serializer", "SPI and registers", "frame sequencer",
                 "clock and reset", CLOCK, PADS, "double columns", "rest", SHARED, FILL],
}
PIXEL_CLASSES = UNIT_ORDER["double_column"][:5]

GROUPS = ["flops", CLOCK, "logic", "SRAMs", "front ends", PADS, "double columns", FILL]
GROUP_OF_CLASS = {"flop": "flops", "logic": "logic", "buffer": "logic", "tie": "logic", "antenna": "logic",
                  "sram": "SRAMs", "frontend": "front ends", "pad": PADS, "partition": "double columns",
                  "fill": FILL, "clock_gate": CLOCK}

# Names that the clock tree builder and the flow's clock scripts give.
CLOCK_NAMES = re.compile(r"^(clkbuf_|u_clock_|.*\.u_clock_gate\.u_cell$)")


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


# INPUTS
def read_report(path):
    if not os.path.isfile(path):
        fail(f"missing report {path}")
    with open(path) as handle:
        report = json.load(handle)
    try:
        power = report["checks"]["power"]
        figures = {name: entry["value"] for name, entry in power["figures"].items()}
    except (KeyError, TypeError):
        fail(f"{path} has no power check with figures")
    for name in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw", "pad_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name}")
    clocks = [item["name"].split("/", 1)[1] for item in power.get("items", []) if item["name"].startswith("period/")]
    if not clocks:
        fail(f"{path} names no clock period in its power check")
    return report, figures, clocks


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"missing power table {path}")
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            try:
                values = [float(fields[index[column]]) for column in COLUMNS[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed power figure in {fields}")
            rows[fields[index["instance"]]] = (fields[index["cell"]], values)
    return rows


def cell_class(cell):
    for pattern, name in CELL_CLASSES:
        if re.fullmatch(pattern, cell):
            return name
    return None


def def_input(build, report, level):
    defs = [path for path in report.get("inputs", {}) if path.endswith(".def")]
    if len(defs) != 1:
        fail(f"the report of {level} names {len(defs)} DEF inputs, expected one")
    path = os.path.join(build, defs[0].split("/", 1)[1]) if defs[0].startswith("build/") else defs[0]
    if not os.path.isfile(path):
        fail(f"missing layout {path}, the power run's DEF")
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
    if digest != report["inputs"][defs[0]]:
        fail(f"{path} is not the DEF that the power run of {level} read (SHA-256 differs)")
    return path


def read_def(path):
    components = {}
    nets = {}
    ports = set()
    section = None
    name = None
    open_net = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("PINS "):
                section = "pins"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                components[fields[1].replace("\\", "")] = fields[2]
            elif section == "pins" and stripped.startswith("- "):
                ports.add(stripped.split()[1].replace("\\", ""))
            elif section == "nets":
                if stripped.startswith("- "):
                    name = stripped.split()[1].replace("\\", "")
                    nets[name] = []
                    open_net = True
                    stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
                if open_net:
                    head = stripped.split(" + ", 1)[0] if not stripped.startswith("+") else ""
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        nets[name].append((inst.replace("\\", ""), pin.replace("\\", "")))
                    if "+" in stripped.split() or stripped.startswith("+") or stripped.endswith(";"):
                        open_net = False
    return components, nets, ports


def read_outputs(lefs):
    outputs = defaultdict(set)
    for path in lefs:
        if not os.path.isfile(path):
            fail(f"missing cell library {path}")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin and fields[1] == "OUTPUT":
                    outputs[macro].add(pin)
    if not outputs:
        fail("the cell libraries give no output pins")
    return outputs


# NETLIST
class Netlist:
    def __init__(self, components, nets, outputs, classes):
        self.components = components
        self.classes = classes
        self.pin_net = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        for net, connections in nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                cell = components.get(inst)
                if inst != "PIN" and cell in outputs and pin in outputs[cell]:
                    self.driver[net] = (inst, pin)
            for inst, pin in connections:
                if self.driver.get(net) != (inst, pin):
                    self.sinks[net].append((inst, pin))
        self.outputs = outputs
        self.cell_pins = defaultdict(list)
        for inst, pin in self.pin_net:
            if inst != "PIN":
                self.cell_pins[inst].append(pin)

    def output_nets(self, inst):
        cell = self.components[inst]
        return [self.pin_net[(inst, pin)] for pin in self.outputs.get(cell, ()) if (inst, pin) in self.pin_net]

    def input_pins(self, inst):
        cell = self.components[inst]
        return [pin for pin in self.cell_pins.get(inst, ()) if pin not in self.outputs.get(cell, ())]


def trace_clocks(netlist, roots):
    """Cells reached from the clock ports through buffers, inverters, logic and clock-gate clock pins."""
    clock_cells = set()
    clock_nets = set()
    pending = [root for root in roots]
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for inst, pin in netlist.sinks[net]:
            if inst == "PIN":
                continue
            kind = netlist.classes[inst]
            if kind == "pad":
                pending.extend(netlist.output_nets(inst))
            elif kind == "clock_gate" and pin == "CLK":
                clock_cells.add(inst)
                pending.extend(netlist.output_nets(inst))
            elif kind in ("buffer", "logic"):
                clock_cells.add(inst)
                pending.extend(netlist.output_nets(inst))
    return clock_cells, clock_nets


# ATTRIBUTION
def attribute_logic(netlist, units, clock_nets):
    """Give each logic cell the unit of the registers it feeds, else of those that feed it."""
    forward_memo = {}
    backward_memo = {}
    pending = {inst for inst, kind in netlist.classes.items()
               if inst not in units and kind in ("logic", "buffer", "tie", "antenna")}

    # Pads and partitions end a cone without naming a unit.
    def endpoint(inst):
        if inst == "PIN" or netlist.classes[inst] in ("pad", "partition"):
            return None
        return units.get(inst)

    def forward_net(net, skip=None):
        reached = set()
        if net in clock_nets:
            return reached
        for sink, _ in netlist.sinks.get(net, []):
            if sink == skip or sink == "PIN":
                continue
            if sink in pending:
                reached |= forward(sink)
            elif endpoint(sink):
                reached.add(endpoint(sink))
        return reached

    def forward(inst):
        if inst not in forward_memo:
            forward_memo[inst] = frozenset()
            reached = set()
            for net in netlist.output_nets(inst):
                reached |= forward_net(net)
            forward_memo[inst] = frozenset(reached)
        return forward_memo[inst]

    def backward_net(net):
        source = netlist.driver.get(net)
        if source is None:
            return set()
        if source[0] in pending:
            return set(backward(source[0]))
        return {endpoint(source[0])} - {None}

    def backward(inst):
        if inst not in backward_memo:
            backward_memo[inst] = frozenset()
            reached = set()
            for pin in netlist.input_pins(inst):
                reached |= backward_net(netlist.pin_net[(inst, pin)])
            backward_memo[inst] = frozenset(reached)
        return backward_memo[inst]

    sys.setrecursionlimit(100000)
    result = {}
    for inst in sorted(pending):
        if netlist.classes[inst] == "antenna":
            net = netlist.pin_net.get((inst, "A"))
            ahead, behind = forward_net(net, skip=inst), backward_net(net)
        else:
            ahead, behind = set(forward(inst)), set(backward(inst))
        result[inst] = (ahead, behind)
    return result


def classify_level(level, rows, netlist, clock_cells, clock_nets):
    named = [(re.compile(pattern), unit) for pattern, unit in NAMED_UNITS[level]]
    units = {}
    for inst, (cell, _) in rows.items():
        kind = netlist.classes[inst]
        if inst in clock_cells:
            units[inst] = CLOCK
        elif kind == "fill":
            units[inst] = FILL
        elif kind == "pad":
            units[inst] = PADS
        else:
            for pattern, unit in named:
                if pattern.match(inst):
                    units[inst] = unit
                    break
        if kind in ("flop", "sram", "frontend", "partition") and inst not in units:
            fail(f"{level}: {kind} {inst} ({cell}) matches no unit")
        if kind == "clock_gate" and inst not in units:
            fail(f"{level}: clock gate {inst} is on no traced clock net")

    # Logic inside a pixel, or unnamed, takes the unit of its cone.
    cones = attribute_logic(netlist, units, clock_nets)
    other = []
    for inst, (ahead, behind) in cones.items():
        pixel_logic = level == PARTITION and bool(PIXEL_LOGIC.match(inst))
        reached = ahead if ahead else behind
        if len(ahead) == 1:
            units[inst] = next(iter(ahead))
        elif len(behind) == 1:
            units[inst] = next(iter(behind))
        elif pixel_logic and reached and reached <= set(PIXEL_CLASSES):
            units[inst] = PIXEL_SHARED
        else:
            units[inst] = SHARED
            other.append((inst, sorted(reached)))
    for inst in rows:
        if inst not in units:
            fail(f"{level}: {inst} ({rows[inst][0]}) cannot be classified")
    return units, other


def group_of(inst, kind, clock_cells):
    if inst in clock_cells:
        return CLOCK
    return GROUP_OF_CLASS[kind]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build folder holding signoff/LEVEL/ and the layouts")
    parser.add_argument("--lef", action="append", default=[], help="cell library LEF, for output pins")
    parser.add_argument("--out", required=True, help="RST file to write, with a CSV of the same name")
    parser.add_argument("--command", default="", help="command line to name in the RST")
    parser.add_argument("--grade", default="", help="a core clock grade's suffix of the sign-off runs, such as _160")
    args = parser.parse_args()

    try:
        write_breakdown(args)
    except BreakdownError as error:
        print(f"FAIL power breakdown: {error}")
        return 1
    return 0


def write_breakdown(args):
    outputs = read_outputs(args.lef)
    levels = {}
    for level in LEVELS:
        folder = os.path.join(args.build, "signoff", level + args.grade)
        report, figures, clocks = read_report(os.path.join(folder, "report.json"))
        rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
        components, nets, ports = read_def(def_input(args.build, report, level))
        if set(components) != set(rows):
            missing = sorted(set(rows) ^ set(components))
            fail(f"{level}: {len(missing)} instances differ between the power table and the DEF, first {missing[0]}")
        classes = {}
        for inst, (cell, _) in rows.items():
            kind = cell_class(cell)
            if kind is None:
                fail(f"{level}: unknown cell class {cell} of {inst}")
            classes[inst] = kind
        netlist = Netlist(components, nets, outputs, classes)
        roots = []
        for clock in clocks:
            net = netlist.pin_net.get(("PIN", clock))
            if net is None:
                fail(f"{level}: clock {clock} has no port net in the DEF")
            roots.append(net)
        clock_cells, clock_nets = trace_clocks(netlist, roots)
        units, other = classify_level(level, rows, netlist, clock_cells, clock_nets)
        levels[level] = dict(figures=figures, rows=rows, classes=classes, units=units, other=other,
                             clock_cells=clock_cells, clocks=clocks)

    # TOTALS
    partition_mw = levels[PARTITION]["figures"]["power_mw"]
    partitions = [inst for inst, kind in levels["viburnum"]["classes"].items() if kind == "partition"]
    records = []
    for level, data in levels.items():
        for inst, (cell, values) in data["rows"].items():
            kind = data["classes"][inst]
            mw = [value * 1e3 for value in values]
            if kind == "partition":
                if any(mw):
                    fail(f"viburnum: partition {inst} carries power of its own in the table")
                mw = [0.0, 0.0, 0.0, partition_mw]
            records.append(dict(level=level, instance=inst, cell=cell, kind=kind, unit=data["units"][inst],
                                group=group_of(inst, kind, data["clock_cells"]), internal=mw[0],
                                switching=mw[1], leakage=mw[2], total=mw[3]))
    for level, data in levels.items():
        total = sum(r["total"] for r in records if r["level"] == level)
        reported = data["figures"]["power_mw"]
        if abs(total - reported) > TOLERANCE * reported:
            fail(f"{level}: the instances add up to {total:.3f} mW, the report gives {reported:.3f} mW")
        data["total"] = total

    # GROUP CHECK AGAINST THE REPORT
    checks = []
    for level, data in levels.items():
        sums = defaultdict(float)
        for r in records:
            if r["level"] == level:
                sums[r["group"]] += r["total"]
        figures = data["figures"]
        pairs = [("clock network", sums[CLOCK], figures["clock_power_mw"]),
                 ("flops", sums["flops"], figures["sequential_power_mw"]),
                 ("logic", sums["logic"] + sums[FILL], figures["combinational_power_mw"]),
                 ("SRAMs, front ends, double columns", sums["SRAMs"] + sums["front ends"] + sums["double columns"],
                  figures["macro_power_mw"]),
                 ("pads", sums[PADS], figures["pad_power_mw"])]
        for name, ours, theirs in pairs:
            checks.append((level, name, ours, theirs))

    write_outputs(args, levels, records, checks, partitions, partition_mw)


def fmt(value, digits=3):
    return f"{value:,.{digits}f}"


def table(lines, header, rows, widths=None):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        for cell in row[1:]:
            lines.append("     - " + str(cell))
    lines.append("")


def write_outputs(args, levels, records, checks, partitions, partition_mw):
    count = len(partitions)
    column = levels[PARTITION]
    top = levels["viburnum"]
    lines = []
    lines.append("Power by level, group and unit")
    lines.append("==============================")
    lines.append("")
    lines.append(f"Generated by ``scripts/power_breakdown.py`` from ``{args.build}``"
                 + (f" with ``{args.command}``." if args.command else "."))
    lines.append("The figures are the sign-off's power check at its corner and workload, in mW. The top counts "
                 f"each of its {count} double columns at the double column's own power_mw, "
                 f"{fmt(partition_mw)} mW.")
    lines.append("")
    lines.append(f"Sign-off runs: ``signoff/{PARTITION}{args.grade}`` and ``signoff/viburnum{args.grade}``.")
    lines.append("")

    # LEVELS
    lines.append("Levels")
    lines.append("------")
    lines.append("")
    top_own = sum(r["total"] for r in records if r["level"] == "viburnum" and r["kind"] != "partition")
    pads = sum(r["total"] for r in records if r["level"] == "viburnum" and r["group"] == PADS)
    rows = [["double column, one", fmt(column["figures"]["power_mw"]), fmt(column["total"])],
            [f"double columns, {count} x", fmt(count * column["figures"]["power_mw"]),
             fmt(count * column["total"])],
            ["top, own cells", "", fmt(top_own)],
            ["top, own cells without pads", "", fmt(top_own - pads)],
            ["chip", fmt(top["figures"]["power_mw"]), fmt(top["total"])],
            ["chip without pads", fmt(top["figures"]["power_mw"] - top["figures"]["pad_power_mw"]),
             fmt(top["total"] - pads)]]
    table(lines, ["Level", "Report power_mw", "Sum of instances"], rows)

    # GROUPS
    lines.append("Groups")
    lines.append("------")
    lines.append("")
    lines.append("The clock network holds the cells traced from the clock ports through buffers, inverters and "
                 "the clock pins of clock gates, and the clock gates themselves. Logic holds every other "
                 "combinational cell, with ties, antenna diodes and delay cells.")
    lines.append("")
    rows = []
    chip_total = top["total"]
    for group in GROUPS:
        one = sum(r["total"] for r in records if r["level"] == PARTITION and r["group"] == group)
        own = sum(r["total"] for r in records
                  if r["level"] == "viburnum" and r["group"] == group and r["kind"] != "partition")
        chip = own + count * one
        cells = sum(1 for r in records if r["group"] == group and r["kind"] != "fill")
        if group == "double columns" or (group == FILL and chip == 0):
            continue
        rows.append([group, fmt(one), fmt(count * one), fmt(own), fmt(chip), f"{100 * chip / chip_total:.1f}"])
    rows.append(["total", fmt(column["total"]), fmt(count * column["total"]), fmt(top_own), fmt(chip_total), "100.0"])
    table(lines, ["Group", "Double column", f"{count} double columns", "Top, own cells", "Chip", "Chip (%)"], rows)

    lines.append("The groups against the report's own split, in mW:")
    lines.append("")
    rows = [[level.replace("_", " "), name, fmt(ours), fmt(theirs)] for level, name, ours, theirs in checks]
    table(lines, ["Level", "Group", "This split", "Report"], rows)

    # UNITS
    for level in LEVELS:
        data = levels[level]
        title = "Units of the double column" if level == PARTITION else "Units of the top"
        lines.append(title)
        lines.append("-" * len(title))
        lines.append("")
        if level == PARTITION:
            lines.append("The pixel classes are summed over the double column's 32 pixels. Pixel logic goes to the "
                         "class whose registers it feeds, else to the pixel's shared row.")
        else:
            lines.append(f"The double columns row is {count} x {fmt(partition_mw)} mW. The rows add up to the top's "
                         "power_mw.")
        lines.append("Unnamed logic goes to the unit whose registers it feeds, else to the unit that feeds it. "
                     "Logic whose cone reaches several units is shared.")
        lines.append("")
        rows = []
        for unit in UNIT_ORDER[level]:
            members = [r for r in records if r["level"] == level and r["unit"] == unit]
            if not members or (unit == FILL and not any(r["total"] for r in members)):
                continue
            by_group = defaultdict(float)
            for r in members:
                by_group[r["group"]] += r["total"]
            total = sum(by_group.values())
            flops = sum(1 for r in members if r["kind"] == "flop")
            other = by_group["SRAMs"] + by_group["front ends"] + by_group[PADS] + by_group["double columns"]
            row = [unit, str(flops), fmt(by_group["flops"]), fmt(by_group[CLOCK]), fmt(by_group["logic"]),
                   fmt(other), fmt(total)]
            if level == PARTITION:
                row.append(fmt(count * total))
            row.append(f"{100 * total / data['total']:.1f}")
            rows.append(row)
        for unit in sorted({r["unit"] for r in records if r["level"] == level} - set(UNIT_ORDER[level])):
            fail(f"{level}: unit {unit} has no row")
        header = ["Unit", "Flops", "Flops (mW)", "Clock (mW)", "Logic (mW)", "Macros, pads (mW)", "Total (mW)"]
        if level == PARTITION:
            header.append(f"{count} x (mW)")
        header.append("Share (%)")
        rows.append(["total", str(sum(1 for r in records if r["level"] == level and r["kind"] == "flop")),
                     "", "", "", "", fmt(data["total"])] + ([fmt(count * data["total"])] if level == PARTITION else [])
                    + ["100.0"])
        table(lines, header, rows)

        if level == PARTITION:
            lines.append("Per pixel, in uW:")
            lines.append("")
            rows = []
            for unit in PIXEL_CLASSES + [PIXEL_SHARED]:
                members = [r for r in records if r["level"] == level and r["unit"] == unit]
                flops = sum(1 for r in members if r["kind"] == "flop") // 32
                rows.append([unit, str(flops), fmt(1e3 * sum(r["total"] for r in members) / 32, 2)])
            table(lines, ["Class", "Flops a pixel", "Power a pixel (uW)"], rows)

    # CLOCK NETWORK
    lines.append("Clock network")
    lines.append("-------------")
    lines.append("")
    lines.append("The clock cells are found by tracing the DEF that the power check read, from the ports of the "
                 "clocks that it names. The names that the clock tree builder and the flow give agree as follows:")
    lines.append("")
    rows = []
    for level in LEVELS:
        data = levels[level]
        traced = data["clock_cells"]
        named = {inst for inst in data["rows"] if CLOCK_NAMES.match(inst)}
        rows.append([level.replace("_", " "), ", ".join(data["clocks"]), str(len(traced)), str(len(traced & named)),
                     ", ".join(sorted(traced - named)) or "none", ", ".join(sorted(named - traced)) or "none"])
    table(lines, ["Level", "Clocks", "Traced cells", "Of them by name", "Traced, other names",
                  "Clock names, not traced"], rows)

    # SHARED
    lines.append("Shared logic")
    lines.append("------------")
    lines.append("")
    lines.append("Cells whose cone reaches several units or none, by the units reached (ahead of the cell, "
                 "else behind it). The file ending in ``_shared.csv`` lists them.")
    lines.append("")
    rows = []
    for level in LEVELS:
        groups = defaultdict(lambda: [0, 0.0])
        for inst, reached in levels[level]["other"]:
            key = ", ".join(reached) if reached else "ports, pads or partitions only"
            groups[key][0] += 1
            groups[key][1] += levels[level]["rows"][inst][1][3] * 1e3
        ranked = sorted(groups.items(), key=lambda item: (-item[1][1], -item[1][0]))
        for key, (cells, mw) in ranked[:6]:
            rows.append([level.replace("_", " "), key, str(cells), fmt(mw, 4)])
        if len(ranked) > 6:
            rest = ranked[6:]
            rows.append([level.replace("_", " "), f"{len(rest)} other sets", str(sum(v[0] for _, v in rest)),
                         fmt(sum(v[1] for _, v in rest), 4)])
    table(lines, ["Level", "Units reached", "Cells", "Power (mW)"], rows)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))

    csv_path = os.path.splitext(args.out)[0] + ".csv"
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "unit", "group", "cells", "flops", "internal_mw", "switching_mw", "leakage_mw",
                         "total_mw"])
        keys = sorted({(r["level"], r["unit"], r["group"]) for r in records},
                      key=lambda key: (LEVELS.index(key[0]), UNIT_ORDER[key[0]].index(key[1]), GROUPS.index(key[2])))
        for key in keys:
            members = [r for r in records if (r["level"], r["unit"], r["group"]) == key]
            writer.writerow(list(key) + [len(members), sum(1 for r in members if r["kind"] == "flop")]
                            + [f"{sum(r[name] for r in members):.6f}"
                               for name in ("internal", "switching", "leakage", "total")])

    shared_path = os.path.splitext(args.out)[0] + "_shared.csv"
    with open(shared_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "instance", "cell", "total_mw", "units_reached"])
        for level in LEVELS:
            for inst, reached in levels[level]["other"]:
                writer.writerow([level, inst, levels[level]["rows"][inst][0],
                                 f"{levels[level]['rows'][inst][1][3] * 1e3:.6f}", " ".join(reached)])
    print(f"power breakdown: {args.out}, {csv_path}, {shared_path}")


if __name__ == "__main__":
    sys.exit(main())
