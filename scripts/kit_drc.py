#!/usr/bin/env python3
"""Run the kit's KLayout decks, the main and the maximal rule set, on a GDS, and judge the markers.

The kit's run_drc.py runs both decks with the recommended rules. Density rules are left out, since
they judge a die after fill, not a cut. Every marker fails the check, and so does a run that ends
without its marker database or with an exit that its markers do not explain. Exit 0 passes, 1 fails on
markers and 2 is a run that could not be judged.
"""

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

RUN_DRC = "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"


def markers(database, kit_cells):
    """Return the count of markers by rule, and by rule and cell for those inside the kit's own cells."""
    root = ElementTree.parse(database).getroot()
    items = root.find("items")
    if items is None:
        raise SystemExit(f"{database}: no items section")
    counts = collections.Counter()
    in_kit = collections.Counter()
    for item in items.findall("item"):
        category = item.findtext("category")
        cell = item.findtext("cell")
        if category is None or cell is None:
            raise SystemExit(f"{database}: an item without a category or a cell")
        rule = category.strip("'")
        if any(re.search(pattern, cell) for pattern in kit_cells):
            in_kit[(rule, cell)] += 1
        else:
            counts[rule] += 1
    return counts, in_kit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="run folder, emptied first")
    parser.add_argument("--parts", type=int, default=4, help="parts of the deck run side by side")
    parser.add_argument("--name", default="kit drc", help="the check's name in its verdict")
    parser.add_argument("--kit-cell", action="append", default=[], metavar="REGEX",
                        help="a cell of the kit's own libraries: its markers are listed and do not fail")
    args = parser.parse_args()

    python = os.environ.get("PYTHON_EXE", "python3")
    deck = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / RUN_DRC
    if not deck.is_file():
        raise SystemExit(f"{deck} is missing")
    gds = pathlib.Path(args.gds)
    if not gds.is_file():
        raise SystemExit(f"{gds} is missing")
    out = pathlib.Path(args.out)
    if out.exists():
        for path in sorted(out.rglob("*"), reverse=True):
            path.rmdir() if path.is_dir() else path.unlink()
    out.mkdir(parents=True, exist_ok=True)

    command = [python, str(deck), f"--path={gds.resolve()}", f"--topcell={args.top}", f"--run_dir={out.resolve()}",
               f"--mp={args.parts}", "--no_density"]
    with open(out / "run.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=out)
    databases = sorted(out.glob("*_full.lyrdb"))
    if len(databases) != 1:
        raise SystemExit(f"{args.name}: the kit's run left {len(databases)} merged marker databases in {out} "
                         f"(exit {result.returncode}, see {out}/run.log)")
    log_text = (out / "run.log").read_text(errors="replace")
    ran_maximal = any(out.glob("*_sg13g2_maximal.log")) and "Number of DRC errors for maximum rule set:" in log_text
    if not ran_maximal:
        raise SystemExit(f"{args.name}: the maximal rule set did not run (see {out}/run.log)")
    counts, in_kit = markers(databases[0], args.kit_cell)
    if result.returncode not in (0, 1) or (result.returncode == 1) != bool(counts or in_kit):
        raise SystemExit(f"{args.name}: exit {result.returncode} with {sum(counts.values()) + sum(in_kit.values())} "
                         f"markers (see {out}/run.log)")

    print(f"{args.name}: the kit's main and maximal decks with the recommended rules, no density, on {gds} "
          f"(top cell {args.top}): {sum(counts.values())} markers")
    for rule, count in sorted(counts.items()):
        print(f"  {rule}: {count}")
    if in_kit:
        print(f"not counted, inside the kit's own cells: {sum(in_kit.values())} markers")
        for (rule, cell), count in sorted(in_kit.items()):
            print(f"  {rule} in {cell}: {count}")
    print(f"{'PASS' if not counts else 'FAIL'} {args.name}")
    return 0 if not counts else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(f"FAIL {stop.code}")
            sys.exit(2)
        raise
