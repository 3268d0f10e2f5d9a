import argparse
import bisect
import csv
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.abspath(os.environ.get("BUILD", os.path.join(ROOT, "build")))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CORNERS = {
    "slow": ["sg13g2_stdcell_slow_1p08V_125C", "sg13g2_io_slow_1p08V_3p0V_125C", f"{SRAM}_slow_1p08V_125C"],
    "fast": ["sg13g2_stdcell_fast_1p32V_m40C", "sg13g2_io_fast_1p32V_3p6V_m40C", f"{SRAM}_fast_1p32V_m55C"],
}
DOMAINS = ["clk_core", "clk_ro", "spi_sclk"]
SKEW_LIMIT = 0.6
INSERTION_LIMIT = 3.5

# Lockup latches open on the other edge and only in shift mode, so they stay out of the skew.
LOCKUP_MASTER = "sg13g2_dllrq"


def fail(message):
    print(f"FAIL clock report: {message}")
    sys.exit(1)


def stamp(path):
    return f"{os.path.relpath(path, ROOT)} ({time.strftime('%Y-%m-%d %H:%M', time.localtime(os.path.getmtime(path)))})"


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
def newest(level, stages):
    found = [os.path.join(BUILD, level, f"{stage}.def") for stage in stages]
    found = [path for path in found if os.path.isfile(path)]
    if not found:
        fail(f"no {' or '.join(s + '.def' for s in stages)} in {os.path.join(BUILD, level)}, so the tree is not built")
    path = max(found, key=os.path.getmtime)
    placed = os.path.join(BUILD, level, "place.def")
    if os.path.isfile(placed) and os.path.getmtime(placed) > os.path.getmtime(path):
        fail(f"{path} is older than {placed}, so the tree has not been built on this placement")
    return path


def arrivals(args, corner, design, spef):
    column_lib = args.column_slow if corner == "slow" else args.column_fast
    libs = [os.path.join(KIT, "sg13g2_stdcell", "lib", CORNERS[corner][0] + ".lib"), args.analog_pad,
            os.path.join(KIT, "sg13g2_io", "lib", CORNERS[corner][1] + ".lib"), column_lib,
            os.path.join(KIT, "sg13g2_sram", "lib", CORNERS[corner][2] + ".lib")]
    for path in libs + [args.column_lef]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    out = os.path.join(args.out, f"clock_{corner}.tsv")
    log = os.path.join(args.out, f"clock_{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, CLOCK_DEF=design, CLOCK_SPEF=spef or "", CLOCK_OUT=out,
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
    if not rows:
        fail(f"the {corner} session found no clock pins")
    return rows, column_lib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--column-lef", required=True)
    parser.add_argument("--column-slow", required=True)
    parser.add_argument("--column-fast", required=True)
    parser.add_argument("--analog-pad", required=True)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    # The stage's SPEF counts only if it was written with its DEF.
    design = newest("viburnum", ["final", "route", "cts"])
    spef = os.path.splitext(design)[0] + ".spef"
    spef = spef if os.path.isfile(spef) and os.path.getmtime(spef) >= os.path.getmtime(design) - 60 else None
    print(f"clock report on {stamp(design)}, " + (f"parasitics {stamp(spef)}" if spef else "parasitics estimated from placement"))

    sinks = []
    views = []
    hold = {}
    trees = []
    for corner in CORNERS:
        rows, column_lib = arrivals(args, corner, design, spef)
        hold.update({(kind, pin, corner): slack for kind, pin, _, slack, _ in rows if kind.startswith("hold_")})
        if corner == "slow":
            trees = [(net, master, int(loads), clocks) for kind, net, master, loads, clocks in rows if kind == "tree"]
        views.append(stamp(column_lib))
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
            domain_rows.append([domain, corner, str(len(chosen)), f"{early['effective']:.3f}", f"{late['effective']:.3f}",
                                f"{skew:.3f}", late["pin"], verdict])
            print(f"  {domain:9s} {corner}: {len(chosen)} pins, insertion {late['effective']:.3f} ns, skew {skew:.3f} ns  {verdict}")

    # MACROS AND THEIR FLOPS
    macro_rows = []
    for s in sinks:
        if s["master"] not in ("double_column", SRAM):
            continue
        index = re.search(r"g_(?:eoc|dc)\[(\d+)\]", s["pin"]).group(1)
        if s["pin"].endswith("/B_CLK"):
            partners = ["u_core.u_drain."]
        elif s["master"] == SRAM:
            partners = [f"u_core.g_eoc[{index}].u_end_of_column.", f"u_core.g_dc[{index}].u_double_column/"]
        else:
            partners = [f"u_core.g_eoc[{index}].u_end_of_column.", "u_core.u_frame_sequencer.", "u_core.u_config_loader.",
                        "u_core.u_register_file."]
        flops = [f["effective"] for f in sinks if f["corner"] == s["corner"] and f["pin"] != s["pin"]
                 and any(f["pin"].startswith(p) for p in partners)]
        if not flops:
            fail(f"no flops found that talk to {s['pin']}")
        worst = max(abs(s["effective"] - min(flops)), abs(s["effective"] - max(flops)))
        slacks = [hold.get((kind, s["pin"], s["corner"]), "none") for kind in ("hold_in", "hold_out")]
        macro_rows.append([s["pin"], s["corner"], f"{s['arrival']:.3f}", f"{s['internal']:.3f}", f"{s['effective']:.3f}",
                           f"{min(flops):.3f} to {max(flops):.3f}", f"{worst:.3f}",
                           *[slack if slack == "none" else f"{float(slack):.3f}" for slack in slacks]])

    # CLOCK TREES
    tree_rows = []
    for domain in DOMAINS:
        nets = [tree for tree in trees if domain in tree[3].split(",")]
        if not nets:
            fail(f"no clock net of {domain} in {design}")
        widest = max(nets, key=lambda tree: tree[2])
        cells = sum(1 for tree in nets if not tree[1].startswith("sg13g2_IOPad"))
        tree_rows.append([domain, str(len(nets)), str(cells), str(widest[2]), widest[0]])

    # REPORT
    def table(header, rows):
        text = [".. list-table::", "   :header-rows: 1", ""]
        for row in [header] + rows:
            text.append(f"   * - {row[0]}")
            text += [f"     - {cell}" for cell in row[1:]]
        return text + [""]

    lines = ["Clock report", "============", "",
             f"Database {stamp(design)}, " + (f"parasitics {stamp(spef)}." if spef else "parasitics estimated from placement (no SPEF)."),
             f"Double column views {', '.join(views)}.", "",
             "Arrivals are late rising edges from the clock pad's pin, in ns, one corner a session. A double column's clk pin",
             "adds its view's max_clock_tree_path at the pin's slew. An SRAM clock pin adds the middle of its address pins'",
             "setup and hold window from the SRAM Liberty, at the clock and address slews, as its internal clock delay.",
             f"The limits are a skew of {SKEW_LIMIT} ns per domain and an insertion of {INSERTION_LIMIT} ns.", "",
             "Domains", "-------", ""]
    lines += table(["Domain", "Corner", "Pins", "Earliest", "Latest", "Skew", "Latest pin", "Verdict"], domain_rows)
    lines += ["Macros against their flops", "--------------------------", "",
              "The flops of an SRAM's port A are its end of column and its double column, those of port B the drain, and",
              "those of a double column its end of column, the sequencer, the configuration loader and the registers.",
              "Hold slack is the worst into the port's inputs and out of its clock pin.", ""]
    lines += table(["Clock pin", "Corner", "Pin", "Internal", "Effective", "Flops", "Worst gap", "Hold in", "Hold out"],
                   macro_rows)
    lines += ["Clock trees", "-----------", ""]
    lines += table(["Domain", "Clock nets", "Driving cells", "Largest fanout", "On net"], tree_rows)
    report = os.path.join(args.out, "clock_report.rst")
    with open(report, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {os.path.relpath(report, ROOT)}")

    if failed:
        fail(f"{', '.join(failed)} over {SKEW_LIMIT} ns of skew or {INSERTION_LIMIT} ns of insertion")
    print("PASS clock report")


if __name__ == "__main__":
    main()
