import argparse
import bisect
import csv
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.abspath(os.environ.get("BUILD", os.path.join(ROOT, "build")))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Cells, pads, SRAM and the sign-off's name of each corner. The cells' Liberty is the flow platform's,
# as the sign-off reads it, and the pads' is the flow's copy without the analog pad.
CORNERS = {
    "slow": ["sg13g2_stdcell_slow_1p08V_125C", "sg13g2_io_slow_1p08V_3p0V_125C_no_analog", f"{SRAM}_slow_1p08V_125C",
             "slow_1p08V_125C"],
    "fast": ["sg13g2_stdcell_fast_1p32V_m40C", "sg13g2_io_fast_1p32V_3p6V_m40C_no_analog", f"{SRAM}_fast_1p32V_m55C",
             "fast_1p32V_m40C"],
}
DOMAINS = ["clk_core", "clk_ro", "spi_sclk"]

# Core clock grades in MHz, and the suffix of each one's functional SDC and sign-off runs. One layout
# serves both, so the databases and views are the same.
GRADES = {"140": "", "160": "_160"}
STAGES = ["floorplan", "pdn", "place", "cts", "grt", "route", "eco"]

# The specification's clock tree limits, which the sign-off does not hold: skew within a domain, with
# SRAM clock pins counted with their internal delay, and insertion from the clock pad.
SKEW_LIMIT = 0.6
INSERTION_LIMIT = 3.5

# Lockup latches open on the other edge and only in shift mode, so they stay out of the skew.
LOCKUP_MASTER = "sg13g2_dllrq"


def fail(message):
    print(f"FAIL clock report: {message}")
    sys.exit(1)


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def date(path):
    return time.strftime('%Y-%m-%d %H:%M', time.localtime(os.path.getmtime(path)))


def stamp(path):
    return f"{shown(path)} ({date(path)})"


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# LIBERTY TABLES
def group(text, header, start=0):
    match = re.compile(header).search(text, start)
    if not match:
        return None, -1
    depth = 0
    for index in range(text.index("{", match.end() - 1), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[match.end():index], index
    return None, -1


def numbers(text, key):
    match = re.search(key + r'\s*\(\s*"?([^)]*?)"?\s*\)', text, re.S)
    return [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(0))] if match else None


def timing_tables(body, kind, table):
    found = []
    position = 0
    while True:
        timing, position = group(body, r"timing\s*\(\s*\)\s*{", position)
        if timing is None:
            return found
        if re.search(r"timing_type\s*:\s*\"?" + kind + r"\b", timing):
            template = re.search(table + r'\s*\(\s*"?(\w+)"?\s*\)', timing).group(1)
            values, _ = group(timing, table + r"\s*\([^)]*\)\s*{")
            found.append((template, numbers(values, "index_1"), numbers(values, "index_2"), numbers(values, "values")))


def interpolate(axis, values, x):
    x = min(max(x, axis[0]), axis[-1])
    upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    share = (x - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def lookup(table, x, y=None):
    _, index_1, index_2, values = table
    if len(values) == 1 and len(values[0]) == 1:
        return values[0][0]
    rows = [interpolate(index_2[0], row, y) if y is not None else row for row in values]
    if len(rows) == 1 and isinstance(rows[0], list):
        rows = rows[0]
    return interpolate(index_1[0], rows, x)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# The double column's insertion is its view's latest clock tree path at the pin's slew.
def column_insertion(path):
    body, _ = group(read_text(path), r'pin\s*\(\s*"?clk"?\s*\)\s*{')
    tables = timing_tables(body or "", "max_clock_tree_path", "cell_rise")
    if not tables:
        fail(f"{path} gives no max_clock_tree_path on clk")
    template, axis, _, values = tables[0]
    if axis is None and template != "scalar":
        index, _ = group(read_text(path), rf"lu_table_template\s*\(\s*{template}\s*\)\s*{{")
        axis = numbers(index or "", "index_1")
    return lambda slew: lookup((template, axis, None, values), slew)


# An SRAM port captures its address inside the macro. The middle of the address pins' setup and
# hold window, at the clock and address slews, stands for that internal clock delay.
def sram_delay(path):
    text = read_text(path)
    windows = {}
    for port in "AB":
        body, _ = group(text, rf"bus\s*\(\s*{port}_ADDR\s*\)\s*{{")
        setup = timing_tables(body or "", "setup_rising", "rise_constraint") + timing_tables(body or "", "setup_rising", "fall_constraint")
        hold = timing_tables(body or "", "hold_rising", "rise_constraint") + timing_tables(body or "", "hold_rising", "fall_constraint")
        if not setup or not hold:
            fail(f"{path} gives no setup or hold on {port}_ADDR")
        windows[port] = (setup, hold)

    def delay(port, clock_slew, address_slew):
        setup, hold = windows[port]
        latest = max(lookup(table, clock_slew, address_slew) for table in setup)
        longest = max(lookup(table, clock_slew, address_slew) for table in hold)
        return (longest - latest) / 2.0

    return delay


# DATABASE
# A stage counts only if no earlier stage was written after it.
def database(args):
    design = os.path.abspath(args.design or os.path.join(BUILD, "viburnum", "eco.def"))
    if not os.path.isfile(design):
        fail(f"{design} is missing")
    stage = os.path.splitext(os.path.basename(design))[0]
    for earlier in STAGES[:STAGES.index(stage)] if stage in STAGES else []:
        path = os.path.join(os.path.dirname(design), f"{earlier}.def")
        if os.path.isfile(path) and os.path.getmtime(path) > os.path.getmtime(design):
            fail(f"{design} is older than {path}, so it was not built on this layout")
    return design


# The sign-off's extraction of a corner counts only if its report names this DEF's digest.
def parasitics(args, design, corner):
    if args.parasitics == "stage":
        spef = os.path.splitext(design)[0] + ".spef"
        if not os.path.isfile(spef) or os.path.getmtime(spef) < os.path.getmtime(design) - 60:
            fail(f"{spef} is missing or older than {design}")
        return spef
    run = os.path.join(os.path.abspath(args.signoff or os.path.join(BUILD, "signoff")), "viburnum" + GRADES[args.grade])
    report = os.path.join(run, "report.json")
    spef = os.path.join(run, "parasitics", f"{CORNERS[corner][3]}.spef")
    for path in (report, spef):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    # The report's inputs are named from the project's root. An ECO's run also lists its start DEF, so
    # the name must be this DEF's own.
    judged = [value for name, value in inputs.items() if os.path.normpath(name) == os.path.relpath(design)]
    if judged != [digest(design)]:
        fail(f"{report} was not made on {design}, so its parasitics belong to another layout")
    return spef


def arrivals(args, corner, design, spef):
    column_lib = args.column_slow if corner == "slow" else args.column_fast
    pad_views = os.path.dirname(os.path.abspath(args.analog_pad))
    libs = [os.path.join(PLATFORM, "lib", CORNERS[corner][0] + ".lib"), args.analog_pad,
            os.path.join(pad_views, CORNERS[corner][1] + ".lib"), column_lib,
            os.path.join(KIT, "sg13g2_sram", "lib", CORNERS[corner][2] + ".lib")]
    for path in libs + [args.column_lef]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    out = os.path.join(args.out, f"clock_{corner}.tsv")
    log = os.path.join(args.out, f"clock_{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, CLOCK_DEF=design, CLOCK_SPEF=spef, CLOCK_OUT=out, CLOCK_SDC=top_sdc(args),
                       CLOCK_LEFS=f"{KIT}/sg13g2_sram/lef/{SRAM}.lef {args.column_lef}", CLOCK_LIBS=" ".join(libs))
    command = args.openroad.split() + ["-exit", "-no_splash", "-no_init", os.path.join(ROOT, "scripts", "clock_arrivals.tcl")]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=environment)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0 or not os.path.isfile(out):
        fail(f"the {corner} timing session stopped (exit {result.returncode}), see {log}")
    with open(out) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or any(len(row) != 5 for row in rows):
        fail(f"the {corner} session found no clock pins, or wrote an unparsed line to {out}")
    return rows, column_lib


# The double column's own registers and clock gates, and the short paths between its free and gated
# branches, from its routed netlist and the sign-off's extraction of that layout.
COLUMN_CLASSES = ["synchronizer", "pixel_gated", "config_gated", "arbiter"]


def top_sdc(args):
    if args.top_sdc:
        if not os.path.isfile(args.top_sdc):
            fail(f"{args.top_sdc} is missing")
        return os.path.abspath(args.top_sdc)
    return functional_sdc("viburnum", args.grade)


def functional_sdc(level, grade):
    path = os.path.join(ROOT, "constraints", f"{level}_func{GRADES[grade]}.sdc")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


# The double column's routed netlist and the sign-off's extraction of it at one corner, from the run of
# the report's grade.
def column_inputs(args, corner):
    run = os.path.join(os.path.abspath(args.signoff or os.path.join(BUILD, "signoff")), "double_column" + GRADES[args.grade])
    report = os.path.join(run, "report.json")
    spef = os.path.join(run, "parasitics", f"{CORNERS[corner][3]}.spef")
    design = os.path.join(BUILD, "double_column", "final.def")
    netlist = os.path.join(BUILD, "double_column", "final.v")
    for path in (report, spef, design, netlist):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    judged = [value for name, value in inputs.items() if name.endswith("/double_column/final.def")]
    if judged != [digest(design)]:
        fail(f"{report} was not made on {design}, so its parasitics belong to another layout")
    return spef, design, netlist


def column_session(args, corner, sdc, name):
    spef, design, netlist = column_inputs(args, corner)
    out = os.path.join(args.out, f"{name}.tsv")
    log = os.path.join(args.out, f"{name}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, COLUMN_CORNER=corner, COLUMN_NETLIST=netlist, COLUMN_SPEF=spef, COLUMN_OUT=out,
                       COLUMN_SDC=os.path.abspath(sdc))
    command = args.sta.split() + [os.path.join(ROOT, "scripts", "column_clock.tcl")]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=environment)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0 or not os.path.isfile(out):
        fail(f"the double column's {corner} session stopped (exit {result.returncode}), see {log}")
    with open(out) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))[1:]
    if not rows or any(len(row) != 5 for row in rows):
        fail(f"the double column's {corner} session wrote no row or an unparsed line to {out}")
    return rows, design


def column_branches(args, corner):
    sdc = args.column_sdc or functional_sdc("double_column", args.grade)
    rows, design = column_session(args, corner, sdc, f"column_clock_{corner}")
    registers = {}
    gates = {}
    paths = {}
    for kind, group_name, pin, value, _ in rows:
        if kind == "register":
            registers.setdefault(group_name, []).append((float(value), pin))
        elif kind.startswith("gate_"):
            gates.setdefault((group_name, kind[5:]), []).append(float(value))
        elif kind.startswith("path_"):
            paths[(group_name, kind[5:])] = (pin, value)
        else:
            fail(f"unknown row {kind} in the double column's {corner} session")
    for name in COLUMN_CLASSES:
        if name not in registers:
            fail(f"no register of class {name} in the double column at {corner}")
    if "other" in registers:
        fail(f"{len(registers['other'])} double column registers fit no class, such as {registers['other'][0][1]}")
    return registers, gates, paths, design


# Setup of the short paths at slow with another grade's core clock, on the same netlist and parasitics.
def column_setup(args, grade):
    rows, _ = column_session(args, "slow", functional_sdc("double_column", grade), f"column_clock_slow_{grade}")
    return {relation: (pin, value) for kind, relation, pin, value, _ in rows if kind == "path_max"}


def table(header, rows):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    return text + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--sta", required=True, help="the timer for the double column's own netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--column-lef", required=True)
    parser.add_argument("--column-slow", required=True)
    parser.add_argument("--column-fast", required=True)
    parser.add_argument("--analog-pad", required=True, help="the analog pad's view, beside the pad libraries without it")
    parser.add_argument("--def", dest="design", help="the top's DEF (default BUILD/viburnum/eco.def, after the ECO stage)")
    parser.add_argument("--parasitics", choices=["signoff", "stage"], default="signoff",
                        help="the sign-off's extraction of each corner (default), or the stage's own SPEF")
    parser.add_argument("--signoff", help="the sign-off's output folder (default BUILD/signoff)")
    parser.add_argument("--command", help="the command line that the report names")
    parser.add_argument("--grade", choices=GRADES, default="140", help="the core clock grade in MHz (default 140)")
    parser.add_argument("--column-sdc", help="the double column's constraints in place of its functional SDC of the grade")
    parser.add_argument("--top-sdc", help="the top's constraints in place of its functional SDC of the grade, for a top "
                        "whose ECO adds constraints")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    command = args.command or "python3 " + " ".join(shlex.quote(word) for word in sys.argv)

    design = database(args)
    spefs = {corner: parasitics(args, design, corner) for corner in CORNERS}
    print(f"clock report on {stamp(design)}, parasitics {', '.join(stamp(spef) for spef in spefs.values())}")

    sinks = []
    views = []
    hold = {}
    partners = {}
    trees = []
    for corner in CORNERS:
        rows, column_lib = arrivals(args, corner, design, spefs[corner])
        hold.update({(kind, pin, corner): slack for kind, pin, _, slack, _ in rows if kind.startswith("hold_")})
        for kind, pin, flop, relation, _ in rows:
            if kind == "partner":
                partners.setdefault((pin, corner), {})[flop] = relation
        if corner == "slow":
            trees = [(net, master, int(loads), clocks) for kind, net, master, loads, clocks in rows if kind == "tree"]
        views.append(f"``{shown(column_lib)}`` ({date(column_lib)})")
        insertion = column_insertion(column_lib)
        delay = sram_delay(os.path.join(KIT, "sg13g2_sram", "lib", CORNERS[corner][2] + ".lib"))
        address = {}
        for kind, pin, _, _, slew in rows:
            if kind == "address":
                port = pin.split("/")[0] + "/" + pin.split("/")[1][0]
                address[port] = max(address.get(port, 0.0), float(slew))
        for domain, pin, master, arrival, slew in rows:
            if domain not in DOMAINS or master.startswith(LOCKUP_MASTER):
                continue
            arrival, slew = float(arrival), float(slew)
            internal = 0.0
            if master == "double_column":
                internal = insertion(slew)
            elif master == SRAM:
                port = pin.split("/")[1][0]
                internal = delay(port, slew, address[pin.split("/")[0] + "/" + port])
            sinks.append(dict(corner=corner, domain=domain, pin=pin, master=master, arrival=arrival,
                              internal=internal, effective=arrival + internal))

    # DOMAINS
    failed = []
    domain_rows = []
    for corner in CORNERS:
        for domain in DOMAINS:
            chosen = [s for s in sinks if s["corner"] == corner and s["domain"] == domain]
            if not chosen:
                fail(f"no clock pins of {domain} at {corner}")
            early = min(chosen, key=lambda s: s["effective"])
            late = max(chosen, key=lambda s: s["effective"])
            skew = late["effective"] - early["effective"]
            verdict = "pass" if skew <= SKEW_LIMIT and late["effective"] <= INSERTION_LIMIT else "FAIL"
            if verdict != "pass":
                failed.append(f"{domain} at {corner}")
            domain_rows.append([f"``{domain}``", corner, str(len(chosen)), f"{early['effective']:.3f}",
                                f"{late['effective']:.3f}", f"{skew:.3f}", f"``{late['pin']}``", verdict])
            print(f"  {domain:9s} {corner}: {len(chosen)} pins, insertion {late['effective']:.3f} ns, skew {skew:.3f} ns  {verdict}")

    # MACROS AGAINST THEIR FLOPS
    # Flops that launch into the macro port or capture from it, with the macros among them counted at
    # their own internal delay like every other sink.
    macro_rows = {"double_column": [], SRAM: []}
    by_pin = {(s["pin"], s["corner"]): s for s in sinks}
    for s in sinks:
        if s["master"] not in macro_rows:
            continue
        related = partners.get((s["pin"], s["corner"]), {})
        flops = [by_pin[(pin, s["corner"])] for pin in related if (pin, s["corner"]) in by_pin]
        if not flops:
            fail(f"no flops found that talk to {s['pin']} at {s['corner']}")
        farthest = max(flops, key=lambda f: abs(f["effective"] - s["effective"]))
        gap = abs(farthest["effective"] - s["effective"])
        launching = sum(1 for f in flops if related[f["pin"]] in ("launch", "both"))
        capturing = sum(1 for f in flops if related[f["pin"]] in ("capture", "both"))
        slacks = [hold.get((kind, s["pin"], s["corner"]), "none") for kind in ("hold_in", "hold_out")]
        slacks = [slack if slack == "none" else float(slack) for slack in slacks]
        verdict = "pass" if gap <= SKEW_LIMIT and all(slack == "none" or slack >= 0 for slack in slacks) else "FAIL"
        if verdict != "pass":
            failed.append(f"{s['pin']} at {s['corner']}")
        macro_rows[s["master"]].append(
            [f"``{s['pin']}``", s["corner"], f"{s['arrival']:.3f}", f"{s['internal']:.3f}", f"{s['effective']:.3f}",
             f"{launching} / {capturing}", f"{min(f['effective'] for f in flops):.3f} to {max(f['effective'] for f in flops):.3f}",
             f"{gap:.3f}", f"``{farthest['pin']}``", *[slack if slack == "none" else f"{slack:.3f}" for slack in slacks], verdict])
    for master, rows in macro_rows.items():
        if not rows:
            fail(f"no clock pin of {master} in {design}")
        worst = max(float(row[7]) for row in rows)
        print(f"  {len(rows)} clock pins of {master} against their flops, largest gap {worst:.3f} ns")

    # CLOCK TREES
    tree_rows = []
    for domain in DOMAINS:
        nets = [tree for tree in trees if domain in tree[3].split(",")]
        if not nets:
            fail(f"no clock net of {domain} in {design}")
        widest = max(nets, key=lambda tree: tree[2])
        cells = sum(1 for tree in nets if not tree[1].startswith("sg13g2_IOPad"))
        tree_rows.append([f"``{domain}``", str(len(nets)), str(cells), str(widest[2]), f"``{widest[0]}``"])

    # DOUBLE COLUMN BRANCHES
    column_rows = []
    gate_rows = []
    hold_rows = []
    setup = {}
    column_design = None
    for corner in CORNERS:
        registers, gates, paths, column_design = column_branches(args, corner)
        everything = [arrival for found in registers.values() for arrival, _ in found]
        skew = max(everything) - min(everything)
        verdict = "pass" if skew <= SKEW_LIMIT else "FAIL"
        if verdict != "pass":
            failed.append(f"double column registers at {corner}")
        for name in COLUMN_CLASSES:
            found = registers[name]
            column_rows.append([name.replace("_", " "), corner, str(len(found)), f"{min(found)[0]:.3f}",
                                f"{max(found)[0]:.3f}", "", ""])
        column_rows.append(["all registers", corner, str(len(everything)), f"{min(everything):.3f}",
                            f"{max(everything):.3f}", f"{skew:.3f}", verdict])
        print(f"  double column registers {corner}: {len(everything)} pins, skew {skew:.3f} ns  {verdict}")
        for name in ("pixel_gated", "config_gated"):
            clock_pins, gated = gates.get((name, "CLK"), []), gates.get((name, "GCLK"), [])
            if not clock_pins or len(clock_pins) != len(gated):
                fail(f"no clock gate of class {name} at {corner}")
            gate_rows.append([name.replace("_", " "), corner, str(len(clock_pins)),
                              f"{min(clock_pins):.3f} to {max(clock_pins):.3f}", f"{min(gated):.3f} to {max(gated):.3f}",
                              f"{min(r[0] for r in registers[name]):.3f} to {max(r[0] for r in registers[name]):.3f}"])
        for (relation, delay), (endpoint, slack) in sorted(paths.items()):
            if delay == "max" and corner == "slow":
                setup.setdefault(args.grade, {})[relation] = (endpoint, slack)
            if delay != "min" or corner != "fast":
                continue
            if slack == "none":
                fail(f"no path {relation} at {corner}, so its margin is not known")
            slack = float(slack)
            verdict = "pass" if slack >= 0 else "FAIL"
            if verdict != "pass":
                failed.append(f"{relation} {delay} at {corner}")
            hold_rows.append([relation.replace(">", " to ").replace("_", " "), "hold", corner, f"{slack:.3f}",
                              f"``{endpoint}``", verdict])

    # SHORT PATH SETUP AT BOTH GRADES
    # The verdict is the report's own grade. The other grade's slack is shown beside it.
    for grade in GRADES:
        if grade not in setup:
            setup[grade] = column_setup(args, grade)
    setup_rows = []
    least = {grade: None for grade in GRADES}
    for relation in sorted(setup[args.grade]):
        row = [relation.replace(">", " to ").replace("_", " "), "slow"]
        endpoints = {}
        for grade in GRADES:
            endpoint, slack = setup[grade].get(relation, ("none", "none"))
            if slack == "none":
                fail(f"no path {relation} at slow at {grade} MHz, so its margin is not known")
            slack = float(slack)
            least[grade] = slack if least[grade] is None else min(least[grade], slack)
            endpoints[grade] = endpoint
            row.append(f"{slack:.3f}")
            if grade == args.grade:
                verdict = "pass" if slack >= 0 else "FAIL"
                if verdict != "pass":
                    failed.append(f"{relation} max at slow")
        if len(set(endpoints.values())) == 1:
            row.append(f"``{endpoints[args.grade]}``")
        else:
            row.append(", ".join(f"``{endpoint}`` ({grade} MHz)" for grade, endpoint in endpoints.items()))
        setup_rows.append(row + [verdict])
    least_hold = min(float(row[3]) for row in hold_rows)
    print(f"  double column short paths: least setup slack "
          f"{' and '.join(f'{least[grade]:.3f} ns at {grade} MHz' for grade in GRADES)} (slow), "
          f"least hold slack {least_hold:.3f} ns (fast)")

    # REPORT
    parasitics_text = (f"the sign-off's extraction of each corner, ``{shown(spefs['slow'])}`` and ``{os.path.basename(spefs['fast'])}``"
                       if args.parasitics == "signoff" else f"the stage's own extraction, ``{shown(spefs['slow'])}``")
    macro_header = ["Clock pin", "Corner", "Pin", "Internal", "Effective", "Flops (launch / capture)", "Flops' arrivals",
                    "Largest gap", "Farthest flop", "Hold in", "Hold out", "Verdict"]
    title = "Clock report" if args.grade == "140" else f"Clock report at {args.grade} MHz"
    lines = [title, "=" * len(title), "",
             f"This file is generated by ``{command}`` (``scripts/clock_report.py``). Do not edit it.", "",
             f"Database ``{shown(design)}`` ({date(design)}, SHA-256 {digest(design)[:16]}), "
             f"with {parasitics_text}. The double column is timed from its views {' and '.join(views)}. "
             f"The core clock is that of the {args.grade} MHz grade, in ``{shown(top_sdc(args))}`` "
             f"and ``{shown(args.column_sdc or functional_sdc('double_column', args.grade))}``.", "",
             "Every arrival is the late rising edge in ns from the clock's pad pin, in ``func`` with the clocks propagated, "
             "one corner a session. A double column's ``clk`` pin adds its view's ``max_clock_tree_path`` at the pin's slew. "
             "An SRAM clock pin adds the middle of its address pins' setup and hold window from the SRAM Liberty, at the "
             "clock and address slews, as its internal clock delay. The sum is the effective arrival.", "",
             "Limits", "------", ""]
    lines += table(["Figure", "Limit", "Source"], [
        ["skew within a domain, effective arrivals", f"{SKEW_LIMIT} ns", "specification, Clock tree"],
        ["insertion from the clock pad, effective arrivals", f"{INSERTION_LIMIT} ns", "specification, Clock tree"],
        ["gap between a macro clock pin and a flop that talks to it", f"{SKEW_LIMIT} ns", "the skew limit, as both are sinks of one domain"],
        ["hold slack into a macro port and out of its clock pin", "0 ns or more", "sign-off"],
    ])
    lines += ["The sign-off's limit files hold neither skew nor insertion. Its own clock check holds the registers on "
              "each level's port paths near their mean arrival, and is reported there.", "",
              "Domains", "-------", ""]
    lines += table(["Domain", "Corner", "Pins", "Earliest", "Latest (insertion)", "Skew", "Latest pin", "Verdict"], domain_rows)
    lines += ["SRAM clock pins", "---------------", "",
              "The flops of a port are found in the timing graph: those that launch into its inputs and those that "
              "capture from its outputs, in the same domain. Port A is written from the end of column and its double "
              "column, and port B read by the drain. Hold slack is the worst into the port's inputs and out of its "
              "clock pin.", ""]
    lines += table(macro_header, macro_rows[SRAM])
    lines += ["Double column clock pins", "------------------------", "",
              "The flops of a double column are found in the same way. They include the other double columns, whose "
              "``column_done`` outputs meet in the AND that drives every ``all_done`` input.", ""]
    lines += table(macro_header, macro_rows["double_column"])
    lines += ["Double column branches", "----------------------", "",
              f"The double column's own registers, from the netlist of its routed database ``{shown(column_design)}`` and the sign-off's "
              "extraction of it at each corner (``scripts/column_clock.tcl``), arrivals from its ``clk`` pin. Each "
              "pixel's hit, TOA and TOT flops are clocked through the pixel's own clock gate, and its configuration "
              "flops through the superpixel's gate. The skew limit holds over all registers of the double column, "
              "gated or not.", ""]
    lines += table(["Registers", "Corner", "Pins", "Earliest", "Latest", "Skew", "Verdict"], column_rows)
    lines += ["Each gate's clock pin arrives early by the gate's own delay and the buffers behind it, which the "
              "tree builder balances against the free branches.", ""]
    lines += table(["Gates", "Corner", "Count", "Gate clock pin", "Gated clock", "Flops behind them"], gate_rows)
    lines += ["The short paths across the branches run through the data pin and through the scan pin, and into the "
              "gates' enable pins. Setup is timed at slow with the double column's functional SDC of each grade, "
              f"on the same netlist and parasitics, and the verdict is that of the {args.grade} MHz grade. Where the worst "
              "endpoint differs between the grades, each is named.", ""]
    lines += table(["Paths", "Corner", *[f"Setup at {grade} MHz" for grade in GRADES], "Endpoint", "Verdict"], setup_rows)
    lines += ["Hold is timed at fast.", ""]
    lines += table(["Paths", "Check", "Corner", "Slack", "Endpoint", "Verdict"], hold_rows)
    lines += ["Clock trees", "-----------", ""]
    lines += table(["Domain", "Clock nets", "Driving cells", "Largest fanout", "On net"], tree_rows)
    report = os.path.join(args.out, "clock_report.rst")
    with open(report, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {shown(report)}")

    if failed:
        fail(f"{', '.join(failed)} over the limits")
    print("PASS clock report")


if __name__ == "__main__":
    main()
