"""Compares the worst slack at every double column pin between the top's view-based timing and flat timing.

The gap is the view's slack less the flat slack, so a positive gap means the view is optimistic. Each run
gives every pin check with and without the clock reconvergence (CRPR) credit. A view cannot carry the
credit of a path that leaves a column and comes back into it, so pessimism is judged without the credit,
and optimism on the larger of the two gaps."""
import argparse
import csv
import math
import re
import sys

CHECKS = {"max": "setup", "min": "hold"}
MARGIN_STEP_PS = 5
FIELDS = {"slack_ns": "slack", "crpr_ns": "CRPR credit", "slack_no_crpr_ns": "slack without CRPR"}


def read(path):
    rows = {}
    try:
        stream = open(path, newline="")
    except OSError as error:
        sys.exit(f"FAIL port timing: cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames and set(reader.fieldnames) != {"pin", "direction", "check", *FIELDS}:
            sys.exit(f"FAIL port timing: {path} has columns {sorted(reader.fieldnames)}")
        for row in reader:
            if None in row:
                sys.exit(f"FAIL port timing: {path} has a row with more columns than its header: {row[None]}")
            if row["check"] not in CHECKS:
                sys.exit(f"FAIL port timing: {path} has the check {row['check']!r} at {row['pin']}")
            key = (row["pin"], row["check"])
            if key in rows:
                sys.exit(f"FAIL port timing: {path} lists {row['pin']} {row['check']} twice")
            values = {field: value(path, row, field) for field in FIELDS}
            if len({values[field] is None for field in FIELDS}) > 1:
                sys.exit(f"FAIL port timing: {path} gives {row['pin']} {row['check']} 'none' in only some of "
                         f"{', '.join(FIELDS)}")
            rows[key] = values
    if not rows:
        sys.exit(f"FAIL port timing: {path} holds no pin")
    return rows


# A pin check that the run does not time is written as "none". Anything else must be a number.
def value(path, row, field):
    text = (row[field] or "").strip()
    if text == "none":
        return None
    try:
        number = float(text)
    except ValueError:
        number = math.nan
    if not math.isfinite(number):
        sys.exit(f"FAIL port timing: {path} gives {row['pin']} {row['check']} the {FIELDS[field]} {text!r}")
    return number


def compare(label, view, flat, split, tolerance):
    if set(view) != set(flat):
        sys.exit(f"FAIL port timing {label}: the two runs list different pins: {sorted(set(view) ^ set(flat))[:5]}")

    records = []
    unarced = {}
    for pin, check in sorted(view):
        seen, real = view[pin, check], flat[pin, check]
        port = pin.split("/")[-1]
        record = {"label": label, "pin": pin, "port": port, "check": CHECKS[check],
                  "view": seen["slack_ns"], "flat": real["slack_ns"],
                  "view_bare": seen["slack_no_crpr_ns"], "flat_bare": real["slack_no_crpr_ns"],
                  "view_credit": seen["crpr_ns"], "flat_credit": real["crpr_ns"],
                  "gap": None, "gap_credited": None, "optimism": None, "direction": "untimed", "misses": set()}
        records.append(record)
        if record["view"] is None and record["flat"] is None:
            unarced.setdefault(port, set()).add(record["check"])
            continue
        if (record["view"] is None or record["flat"] is None) and port in split:
            run = "flat" if record["view"] is None else "view"
            unarced.setdefault(port, set()).add(f"{record['check']} in the {run} run only")
            continue

        # A check that only one run times counts as a miss, in the direction of the run that leaves it out.
        if record["view"] is None or record["flat"] is None:
            record["direction"] = "optimistic" if record["view"] is None else "pessimistic"
            record["misses"].add(record["direction"])
            continue

        # The slacks are written to 0.1 ps, so the gaps are rounded to that before they meet the tolerance.
        # Pessimism is judged on the gap without the credit, and optimism on the larger of the two gaps.
        record["gap"] = round((record["view_bare"] - record["flat_bare"]) * 1000.0, 1)
        record["gap_credited"] = round((record["view"] - record["flat"]) * 1000.0, 1)
        record["optimism"] = max(record["gap"], record["gap_credited"])
        record["direction"] = ("optimistic" if record["optimism"] > 0 else
                               "pessimistic" if record["gap"] < 0 else "equal")
        if record["optimism"] > tolerance:
            record["misses"].add("optimistic")
        if -record["gap"] > tolerance:
            record["misses"].add("pessimistic")

    for port in sorted(unarced):
        print(f"port timing {label}: {port} is not timed in both runs ({', '.join(sorted(unarced[port], reverse=True))})")

    # Largest optimism and pessimism per pin
    timed = [record for record in records if record["gap"] is not None]
    for port in sorted({record["port"] for record in records}):
        ours = [record for record in timed if record["port"] == port]
        if ours:
            print(f"port timing {label}: {port}: optimism {extreme(ours, optimism)}, pessimism {extreme(ours, pessimism)}")

    # Pin checks whose gap the credit moves by more than the tolerance
    for record in timed:
        if abs(record["gap_credited"] - record["gap"]) > tolerance:
            print(f"port timing {label}: CRPR {record['pin']} {record['check']}: {record['gap_credited']:+.1f} ps with "
                  f"the credit and {record['gap']:+.1f} ps without. The credit adds {raised(record, 'view')} to the view's "
                  f"worst slack and {raised(record, 'flat')} to the flat one ({record['view_credit'] * 1000.0:.1f} "
                  f"and {record['flat_credit'] * 1000.0:.1f} ps on their worst paths)")

    # Misses in each direction
    failed = False
    for direction, noun, amount, basis in (("optimistic", "optimism", optimism, "with and without the CRPR credit"),
                                           ("pessimistic", "pessimism", pessimism, "without the CRPR credit")):
        misses = [record for record in records if direction in record["misses"]]
        for record in misses:
            print(f"port timing {label}: {direction} {record['pin']} {record['check']}: "
                  f"view {number(record['view'])} ns ({number(record['view_bare'])} without CRPR), "
                  f"flat {number(record['flat'])} ns ({number(record['flat_bare'])} without CRPR), "
                  f"{signed(record['gap'])} without the credit, {signed(record['gap_credited'])} with it")
        verdict = "FAIL" if misses else "PASS"
        failed = failed or bool(misses)
        print(f"{verdict} port timing {label}: {noun} {extreme(timed, amount, full_pin=True)}, "
              f"{len(misses)} of {len(records)} pin checks over {tolerance:g} ps ({basis})")
    return records, failed


def optimism(record):
    return record["optimism"]


def pessimism(record):
    return -record["gap"]


def credited_pessimism(record):
    return -record["gap_credited"]


def extreme(records, amount, full_pin=False):
    worst = max(records, key=amount, default=None)
    if worst is None or amount(worst) <= 0:
        return "none"
    where = worst["pin"] if full_pin else worst["pin"].split("/")[0]
    return f"{amount(worst):.1f} ps ({worst['check']}, {where})"


def raised(record, run):
    return f"{(record[run] - record[run + '_bare']) * 1000.0:.1f} ps"


def number(value):
    return "none" if value is None else f"{value:.4f}"


def signed(gap):
    return "untimed in one run" if gap is None else f"{gap:+.1f} ps"


def picoseconds(value):
    return "" if value is None else f"{value * 1000.0:.1f}"


def write_summary(path, records):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["pin", "check", "mode", "corner", "view_ns", "flat_ns", "view_no_crpr_ns", "flat_no_crpr_ns",
                         "view_crpr_ps", "flat_crpr_ps", "gap_ps", "gap_no_crpr_ps", "direction"])
        for record in records:
            mode, corner = record["label"].split()
            gaps = ["" if record[key] is None else f"{record[key]:.1f}" for key in ("gap_credited", "gap")]
            writer.writerow([record["pin"], record["check"], mode, corner, number(record["view"]), number(record["flat"]),
                             number(record["view_bare"]), number(record["flat_bare"]), picoseconds(record["view_credit"]),
                             picoseconds(record["flat_credit"]), *gaps, record["direction"]])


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
        row["optimism"][column] = max(row["optimism"].get(column, 0.0), record["optimism"])

    width = max(len(name) for name in rows) + 8
    lines = ["Largest optimism of the view per pin in ps (view slack less flat slack, the larger of the gaps with and",
             f"without the CRPR credit), over {' and '.join(modes)}",
             "", f"{'pin':<{width}}" + "".join(f"{check + ' ' + corner:>13}" for check, corner in columns)]
    for name in sorted(rows):
        row = rows[name]
        label = f"{name}[{max(row['bits'])}:{min(row['bits'])}]" if len(row["bits"]) > 1 else name
        cells = [row["optimism"].get(column, 0.0) for column in columns]
        lines.append(f"{label:<{width}}" + "".join(f"{cell:>13.1f}" if cell > 0 else f"{'-':>13}" for cell in cells))

    lines += ["", f"Margin to add when timing with the view in ps (largest optimism rounded up to {MARGIN_STEP_PS} ps)",
              "", f"{'check':<8}" + "".join(f"{corner:>8}" for corner in corners)]
    for check in CHECKS.values():
        worst = [max([record["optimism"] for record in timed if record["check"] == check
                      and record["label"].split()[1] == corner], default=0.0) for corner in corners]
        lines.append(f"{check:<8}" + "".join(f"{margin(value):>8}" for value in worst))
    hidden = [record for record in records if record["gap"] is None and record["direction"] == "optimistic"]
    if hidden:
        lines.append(f"No margin covers {len(hidden)} pin checks that the view does not time, "
                     f"such as {hidden[0]['pin']} {hidden[0]['check']} ({hidden[0]['label']}).")

    lines += ["", "Largest pessimism of the view in ps, without and with the CRPR credit", ""]
    for corner in corners:
        ours = [record for record in timed if record["label"].split()[1] == corner]
        lines.append(f"{corner:<8}{extreme(ours, pessimism, full_pin=True)}, "
                     f"with the credit {extreme(ours, credited_pessimism, full_pin=True)}")

    moved = [record for record in timed if abs(record["gap_credited"] - record["gap"]) > tolerance]
    lines += ["", f"Pin checks whose gap the CRPR credit moves by more than {tolerance:g} ps (gap with the credit, "
              "without it, and the credit of the worst path in the view and flat, in ps)", ""]
    for record in moved:
        lines.append(f"{record['label']:<12}{record['check']:<7}{record['pin']:<48}{record['gap_credited']:>8.1f}"
                     f"{record['gap']:>8.1f}{record['view_credit'] * 1000.0:>8.1f}{record['flat_credit'] * 1000.0:>8.1f}")
    if not moved:
        lines.append("none")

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
                over = sum(direction in record["misses"] for record in ours)
                verdicts.append(f"{'FAIL' if over else 'PASS'} {label} {noun}: {over} of {len(ours)} pin checks over")
        write_table(args.table, records, verdicts, args.tolerance_ps)
    return 0 if args.report or not failed else 1


if __name__ == "__main__":
    sys.exit(main())
