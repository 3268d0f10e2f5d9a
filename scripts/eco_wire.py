#!/usr/bin/env python3
"""Wire-length record of the ECO stage: where the new wire lies, how far the new cells stand from the
cells that they connect to, and which repair buffers sit on long patch nets.

Reads two dumps that scripts/eco_wire.tcl writes, of the start database and of the ECO'd one, and the
patch's edit list, which names the patch's own cells and registers. Every other added cell is a clock
cell (eco1_clock_*) or a buffer of the stage's repair. Writes a plain-text report to stdout."""
import argparse
import re
import statistics
import sys

LONG_UM = 300.0
FAR_UM = 100.0


def fail(message):
    print(f"FAIL eco wire: {message}")
    sys.exit(1)


def read_dump(path):
    nets, cells = {}, {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net" and len(fields) == 5:
                nets[fields[1]] = (fields[2], float(fields[3]), fields[4].split() if fields[4] else [])
            elif fields[0] == "inst" and len(fields) == 5:
                cells[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            else:
                fail(f"{path}:{number}: unparsed line")
    if not nets or not cells:
        fail(f"{path} holds no nets or no cells")
    return nets, cells


# The database escapes brackets in names, the edit list braces them.
def plain(name):
    return name.replace("\\", "")


def patch_names(path):
    cells, registers = set(), set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"eco_(cell|register) (\{[^}]*\}|\S+) ", line)
            if match:
                (cells if match.group(1) == "cell" else registers).add(plain(match.group(2).strip("{}")))
    if not cells or not registers:
        fail(f"{path} names no patch cells or registers")
    return cells, registers


def quantiles(values):
    if not values:
        return "none"
    ordered = sorted(values)
    at = lambda q: ordered[min(len(ordered) - 1, int(q * len(ordered)))]
    return (f"{len(values)} cells: median {statistics.median(ordered):.0f} um, 90th percentile {at(0.9):.0f} um, "
            f"largest {ordered[-1]:.0f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="dump of the start database")
    parser.add_argument("--eco", required=True, help="dump of the ECO'd database")
    parser.add_argument("--patch", required=True, help="the patch's edit list")
    parser.add_argument("--name", default="ECO", help="the name of the ECO'd database in the report")
    args = parser.parse_args()
    start_nets, start_cells = read_dump(args.start)
    eco_nets, eco_cells = read_dump(args.eco)
    logic, registers = patch_names(args.patch)
    added = {name for name in eco_cells if name not in start_cells and not eco_cells[name][0].startswith("sg13g2_fill")}
    kind = {}
    for name in added:
        if plain(name) in logic:
            kind[name] = "patch"
        elif plain(name) in registers:
            kind[name] = "register"
        elif name.startswith("eco1_clock_"):
            kind[name] = "clock"
        else:
            kind[name] = "repair"

    def signal(nets):
        return {name: entry for name, entry in nets.items() if entry[0] not in ("POWER", "GROUND")}

    start_signal, eco_signal = signal(start_nets), signal(eco_nets)
    start_total = sum(entry[1] for entry in start_signal.values())
    eco_total = sum(entry[1] for entry in eco_signal.values())
    print(f"{args.name}: routed signal and clock wire {eco_total:,.0f} um against {start_total:,.0f} um at the start, "
          f"{eco_total - start_total:+,.0f} um ({100 * (eco_total - start_total) / start_total:+.1f}%)")

    # WHERE THE NEW WIRE LIES
    def net_kind(name, entry):
        kinds = {kind.get(pin.rsplit("/", 1)[0]) for pin in entry[2]} - {None}
        if entry[0] == "CLOCK":
            return "clock nets"
        if "repair" in kinds:
            return "nets of repair buffers"
        if kinds:
            return "patch nets"
        return "other new nets"

    new_sums, start_gain, start_loss, rerouted = {}, 0.0, 0.0, 0
    for name, entry in eco_signal.items():
        if name in start_signal:
            delta = entry[1] - start_signal[name][1]
            if abs(delta) > 0.01 or set(entry[2]) != set(start_signal[name][2]):
                rerouted += 1
                if delta > 0:
                    start_gain += delta
                else:
                    start_loss += delta
        else:
            label = net_kind(name, entry)
            count, length = new_sums.get(label, (0, 0.0))
            new_sums[label] = (count + 1, length + entry[1])
    removed = sum(entry[1] for name, entry in start_signal.items() if name not in eco_signal)
    print("New wire by kind of net:")
    for label, (count, length) in sorted(new_sums.items(), key=lambda item: -item[1][1]):
        print(f"  {label}: {count} nets, {length:,.0f} um")
    print(f"  start nets whose route changed: {rerouted} nets, {start_gain:+,.0f} um where longer, {start_loss:+,.0f} um where shorter")
    print(f"  start nets removed: {len(start_signal) - len(set(start_signal) & set(eco_signal))} nets, {-removed:+,.0f} um")

    # DISTANCE TO THE CELLS THAT A NEW CELL CONNECTS TO
    pins_of = {}
    for name, entry in eco_signal.items():
        if entry[0] == "CLOCK" or len(entry[2]) > 40:
            continue
        for pin in entry[2]:
            pins_of.setdefault(pin.rsplit("/", 1)[0], set()).add(name)
    distances = {"patch": [], "register": []}
    far = []
    for name, label in kind.items():
        if label not in distances:
            continue
        _, x, y = eco_cells[name]
        others = set()
        for net in pins_of.get(name, ()):
            others.update(pin.rsplit("/", 1)[0] for pin in eco_signal[net][2])
        others = [other for other in others - {name} if other in start_cells and kind.get(other) is None]
        if not others:
            continue
        distance = statistics.mean(abs(eco_cells[o][1] - x) + abs(eco_cells[o][2] - y) for o in others)
        distances[label].append(distance)
        if distance > FAR_UM:
            far.append((distance, name))
    print("Mean distance from each new cell to the start cells that it connects to (Manhattan, nets of 40 pins at most):")
    print(f"  patch logic: {quantiles(distances['patch'])}")
    print(f"  registers: {quantiles(distances['register'])}")
    print(f"  cells farther than {FAR_UM:.0f} um: {len(far)}")

    # REPAIR BUFFERS ON LONG PATCH NETS
    # A patch net with its repair buffers is one tree: nets joined through repair buffers.
    parent = {}

    def find(item):
        while parent.setdefault(item, item) != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for name, label in kind.items():
        if label != "repair":
            continue
        for net in pins_of.get(name, ()):
            parent[find(net)] = find("cell:" + name)
    trees = {}
    for net in eco_signal:
        if net in parent:
            trees.setdefault(find(net), set()).add(net)
    repair_total = sum(1 for label in kind.values() if label == "repair")
    on_long = 0
    tree_lengths = []
    for root, nets in trees.items():
        length = sum(eco_signal[net][1] for net in nets)
        buffers = {c for c, label in kind.items() if label == "repair" and find("cell:" + c) == root}
        tree_lengths.append((length, len(buffers), len(nets)))
        if length > LONG_UM:
            on_long += len(buffers)
    print(f"Repair buffers: {repair_total}; on nets that span more than {LONG_UM:.0f} um of wire with their buffers: {on_long}")
    for length, buffers, nets in sorted(tree_lengths, reverse=True)[:5]:
        print(f"  a net of {length:,.0f} um with {buffers} repair buffers in {nets} pieces")
    prefixes = {}
    for name, label in kind.items():
        if label == "repair":
            prefix = re.sub(r"\d+$", "", name)
            prefixes[prefix] = prefixes.get(prefix, 0) + 1
    print("  by kind: " + ", ".join(f"{prefix} {count}" for prefix, count in sorted(prefixes.items(), key=lambda item: -item[1])))


if __name__ == "__main__":
    main()
