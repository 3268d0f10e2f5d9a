import argparse
import os
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.abspath(os.environ.get("BUILD", os.path.join(ROOT, "build")))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STAGES = ["final", "eco", "route", "cts", "place"]
CHAINS = 4
EXTRA_CYCLES = 512


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def stamp(path):
    return f"{os.path.relpath(path, ROOT)} ({time.strftime('%Y-%m-%d %H:%M', time.localtime(os.path.getmtime(path)))})"


def run(command, log, cwd):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        fail(f"{os.path.basename(command[0])} stopped (exit {result.returncode}), see {log}")


# A netlist counts only if it was written after the chains were stitched.
def stitched(level, chains):
    if not os.path.isfile(chains):
        fail(f"{chains} is missing, so {level} has no stitched netlist yet")
    found = [os.path.join(BUILD, level, f"{stage}.v") for stage in STAGES]
    found = [path for path in found if os.path.isfile(path) and os.path.getmtime(path) >= os.path.getmtime(chains)]
    if not found:
        fail(f"no netlist of {level} written after {os.path.relpath(chains, ROOT)}, so none is stitched yet")
    return max(found, key=os.path.getmtime)


# CHAIN LENGTHS
# Lockup latches pass a bit within the cycle, and each double column adds its own chain.
def lengths(top_chains, column_chains):
    with open(column_chains) as handle:
        column = sum(1 for line in handle if line.strip())
    counts = [0] * CHAINS
    with open(top_chains) as handle:
        for row in list(handle)[1:]:
            chain, _, _, kind, _ = row.rstrip("\n").split("\t")
            counts[int(chain)] += {"flop": 1, "partition": column, "lockup": 0}[kind]
    return counts, column


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--column-edit", help="sed script applied to a copy of the double column's netlist")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    top_chains = os.path.join(BUILD, "viburnum", "scan_chains.txt")
    column_chains = os.path.join(BUILD, "double_column", "reports", "scan_chain.txt")
    top = stitched("viburnum", top_chains)
    column = stitched("double_column", column_chains)
    if args.column_edit:
        edited = os.path.join(out, "double_column_edited.v")
        with open(edited, "w") as handle:
            subprocess.run(["sed", "-f", args.column_edit, column], stdout=handle, check=True)
        if subprocess.run(["cmp", "-s", column, edited]).returncode == 0:
            fail(f"{args.column_edit} changes nothing in {os.path.relpath(column, ROOT)}")
        column = edited
    expected, column_length = lengths(top_chains, column_chains)
    print(f"scan shift on {stamp(top)} and {stamp(column)}")
    print(f"chains from {stamp(top_chains)} and {stamp(column_chains)} ({column_length} flops a double column)")

    # SIMULATION
    # Four states with the kit's cell models. The bond pads have no model.
    sources = [f"{KIT}/sg13g2_io/verilog/sg13g2_io.v", f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
               f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v", "scripts/bondpad_70x70.v", "tb/tb_pkg.sv",
               "tb/sram_model.sv", "tb/pixel_frontend_model.sv", top, column, "scripts/scan_shift_tb.sv"]
    sources = [os.path.join(ROOT, path) for path in sources]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    listing = os.path.join(out, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    log = os.path.join(out, "shift.log")
    command = shlex.split(args.sim.format(files=listing, top="scan_shift_tb"))
    if not command:
        fail("no simulator command was given")
    run(command + [f"+cycles={max(expected) + EXTRA_CYCLES}"], log, out)

    # COMPARE
    with open(log) as handle:
        rows = [line.split() for line in handle if line.startswith("SHIFT ")]
    if len(rows) < max(expected) + EXTRA_CYCLES:
        fail(f"{log} holds {len(rows)} cycles of {max(expected) + EXTRA_CYCLES}")
    failed = []
    for chain in range(CHAINS):
        sent = [row[2][CHAINS - 1 - chain] for row in rows]
        seen = [row[3][CHAINS - 1 - chain] for row in rows]
        length = expected[chain]
        wrong = sum(seen[t] != sent[t - length] for t in range(length, len(rows)))
        print(f"  chain {chain}: scan_in[{chain}] to lane_data[{chain}], {length} flops, "
              f"{len(rows) - length} bits compared, {wrong} wrong")
        if wrong:
            measured = [d for d in range(1, len(rows) - 64) if all(seen[t] == sent[t - d] for t in range(d, len(rows)))]
            print(f"    the output follows the input after {measured[0]} cycles" if measured else "    the output never follows the input")
            failed.append(str(chain))
    if failed:
        fail(f"chain {', '.join(failed)} did not flush")
    print("PASS scan shift")


if __name__ == "__main__":
    main()
