import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_MODELS = [
    f"{KIT}/sg13g2_io/verilog/sg13g2_io.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]
BENCH_MODELS = ["tb/pixel_frontend_model.sv", "tb/sram_model.sv", "scripts/xreset_tb.sv"]

# CONTROL OUTPUTS AND UNITS
# Paths below the chip top. A netlist keeps them in its register and net names.
OUTPUTS = ["lane_data", "lane_clk", "spi_miso", "buf_full"]
UNITS = [
    "u_core.u_clock_reset.",
    "u_core.u_spi_slave.",
    "u_core.u_register_file.",
    "u_core.u_config_loader.",
    "u_core.u_frame_sequencer.",
    "u_core.g_eoc[*].u_end_of_column.",
    "u_core.u_drain.",
    "u_core.u_lane_serializer.",
    "u_core.buf_full",
    "u_core.g_dc[*].u_double_column.u_column_arbiter.",
    "u_core.u_mask_control.",
]

# The SRAM's read port is unknown until its first read. These carry it only to the drain's head
# register, which loads it only after a read.
SRAM_READ = ["u_core.u_drain.read_data", "u_core.u_drain.next_head"]


def fail(message):
    print(f"FAIL xreset: {message}")
    sys.exit(1)


def run_name(paths):
    if paths:
        return ", ".join(f"{p} ({time.strftime('%Y-%m-%d %H:%M', time.localtime(os.path.getmtime(p)))})"
                         for p in paths)
    commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True).stdout.strip() or "no commit"
    dirty = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "rtl"],
                           capture_output=True, text=True).stdout.strip()
    return f"RTL at {commit}" + (" with local changes" if dirty else "")


def sources(args):
    if args.netlist:
        for path in args.netlist:
            if not os.path.isfile(path):
                fail(f"netlist {path} is missing")
        design = [os.path.abspath(p) for p in args.netlist]
    else:
        with open(os.path.join(ROOT, args.design)) as handle:
            design = [os.path.join(ROOT, p) for p in json.load(handle)["files"]]
        for replaced in args.replace:
            original, copy = replaced.split("=")
            index = design.index(os.path.join(ROOT, original))
            design[index] = os.path.abspath(copy)
    files = [tb_pkg(args)] + design + KIT_MODELS
    files += [os.path.join(ROOT, p) for p in BENCH_MODELS]
    for path in files:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    return files


# The testbench package of the design description's bench, which the ECO's copy patches.
def tb_pkg(args):
    with open(os.path.join(ROOT, args.design)) as handle:
        bench = json.load(handle).get("bench", {}).get("files", [])
    packages = [p for p in bench if os.path.basename(p) == "tb_pkg.sv"]
    if len(packages) != 1:
        fail(f"{args.design} names {len(packages)} testbench packages, not one")
    return os.path.join(ROOT, packages[0])


# VCD READING
# Escaped netlist names keep their dots, so every name is taken as a path below the chip top.
def read_vcd(path):
    names = {}
    unknown = {}
    scope = []
    now = None
    unit_ps = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2].lstrip("\\"))
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope[2:] + [words[4].lstrip("\\")])
                names.setdefault(words[3], []).append((".".join(scope[2:]), name))
            elif words[0] == "$timescale":
                text = "".join(words[1:]).replace("$end", "") or next(handle).strip()
                number, unit = re.match(r"(\d+)\s*([munpf]?s)", text).groups()
                unit_ps = int(number) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1, "fs": 1e-3}[unit]
            elif words[0].startswith("#"):
                now = int(words[0][1:]) * unit_ps
            elif words[0][0] in "01xzXZ" and len(words) == 1:
                record(unknown, words[0][1:], words[0][0], now)
            elif words[0][0] in "bB" and len(words) == 2:
                record(unknown, words[1], words[0][1:], now)
    if now is None or unit_ps is None:
        fail(f"{path} holds no values")
    return names, unknown, now


def record(unknown, code, value, now):
    if re.search("[xXzZ]", value) and code not in unknown:
        unknown[code] = (now, value)


def pattern(unit):
    return re.compile(re.escape(unit).replace(r"\*", r"[^.]*"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", nargs="*", default=[])
    parser.add_argument("--replace", nargs="*", default=[], help="RTL=COPY")
    parser.add_argument("--design", default="designs/viburnum.json",
                        help="design description whose RTL and testbench package are simulated")
    args = parser.parse_args()

    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    print(f"xreset on {run_name(args.netlist)}" + ("" if args.netlist else f" ({args.design})"))

    # SIMULATION
    listing = os.path.join(args.out, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(sources(args)) + "\n")
    dump = os.path.join(args.out, "xreset.vcd")
    if os.path.exists(dump):
        os.remove(dump)
    command = shlex.split(args.sim.format(files=listing, top="xreset_tb"))
    if not command:
        fail("no simulator command was given")
    command.append(f"+dump={dump}")
    log = os.path.join(args.out, "sim.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=args.out)
        except FileNotFoundError:
            fail(f"the simulator {command[0]} is not installed")
    if result.returncode != 0 or not os.path.isfile(dump):
        fail(f"the simulation stopped (exit {result.returncode}), see {log}")

    # UNKNOWN VALUES
    names, unknown, end = read_vcd(dump)
    watched = [pattern(unit) for unit in UNITS]
    outputs = 0
    registers = 0
    faults = []
    for code, aliases in names.items():
        for scope, name in aliases:
            port = scope == "" and name.split("[")[0] in OUTPUTS
            # A netlist is read at its registers' Q pins alone, because the kit's cell models hold
            # timing-check notifiers that stay unknown.
            if args.netlist and not port and not name.endswith(".Q"):
                continue
            if not port and not any(p.match(name) for p in watched):
                continue
            if name.split("[")[0] in SRAM_READ:
                continue
            outputs += port
            registers += not port
            if code in unknown:
                faults.append((unknown[code][0], name, unknown[code][1]))
    if outputs == 0 or registers == 0:
        fail(f"{dump} names none of the watched outputs or units")

    kind = "register outputs" if args.netlist else "unit signals"
    print(f"watched {outputs} outputs and {registers} {kind} from late reset to {end / 1000:.1f} ns")
    for at, name, value in sorted(faults)[:40]:
        print(f"  unknown {name} = {value} at {at / 1000:.1f} ns")
    if faults:
        fail(f"{len(faults)} signals unknown after reset")
    print("PASS xreset")


if __name__ == "__main__":
    main()
