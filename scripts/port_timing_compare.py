"""Compares the worst slack at every double column pin between the top's view-based timing and flat timing."""
import argparse
import csv
import sys


def read(path):
    rows = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            if set(row) != {"pin", "direction", "check", "slack_ns"}:
                sys.exit(f"FAIL port timing: {path} has columns {sorted(row)}")
            rows[(row["pin"], row["check"])] = row
    if not rows:
        sys.exit(f"FAIL port timing: {path} holds no pin")
    return rows


def slack(text):
    return None if text == "none" else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="CSV of the top with the partition's timing view")
    parser.add_argument("--flat", required=True, help="CSV of the top with the partition's own netlist")
    parser.add_argument("--label", required=True, help="mode and corner, for the messages")
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    parser.add_argument("--split", nargs="*", default=[],
                        help="ports whose budget path delays split at the pin, so that each run times one side")
    args = parser.parse_args()

    view = read(args.view)
    flat = read(args.flat)
    if set(view) != set(flat):
        sys.exit(f"FAIL port timing {args.label}: the two runs list different pins: {sorted(set(view) ^ set(flat))[:5]}")

    worst = 0.0
    misses = []
    unarced = {}
    for key in sorted(view):
        seen, real = slack(view[key]["slack_ns"]), slack(flat[key]["slack_ns"])
        port = key[0].split("/")[-1]
        if seen is None and real is None:
            unarced.setdefault(port, set()).add(key[1])
            continue
        if (seen is None or real is None) and port in args.split:
            unarced.setdefault(port, set()).add(f"{key[1]} in the {'flat' if seen is None else 'view'} run only")
            continue
        if seen is None or real is None:
            misses.append(f"{key[0]} {key[1]}: view {view[key]['slack_ns']}, flat {flat[key]['slack_ns']}")
            continue
        gap = (seen - real) * 1000.0
        worst = max(worst, abs(gap))
        if abs(gap) > args.tolerance_ps:
            misses.append(f"{key[0]} {key[1]}: view {seen:.4f}, flat {real:.4f} ns, {gap:+.1f} ps")

    for port in sorted(unarced):
        print(f"port timing {args.label}: {port} is not timed in both runs ({', '.join(sorted(unarced[port]))})")
    for miss in misses:
        print(f"port timing {args.label}: {miss}")
    verdict = "PASS" if not misses else "FAIL"
    print(f"{verdict} port timing {args.label}: {len(view)} pin checks, worst gap {worst:.1f} ps "
          f"against {args.tolerance_ps:.0f} ps, {len(misses)} over")
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
