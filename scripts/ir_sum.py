import argparse
import json
import os
import re
import sys
import time

RAILS = ["VDD", "VSS", "VDDA", "VSSA"]
LIMIT_PCT = 3.0


def fail(message):
    print(f"FAIL ir sum: {message}")
    sys.exit(1)


# Each rail is an item drop/NET of the ir check, whose text starts with the drop as a share
# of the supply and gives the drop in mV after the bound.
def drops(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no ir check (verdict {report.get('verdict')}, not run: ir)")
    found = {}
    for item in check.get("items", []):
        rail = item["name"].removeprefix("drop/")
        share = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        volts = re.search(r"([-+0-9.eE]+) mV", item.get("text", ""))
        if item["name"].startswith("drop/") and share and volts:
            found[rail] = (float(share.group(1)), float(volts.group(1)))
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    print(f"{path} ({stamp}, verdict {report.get('verdict')}, ir {check.get('status')})")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs=2, help="the double column's and the top's report.json")
args = parser.parse_args()
levels = [drops(path) for path in args.reports]

print(f"{'rail':6s} {'column %':>9s} {'top %':>7s} {'sum %':>7s} {'sum mV':>8s}")
failed = []
for rail in RAILS:
    if any(rail not in level for level in levels):
        print(f"{rail:6s} not measured at every level")
        failed.append(rail)
        continue
    share = sum(level[rail][0] for level in levels)
    volts = sum(level[rail][1] for level in levels)
    print(f"{rail:6s} {levels[0][rail][0]:9.3f} {levels[1][rail][0]:7.3f} {share:7.3f} {volts:8.2f}")
    if share > LIMIT_PCT:
        failed.append(rail)

if failed:
    fail(f"{', '.join(failed)} over {LIMIT_PCT:.0f} % of the supply or not measured")
print("PASS ir sum")
