#!/usr/bin/env python3

import argparse
import hashlib
import os
import shutil
import sys

# Header lines that differ between corners of one extraction.
CORNER_KEYS = {"*DATE", "*C_UNIT", "*R_UNIT", "*L_UNIT"}


def read_spef(path):
    """The header keywords, and a digest of all that follows the header."""
    header = {}
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if not line.strip():
                break
            words = line.decode().split(None, 1)
            header[words[0]] = words[1].strip() if len(words) > 1 else ""
        else:
            sys.exit(f"handoff_spef: {path} has no end of header")
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if "*C_UNIT" not in header or "*R_UNIT" not in header:
        sys.exit(f"handoff_spef: {path} gives no capacitance or resistance unit")
    return header, digest.hexdigest()


def unit(text):
    return float(text.split()[0])


def main():
    parser = argparse.ArgumentParser(description="Hand off a level's sign-off parasitics, one file per extraction.")
    parser.add_argument("level")
    parser.add_argument("folder", help="the sign-off's parasitics folder")
    parser.add_argument("out", help="the hand-off folder")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--record", required=True, help="list of handed-off files with their sources")
    parser.add_argument("--note", required=True, help="sentence for the README on how the corners are made")
    args = parser.parse_args()

    files = {corner: os.path.join(args.folder, f"{corner}.spef") for corner in args.corners}
    for path in files.values():
        if not os.path.isfile(path):
            sys.exit(f"handoff_spef: missing {path}")
    spefs = {corner: read_spef(path) for corner, path in files.items()}

    # One extraction when every corner has the same body and its header differs only in date and units.
    bodies = {digest for _, digest in spefs.values()}
    headers = {tuple(sorted((key, value) for key, value in header.items() if key not in CORNER_KEYS))
               for header, _ in spefs.values()}
    records = []
    if len(bodies) == 1 and len(headers) == 1:
        base = [corner for corner, (header, _) in spefs.items()
                if unit(header["*C_UNIT"]) == 1.0 and unit(header["*R_UNIT"]) == 1.0]
        if not base:
            sys.exit(f"handoff_spef: no corner of {args.level} has unscaled units")
        target = f"{args.level}.spef"
        shutil.copyfile(files[base[0]], os.path.join(args.out, target))
        records.append((target, files[base[0]], f"parasitics of {args.level} from the sign-off's extraction"))
        scaled = [(corner, header) for corner, (header, _) in spefs.items()
                  if unit(header["*C_UNIT"]) != 1.0 or unit(header["*R_UNIT"]) != 1.0]
        units = ", ".join(f"*C_UNIT {header['*C_UNIT']} and *R_UNIT {header['*R_UNIT']} at {corner}"
                          for corner, header in scaled)
        note = (f"{target} is the only extraction of {args.level}, made by the sign-off with the one RC rules file "
                f"of the platform. The sign-off gets its other corners by scaling the units in the header "
                f"({units}), so a corner is timed by setting those two lines.")
    else:
        for corner, path in files.items():
            target = f"{args.level}_{corner}.spef"
            shutil.copyfile(path, os.path.join(args.out, target))
            records.append((target, path, f"parasitics of {args.level} extracted at {corner}"))
        note = f"The SPEF files of {args.level} are separate extractions at each corner ({', '.join(args.corners)})."

    with open(args.record, "a") as stream:
        for row in records:
            stream.write("\t".join(row) + "\n")
    with open(args.note, "w") as stream:
        stream.write(note + "\n")
    print(f"handoff_spef: {note}")


if __name__ == "__main__":
    main()
