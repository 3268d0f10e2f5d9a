import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Liberty corners of the cells, the pads and the SRAM. The cells' corner also names the sign-off's corner.
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}
LEVELS = ["double_column", "viburnum"]
MODES = ["func", "shift"]
STAGES = {"double_column": "final", "viburnum": "eco"}
TOLERANCE_NS = 0.001


def fail(message):
    print(f"FAIL plain sdc: {message}")
    sys.exit(1)


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))


# The sign-off takes the cells' Liberty from the flow's platform, an older revision than the kit's with
# other delays, so the budgets are measured on the same one.
def libraries(args, level, corner):
    cells, pads, sram = CORNERS[corner]
    libs = [os.path.join(PLATFORM, "lib", f"sg13g2_stdcell_{cells}.lib"),
            os.path.join(ROOT, "views", f"pixel_frontend_{cells}.lib")]
    if level == "viburnum":
        views = os.path.join(args.build, "viburnum", "views")
        libs += [os.path.join(views, "sg13g2_IOPadAnalog.lib"), os.path.join(views, f"sg13g2_io_{pads}_no_analog.lib"),
                 os.path.join(KIT, "sg13g2_sram", "lib", f"{SRAM}_{sram}.lib"),
                 os.path.join(args.column_views, f"double_column_{corner}.lib")]
    return libs


# The sign-off's report holds the digest of the DEF that it extracted, by its path from the project's
# root with the sign-off's build folder as build. An ECO'd top's report also holds its start DEF.
def judged_path(args, name):
    if name.startswith("build/"):
        return os.path.realpath(os.path.join(args.signoff_build, name[len("build/"):]))
    return os.path.realpath(os.path.join(ROOT, name))


def check_signoff_layout(args, level, stage):
    report = os.path.join(args.signoff, level + args.grade, "report.json")
    layout = os.path.join(args.build, level, f"{stage}.def")
    for path in (report, layout):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    judged = [digest for name, digest in inputs.items() if judged_path(args, name) == os.path.realpath(layout)]
    with open(layout, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if judged != [digest]:
        fail(f"{report} was not made on {layout}, so its parasitics belong to another layout")


# Worst setup and hold slack as the sign-off's figures give them for this mode and corner.
def signoff_slacks(args, level, mode, corner):
    with open(os.path.join(args.signoff, level + args.grade, "report.json")) as handle:
        figures = json.load(handle).get("figures", {})
    found = {side: figures.get(f"{check}_slack_{mode}_{CORNERS[corner][0]}_ns") for side, check in (("max", "setup"), ("min", "hold"))}
    if None in found.values():
        fail(f"the sign-off's report of {level} gives no setup or hold slack of {mode} at {CORNERS[corner][0]}")
    return found


def session(args, step, design, sdc, work):
    environment = dict(os.environ, PLAIN_STEP=step, PLAIN_WORK=work, PLAIN_SDC=sdc, PLAIN_LEVEL=design["level"],
                       PLAIN_NETLIST=design["netlist"], PLAIN_SPEF=design["spef"], PLAIN_LIBS=" ".join(design["libs"]))
    log = os.path.join(work, f"{step}.log")
    slacks = os.path.join(work, f"{step}.slacks.tsv")
    if os.path.exists(slacks):
        os.remove(slacks)
    command = args.timer.split() + [os.path.join(ROOT, "scripts", "plain_sdc.tcl")]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=environment)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0 or not os.path.isfile(slacks):
        fail(f"the {step} session of {design['name']} stopped (exit {result.returncode}), see {log}")
    table = {}
    with open(slacks) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if len(row) != {"clock": 5, "port": 4}.get(row[0]) or row[-1] == "":
                fail(f"unparsed line in {slacks}: {row}")
            table[tuple(row[:-1])] = None if row[-1] == "none" else float(row[-1])
    if not any(key[0] == "clock" for key in table):
        fail(f"the {step} session of {design['name']} timed no path")
    return table


# PLAIN NUMBERS
# A budget with -reference_pin counts from that pin's clock arrival, late for -max and early for -min
# (both when neither is given), at inputs and outputs alike. The plain budget counts from the ideal
# edge instead: the arrival is added at an input and taken off at an output.
def plain_lines(written, references):
    lines = []
    converted = 0
    for line in written.splitlines():
        if line.startswith("#"):
            continue
        found = re.search(r" -reference_pin \[get_pins \{([^}]+)\}\]", line)
        if not found:
            lines.append(line)
            continue
        command = re.match(r"(set_input_delay|set_output_delay) (-?[0-9.]+) ", line)
        clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
        if not command or not clock or line.endswith("\\") or "_latency_included" in line:
            fail(f"cannot make this line plain: {line}")
        if (found.group(1), clock.group(1)) not in references:
            fail(f"no arrival of {clock.group(1)} at {found.group(1)}")
        rise, fall, max_rise, min_rise, max_fall, min_fall = references[(found.group(1), clock.group(1))]
        edge, late, early = (fall, max_fall, min_fall) if "-clock_fall" in line else (rise, max_rise, min_rise)
        sides = [side for side in ("max", "min") if f" -{side} " in line] or ["max", "min"]
        for side in sides:
            latency = (late if side == "max" else early) - edge
            value = float(command.group(2)) + (latency if command.group(1) == "set_input_delay" else -latency)
            text = line[:found.start()] + line[found.end():]
            text = text.replace(command.group(0), f"{command.group(1)} {value:.6f} ", 1)
            if f" -{side} " not in text:
                text = text.replace(clock.group(0), f"{clock.group(0)} -{side}", 1)
            lines.append(text)
        converted += 1
    if any("-reference_pin" in line or "mean_arrival" in line for line in lines):
        fail("a reference pin is left in the plain SDC")
    return lines, converted


def write_plain(args, design, work, plain):
    source = session(args, "source", design, design["sdc"], work)
    with open(os.path.join(work, "written.sdc")) as handle:
        written = handle.read()
    references = {}
    with open(os.path.join(work, "references.tsv")) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if len(row) != 8:
                fail(f"unparsed line in {work}/references.tsv: {row}")
            references[(row[0], row[1])] = [float(value) for value in row[2:]]
    lines, converted = plain_lines(written, references)

    cells = CORNERS[design["corner"]][0]
    header = [f"# Generated by scripts/plain_sdc.py from {shown(design['sdc'])} on {shown(design['netlist'])} "
              f"({stamp(design['netlist'])}) with {shown(design['spef'])}, do not edit.",
              f"# Corner {design['corner']} ({cells}). Each mode has one file a corner, because budgets that count "
              "from the mean clock arrival differ by corner."]
    if references:
        header.append(f"# {converted} budgets counted from a register's clock arrival are given from the ideal clock edge:")
    for (pin, clock), (rise, _, max_rise, min_rise, _, _) in sorted(references.items()):
        header.append(f"#   {clock} at {pin}, {min_rise - rise:.6f} ns early and {max_rise - rise:.6f} ns late.")
    if not references:
        header.append("# The source SDC gives every budget as a number.")
    header.append("# Clocks are propagated, as on the routed database.")
    with open(plain, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    return converted, source


def compare(source, plain):
    differences = []
    for key in sorted(set(source) | set(plain)):
        before, after = source.get(key, "missing"), plain.get(key, "missing")
        if isinstance(before, float) and isinstance(after, float):
            if abs(before - after) > TOLERANCE_NS:
                differences.append(f"{' '.join(key)}: {before:.3f} ns from the source SDC, {after:.3f} ns from the plain one")
        elif before != after:
            differences.append(f"{' '.join(key)}: {before} from the source SDC, {after} from the plain one")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", required=True, help="timer command line, such as $(STA)")
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--column-views", help="folder of the double column's Liberty views (default BUILD/double_column/views)")
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--parasitics", choices=["signoff", "stage"], default="signoff",
                        help="the sign-off's extraction of each corner (default), or the stage's own SPEF for all")
    parser.add_argument("--signoff", help="the sign-off's output folder (default BUILD/signoff)")
    parser.add_argument("--edit", help="sed script applied to each plain SDC before it is checked")
    parser.add_argument("--grade", default="", help="a core clock grade's suffix, such as _160: its functional SDC and "
                        "sign-off runs, and the suffix in the plain files' names")
    parser.add_argument("--sdc", action="append", default=[], metavar="NAME=FILE",
                        help="an SDC in place of constraints/NAME.sdc, such as viburnum_func=FILE for a top whose ECO "
                        "adds constraints")
    parser.add_argument("--signoff-build", help="the build folder that the sign-off's reports call build (default BUILD)")
    args = parser.parse_args()
    if args.grade and "shift" in args.modes:
        parser.error("the grades share the shift constraints: give --modes func with --grade")
    names = {f"{level}_{mode}{args.grade}" for level in args.levels for mode in args.modes}
    sources = {}
    for item in args.sdc:
        name, _, path = item.partition("=")
        if not path:
            parser.error(f"--sdc takes NAME=FILE, not {item}")
        if name not in names:
            parser.error(f"--sdc {name}: this run has no such level and mode ({', '.join(sorted(names))})")
        sources[name] = os.path.abspath(path)
    args.build = os.path.abspath(args.build)
    args.signoff_build = os.path.abspath(args.signoff_build or args.build)
    args.out = os.path.abspath(args.out)
    args.column_views = os.path.abspath(args.column_views or os.path.join(args.build, "double_column", "views"))
    args.signoff = os.path.abspath(args.signoff or os.path.join(args.build, "signoff"))

    failed = []
    for level in args.levels:
        stage = os.path.join(args.build, level, STAGES[level])
        if args.parasitics == "signoff":
            check_signoff_layout(args, level, STAGES[level])
        for mode in args.modes:
            for corner in args.corners:
                name = f"{level}_{mode}{args.grade}_{corner}"
                spef = f"{stage}.spef"
                if args.parasitics == "signoff":
                    spef = os.path.join(args.signoff, level + args.grade, "parasitics", f"{CORNERS[corner][0]}.spef")
                stem = f"{level}_{mode}{args.grade}"
                sdc = sources.get(stem, os.path.join(ROOT, "constraints", f"{stem}.sdc"))
                design = dict(name=name, level=level, corner=corner, netlist=f"{stage}.v", spef=spef,
                              sdc=sdc, libs=libraries(args, level, corner))
                for path in [design["netlist"], design["spef"], design["sdc"]] + design["libs"]:
                    if not os.path.isfile(path):
                        fail(f"{path} is missing")
                if abs(os.path.getmtime(design["netlist"]) - os.path.getmtime(f"{stage}.def")) > 60:
                    fail(f"{design['netlist']} and {stage}.def were not written together")
                if os.path.getmtime(design["spef"]) < os.path.getmtime(f"{stage}.def") - 60:
                    fail(f"{design['spef']} is older than {stage}.def, so it was extracted from another layout")
                work = os.path.join(args.out, "work", name)
                os.makedirs(work, exist_ok=True)
                plain = os.path.join(args.out, f"{name}.sdc")

                # WRITE
                converted, source = write_plain(args, design, work, plain)
                if args.edit:
                    before = open(plain).read()
                    subprocess.run(["sed", "-i", "-f", os.path.abspath(args.edit), plain], check=True)
                    if open(plain).read() == before:
                        fail(f"{args.edit} changed nothing in {plain}")

                # CHECK
                checked = session(args, "plain", design, plain, work)
                differences = compare(source, checked)
                clocks = sorted(key for key in source if key[0] == "clock")
                ports = [key for key in source if key[0] == "port"]
                print(f"{shown(plain)}: {converted} budgets made plain, from {shown(design['netlist'])} "
                      f"({stamp(design['netlist'])})")
                for key in clocks:
                    print(f"  {key[1]:9s} {key[3]:13s} {source[key]:8.3f} ns {checked.get(key, float('nan')):8.3f} ns")
                if args.parasitics == "signoff":
                    for side, slack in signoff_slacks(args, level, mode, corner).items():
                        worst = min(value for key, value in source.items() if key[0] == "clock" and key[2] == side)
                        if abs(worst - slack) > TOLERANCE_NS:
                            differences.append(f"worst {side} slack {worst:.3f} ns from the source SDC, {slack:.3f} ns in the sign-off")
                if differences:
                    failed.append(name)
                    for difference in differences:
                        print(f"  differs: {difference}")
                else:
                    agreed = " and with the sign-off's worst slacks" if args.parasitics == "signoff" else ""
                    print(f"  {len(clocks)} clock checks and {len(ports) // 2} ports agree within {TOLERANCE_NS * 1000:.0f} ps{agreed}")

    if failed:
        fail(f"{', '.join(failed)} time differently with the plain SDC")
    print("PASS plain sdc")


if __name__ == "__main__":
    main()
