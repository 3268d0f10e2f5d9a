#!/usr/bin/env python3
"""Write a core clock grade's design description from the 140 MHz one.

Only the core clock's period and target change, so that the sign-off runs the testbench, the gate
simulations and the power workload at the grade's clock. With --check the file on disk must equal
what would be written.
"""
import argparse
import json
import os
import sys


def fail(message):
    print(f"FAIL grade design: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", required=True, help="the core clock's port")
    parser.add_argument("--period", required=True, type=float)
    parser.add_argument("--check", action="store_true", help="compare with the file on disk and write nothing")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == args.clock]
    if len(clocks) != 1:
        fail(f"{args.source}: {len(clocks)} clocks on port {args.clock}, not 1")
    if design["clocks"][0] is not clocks[0]:
        fail(f"{args.source}: {args.clock} is not the first clock, whose period the testbench runs at")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    text = json.dumps(design, indent=2) + "\n"

    if args.check:
        if not os.path.exists(args.out):
            fail(f"{args.out} is missing")
        with open(args.out) as handle:
            if handle.read() != text:
                fail(f"{args.out} differs from what {args.source} gives: regenerate it")
        print(f"PASS grade design: {args.out}")
        return
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"grade design: wrote {args.out}")


if __name__ == "__main__":
    main()
