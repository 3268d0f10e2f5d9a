#!/usr/bin/env python3
"""Write the design description that runs the staged testbench revision.

Every bench file that has a copy in the staging folder is read from there, and the rest of the
description is left as it is. With --check the file on disk must equal what would be written.
"""
import argparse
import json
import os
import sys


def fail(message):
    print(f"FAIL staging design: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench", default="tb", help="the locked testbench's folder")
    parser.add_argument("--staging", default="tb/next", help="the revision's folder")
    parser.add_argument("--check", action="store_true", help="compare with the file on disk and write nothing")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    staged = sorted(name for name in os.listdir(args.staging) if name.endswith((".sv", ".v", ".svh")))
    if not staged:
        fail(f"{args.staging} holds no testbench file")
    bench_files = design["bench"]["files"]
    used = set()
    for index, path in enumerate(bench_files):
        folder, name = os.path.split(path)
        if os.path.normpath(folder) == os.path.normpath(args.bench) and name in staged:
            bench_files[index] = os.path.join(args.staging, name)
            used.add(name)
    unused = [name for name in staged if name not in used]
    if unused:
        fail(f"{args.source}: the bench reads no {', '.join(unused)} from {args.bench}")
    text = json.dumps(design, indent=2) + "\n"

    if args.check:
        if not os.path.exists(args.out):
            fail(f"{args.out} is missing")
        with open(args.out) as handle:
            if handle.read() != text:
                fail(f"{args.out} differs from what {args.source} gives: regenerate it")
        print(f"PASS staging design: {args.out}")
        return
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"staging design: wrote {args.out}")


if __name__ == "__main__":
    main()
