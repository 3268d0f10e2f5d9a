"""Compares the worst slack at every double column pin between the top's view-based timing and flat timing.

The gap is the view's slack less the flat slack, so a positive gap means the view is optimistic."""
import argparse
import csv
import math
import re
import sys

CHECKS = {"max": "setup", "min": "hold"}
MARGIN_STEP_PS = 5


def read(path):
    rows = {}
    try:
        stream = open(path, newline="")
    except OSError as error:
        sys.exit(f"FAIL port timing: cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames and set(reader.fieldnames) != {"pin", "direction", "check", "slack_ns"}:
            sys.exit(f"FAIL port timing: {path} has columns {sorted(reader.fieldnames)}")
        for row in reader:
            if None in row:
                sys.exit(f"FAIL port timing: {path} has a row with more columns than its header: {row[None]}")
            if row["check"] not in CHECKS:
                sys.exit(f"FAIL port timing: {path} has the check {row['check']!r} at {row['pin']}")
            key = (row["pin"], row["check"])
            if key in rows:
                sys.exit(f"FAIL port timing: {path} lists {row['pin']} {row['check']} twice")
            rows[key] = slack(path, row)
    if not rows:
        sys.exit(f"FAIL port timing: {path} holds no pin")
    return rows


# A pin check that the run does not time is written as "none". Anything else must be a number.
def slack(path, row):
    text = (row["slack_ns"] or "").strip()
    if text == "none":
        return None
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        sys.exit(f"FAIL port timing: {path} gives {row['pin']} {row['check']} the slack {text!r}")
    return value


def compare(label, view, flat, split, tolerance):
    if set(view) != set(flat):
        sys.exit(f"FAIL port timing {label}: the two runs list different pins: {sorted(set(view) ^ set(flat))[:5]}")

    records = []
    unarced = {}
    for pin, check in sorted(view):
        seen, real = view[pin, check], flat[pin, check]
        port = pin.split("/")[-1]
        record = {"label": label, "pin": pin, "port": port, "check": CHECKS[check], "view": seen, "flat": real,
                  "gap": None, "direction": "untimed", "over": False}
        records.append(record)
        if seen is None and real is None:
            unarced.setdefault(port, set()).add(record["check"])
            continue
        if (seen is None or real is None) and port in split:
            unarced.setdefault(port, set()).add(f"{record['check']} in the {'flat' if seen is None else 'view'} run only")
            continue

        # A check that only one run times counts as a miss, in the direction of the run that leaves it out.
        if seen is None or real is None:
            record["direction"] = "optimistic" if seen is None else "pessimistic"
            record["over"] = True
            continue

        # The slacks are written to 0.1 ps, so the gap is rounded to that before it meets the tolerance.
        gap = round((seen - real) * 1000.0, 1)
        record["gap"] = gap
        record["direction"] = "optimistic" if gap > 0 else "pessimistic" if gap < 0 else "equal"
        record["over"] = abs(gap) > tolerance

    for port in sorted(unarced):
        print(f"port timing {label}: {port} is not timed in both runs ({', '.join(sorted(unarced[port], reverse=True))})")

    # Largest optimism and pessimism per pin
    for port in sorted({record["port"] for record in records}):
        ours = [record for record in records if record["port"] == port and record["gap"] is not None]
        if ours:
            print(f"port timing {label}: {port}: optimism {extreme(ours, 1)}, pessimism {extreme(ours, -1)}")

    # Misses in each direction
    failed = False
    for direction, noun, sign in (("optimistic", "optimism", 1), ("pessimistic", "pessimism", -1)):
        misses = [record for record in records if record["over"] and record["direction"] == direction]
        for record in misses:
            print(f"port timing {label}: {direction} {record['pin']} {record['check']}: "
                  f"view {number(record['view'])}, flat {number(record['flat'])} ns, {signed(record['gap'])}")
        timed = [record for record in records if record["gap"] is not None]
        verdict = "FAIL" if misses else "PASS"
        failed = failed or bool(misses)
        print(f"{verdict} port timing {label}: {noun} {extreme(timed, sign, full_pin=True)}, "
              f"{len(misses)} of {len(records)} pin checks over {tolerance:g} ps")
    return records, failed


def extreme(records, sign, full_pin=False):
    worst = max(records, key=lambda record: sign * record["gap"], default=None)
    if worst is None or sign * worst["gap"] <= 0:
        return "none"
    where = worst["pin"] if full_pin else worst["pin"].split("/")[0]
    return f"{sign * worst['gap']:.1f} ps ({worst['check']}, {where})"


def number(value):
    return "none" if value is None else f"{value:.4f}"


def signed(gap):
    return "untimed in one run" if gap is None else f"{gap:+.1f} ps"


def write_summary(path, records):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["pin", "check", "mode", "corner", "view_ns", "flat_ns", "gap_ps", "direction"])
        for record in records:
            mode, corner = record["label"].split()
            gap = "" if record["gap"] is None else f"{record['gap']:.1f}"
            writer.writerow([record["pin"], record["check"], mode, corner, number(record["view"]),
                             number(record["flat"]), gap, record["direction"]])


# Bits of one bus share a row.
def bus(port):
    match = re.fullmatch(r"(.+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def margin(optimism):
    return MARGIN_STEP_PS * math.ceil(optimism / MARGIN_STEP_PS) if optimism > 0 else 0


def write_table(path, records, verdicts, tolerance):
    corners = list(dict.fromkeys(record["label"].split()[1] for record in records))
    modes = list(dict.fromkeys(record["label"].split()[0] for record in records))
    columns = [(check, corner) for corner in corners for check in CHECKS.values()]
    timed = [record for record in records if record["gap"] is not None]

    rows = {}
    for record in timed:
        name, index = bus(record["port"])
        row = rows.setdefault(name, {"bits": set(), "optimism": {}})
        if index is not None:
            row["bits"].add(index)
        column = (record["check"], record["label"].split()[1])
        row["optimism"][column] = max(row["optimism"].get(column, 0.0), record["gap"])

    width = max(len(name) for name in rows) + 8
    lines = [f"Largest optimism of the view per pin in ps (view slack less flat slack), over {' and '.join(modes)}",
             "", f"{'pin':<{width}}" + "".join(f"{check + ' ' + corner:>13}" for check, corner in columns)]
    for name in sorted(rows):
        row = rows[name]
        label = f"{name}[{max(row['bits'])}:{min(row['bits'])}]" if len(row["bits"]) > 1 else name
        cells = [row["optimism"].get(column, 0.0) for column in columns]
        lines.append(f"{label:<{width}}" + "".join(f"{cell:>13.1f}" if cell > 0 else f"{'-':>13}" for cell in cells))

    lines += ["", f"Margin to add when timing with the view in ps (largest optimism rounded up to {MARGIN_STEP_PS} ps)",
              "", f"{'check':<8}" + "".join(f"{corner:>8}" for corner in corners)]
    for check in CHECKS.values():
        worst = [max([record["gap"] for record in timed if record["check"] == check
                      and record["label"].split()[1] == corner], default=0.0) for corner in corners]
        lines.append(f"{check:<8}" + "".join(f"{margin(value):>8}" for value in worst))
    hidden = [record for record in records if record["gap"] is None and record["direction"] == "optimistic"]
    if hidden:
        lines.append(f"No margin covers {len(hidden)} pin checks that the view does not time, "
                     f"such as {hidden[0]['pin']} {hidden[0]['check']} ({hidden[0]['label']}).")

    lines += ["", "Largest pessimism of the view in ps", ""]
    for corner in corners:
        ours = [record for record in timed if record["label"].split()[1] == corner]
        lines.append(f"{corner:<8}{extreme(ours, -1, full_pin=True)}")

    lines += ["", f"Verdict against {tolerance:g} ps in each direction", ""] + verdicts
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", action="append", required=True,
                        help="CSV of the top with the partition's timing view, once for each label")
    parser.add_argument("--flat", action="append", required=True,
                        help="CSV of the top with the partition's own netlist, once for each label")
    parser.add_argument("--label", action="append", required=True,
                        help="mode and corner of each pair of CSVs (func slow), for the messages")
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    parser.add_argument("--split", nargs="*", default=[],
                        help="ports whose budget path delays split at the pin, so that each run times one side")
    parser.add_argument("--summary", help="CSV to write with every pin check of every label")
    parser.add_argument("--table", help="text file to write with the largest optimism per pin and the margins")
    parser.add_argument("--report", action="store_true",
                        help="exit 0 whatever the verdict, once the summary is written; unreadable input still fails")
    args = parser.parse_args()
    if not len(args.view) == len(args.flat) == len(args.label):
        parser.error("give one --view and one --flat for each --label")
    if len(set(args.label)) != len(args.label):
        parser.error("labels must differ")
    if (args.summary or args.table) and any(len(label.split()) != 2 for label in args.label):
        parser.error("a summary needs labels of the form 'mode corner'")

    records = []
    failed = False
    for label, view, flat in zip(args.label, args.view, args.flat):
        ours, missed = compare(label, read(view), read(flat), args.split, args.tolerance_ps)
        records += ours
        failed = failed or missed

    if args.summary:
        write_summary(args.summary, records)
    if args.table:
        verdicts = []
        for label in args.label:
            ours = [record for record in records if record["label"] == label]
            for direction, noun in (("optimistic", "optimism"), ("pessimistic", "pessimism")):
                over = sum(record["over"] and record["direction"] == direction for record in ours)
                verdicts.append(f"{'FAIL' if over else 'PASS'} {label} {noun}: {over} of {len(ours)} pin checks over")
        write_table(args.table, records, verdicts, args.tolerance_ps)
    return 0 if args.report or not failed else 1


if __name__ == "__main__":
    sys.exit(main())
