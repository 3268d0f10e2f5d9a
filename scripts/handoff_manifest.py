#!/usr/bin/env python3

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def size(count):
    for unit in ("B", "kB", "MB", "GB"):
        if count < 1000 or unit == "GB":
            return f"{count:.0f} {unit}" if unit == "B" else f"{count:.1f} {unit}"
        count /= 1000


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off folder's manifest and README.")
    parser.add_argument("folder")
    parser.add_argument("--revision", required=True, help="the release that the folder holds, such as 1.3")
    parser.add_argument("--sources", required=True, help="rows of file, source and description")
    parser.add_argument("--build", required=True, help="the build folder that the sign-off calls build")
    parser.add_argument("--signoff", nargs="+", required=True, help="the sign-off's report.json of each level")
    parser.add_argument("--readme", required=True, help="README template")
    parser.add_argument("--notes", nargs="*", default=[], help="paragraphs for the README on parasitics")
    parser.add_argument("--out", help="folder for the manifest and README, if not the hand-off folder")
    args = parser.parse_args()
    out = args.out or args.folder
    faults = []
    if not re.fullmatch(r"\d+(\.\d+)+", args.revision):
        faults.append(f"revision {args.revision} is not a release number such as 1.3")

    # SOURCES
    # A part that ran twice leaves two rows for a file, and the last one counts.
    sources = {}
    with open(args.sources) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"handoff_manifest: {args.sources} line {number} is not file, source and description")
            sources[fields[0]] = (fields[1], fields[2])
    present = {name for name in os.listdir(args.folder) if name not in ("manifest.csv", "README.txt")}
    for name in sorted(present - set(sources)):
        faults.append(f"{name} is in the folder with no source")
    for name in sorted(set(sources) - present):
        faults.append(f"{name} has a source but is not in the folder")

    # SIGN-OFF
    # The sign-off records the hash of every file it judged, by its path from the project's root with
    # the build folder as build, and writes its own files beside its report.
    judged = {}
    written = []
    verdicts = []
    for report in args.signoff:
        data = json.load(open(report))
        period = data.get("figures", {}).get("period_ns")
        period = period.get("value") if isinstance(period, dict) else period
        if not period:
            faults.append(f"{report} gives no period_ns")
            period = 0.0
        verdicts.append((data["name"], data["verdict"], data["version"], period))
        written.append(os.path.dirname(os.path.realpath(report)) + os.sep)
        for path, digest in data["inputs"].items():
            if path.startswith("build/"):
                path = os.path.join(args.build, path[len("build/"):])
            judged[os.path.realpath(path)] = (digest, report)

    rows = []
    hashes = {}
    for name in sorted(present & set(sources)):
        source, description = sources[name]
        path = os.path.join(args.folder, name)
        digest = sha256(path)
        real_source = os.path.realpath(source)
        judgement = ""
        if real_source in judged:
            if real_source not in hashes:
                hashes[real_source] = sha256(real_source)
            expected, report = judged[real_source]
            if hashes[real_source] != expected:
                faults.append(f"{name} comes from {source}, which is not the file that {report} judged")
            judgement = "input"
        elif any(real_source.startswith(folder) for folder in written):
            judgement = "output"
        rows.append((name, os.path.getsize(path), digest, source, judgement, description))
    if not rows:
        faults.append(f"{args.folder} holds no files")

    for fault in faults:
        print(f"FAIL handoff manifest: {fault}")
    if faults:
        sys.exit(1)

    # COMMIT
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain").splitlines()
    tree = "clean" if not changed else f"modified ({len(changed)} paths)"

    with open(os.path.join(out, "manifest.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "bytes", "sha256", "source", "signoff", "revision", "commit", "tree"])
        for name, count, digest, source, judgement, _ in rows:
            writer.writerow([name, count, digest, source, judgement, args.revision, commit, tree])

    # README
    width = max(len(row[0]) for row in rows)
    table = "\n".join(f"{name:<{width}}  {size(count):>9}  {description}" for name, count, _, _, _, description in rows)
    # Runs of the same layout at several core clock grades are grouped by their main clock's period.
    grades = {}
    for name, verdict, version, period in verdicts:
        grade = f"the {1000.0 / period:.0f} MHz grade" if period else "an unknown grade"
        grades.setdefault(grade, []).append((name, verdict, version))
    parts = []
    for grade, runs in grades.items():
        lines = "\n".join(f"  {name:<18} {verdict} (sign-off version {version})" for name, verdict, version in runs)
        if all(verdict == "PASS" for _, verdict, _ in runs):
            parts.append(f"At {grade}, every level passed the sign-off:\n\n" + lines)
        else:
            parts.append(f"At {grade}, the design is not signed off, since not every level passed:\n\n" + lines)
    levels = "\n\n".join(parts)
    parasitics = "\n\n".join(textwrap.fill(open(note).read().strip(), 100) for note in args.notes)
    template = open(args.readme).read()
    with open(os.path.join(out, "README.txt"), "w") as stream:
        stream.write(template.format(files=table, signoff=levels, parasitics=parasitics, revision=args.revision,
                                     commit=commit, tree=tree))
    print(f"handoff manifest: release {args.revision}, {len(rows)} files from commit {commit[:12]} ({tree})")


if __name__ == "__main__":
    main()
