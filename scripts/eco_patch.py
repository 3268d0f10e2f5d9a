#!/usr/bin/env python3
"""Edit list that turns a routed netlist into a resynthesized one, proved before it is written."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

# Each value holds 512 random patterns with even odds, then 512 in which a leaf is mostly 0 and 512
# in which it is mostly 1, so that compares of many bits come out true often enough to be seen.
WIDTH = 512
MASK = (1 << 3 * WIDTH) - 1
EVEN = (1 << WIDTH) - 1


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end())
            sequential = re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b', body) is not None
            pins = {}
            functions = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function and pins[pin.group(1)] == "output":
                    functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_body = group_body(body, bus.end())
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', bus_body)
                pins[bus.group(1)] = direction.group(1) if direction else "input"
            if name not in cells:
                cells[name] = {"pins": pins, "functions": functions, "sequential": sequential}
    return cells


def group_body(text, start):
    depth = 1
    index = start
    while depth:
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        index += 1
    return text[start:index - 1]


def python_function(expression):
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s()&|^~]", expression):
        raise ValueError(f"unsupported function {expression}")
    return expression


# NETLIST
IDENTIFIER = r'(\\\S+|[\w$]+(?:\[\d+\])?)'


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, body in re.findall(r'^\s*(input|output|inout)\s+([^;]*);', text, re.M):
        bus = re.match(r'\[(\d+):(\d+)\]\s*(\S+)', body.strip())
        if bus:
            high, low, name = int(bus.group(1)), int(bus.group(2)), bus.group(3)
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            for name in body.split(","):
                ports[name.strip()] = direction
    instances = {}
    for master, name, body in re.findall(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;', text, re.M | re.S):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*' + IDENTIFIER + r'\s*\)', body):
            pins[pin] = clean(net)
        for pin, members in re.findall(r'\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)', body):
            nets = re.findall(IDENTIFIER, members)
            for bit, net in enumerate(reversed(nets)):
                pins[f"{pin}[{bit}]"] = clean(net)
        instances[clean(name)] = (master, pins)
    return ports, instances


def clean(name):
    return name[1:] if name.startswith("\\") else name


def database_name(name):
    """Name as the layout database writes an escaped identifier."""
    return name.replace("[", "\\[").replace("]", "\\]") if "." in name or "$" in name else name


class Netlist:
    def __init__(self, path, library, logic_cells):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.logic_cells = logic_cells
        self.driver = {}
        self.loads = defaultdict(list)
        # Cells of the layout alone (pad ring corners and fillers) connect to nothing and are left out.
        self.instances = {name: (master, pins) for name, (master, pins) in self.instances.items() if master in library or pins}
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                raise SystemExit(f"eco_patch: no Liberty for {master} ({name})")
            for pin, net in pins.items():
                direction = cell["pins"].get(pin, cell["pins"].get(re.sub(r"\[\d+\]$", "", pin)))
                if direction is None:
                    raise SystemExit(f"eco_patch: {master} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)

    def combinational(self, name):
        master = self.instances[name][0]
        cell = self.library[master]
        return master in self.logic_cells and not cell["sequential"] and cell["functions"] and all(
            direction != "output" or pin in cell["functions"] for pin, direction in cell["pins"].items())

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            if self.combinational(name):
                continue
            cell = self.library[master]
            for pin, net in pins.items():
                if cell["pins"].get(pin, cell["pins"].get(re.sub(r"\[\d+\]$", "", pin))) == "input":
                    points[(name, pin)] = net
        return points

    def value(self, net, cache, leaves, fixed=None, leaf_values=None):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if fixed is not None and current in fixed:
                cache[current] = fixed[current]
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                cache[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "" or not self.combinational(name):
                key = f"{name}/{pin}" if name else f"port/{pin}"
                leaves.add(key)
                cache[current] = leaf_values[key] if leaf_values is not None and key in leaf_values else leaf_value(key)
                stack.pop()
                continue
            master, pins = self.instances[name]
            missing = [pins[p] for p in self.inputs(name) if pins[p] not in cache]
            if missing:
                stack.extend(missing)
                continue
            values = {p: cache[pins[p]] for p in self.inputs(name)}
            cache[current] = evaluate(self.library[master]["functions"][pin], values)
            stack.pop()
        return cache[net]

    def inputs(self, name):
        master, pins = self.instances[name]
        return [p for p in pins if self.library[master]["pins"].get(p) == "input"]

    def leaves(self, net, memo=None):
        if memo is not None and net in memo:
            return memo[net]
        found = self._leaves(net)
        if memo is not None:
            memo[net] = found
        return found

    def _leaves(self, net):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None:
                continue
            name, pin = driver
            if name == "" or not self.combinational(name):
                found.add(f"{name}/{pin}" if name else f"port/{pin}")
                continue
            pins = self.instances[name][1]
            stack.extend(pins[p] for p in self.inputs(name))
        return found

    def cone_nets(self, net):
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            driver = self.driver.get(current)
            if driver is None or driver[0] == "" or not self.combinational(driver[0]):
                continue
            pins = self.instances[driver[0]][1]
            stack.extend(pins[p] for p in self.inputs(driver[0]))
        return found

    def cone(self, net, reused=None):
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if reused is not None and current in reused:
                continue
            driver = self.driver.get(current)
            if driver is None or driver[0] == "" or not self.combinational(driver[0]) or driver[0] in seen:
                continue
            seen.add(driver[0])
            cells.append(driver[0])
            pins = self.instances[driver[0]][1]
            stack.extend(pins[p] for p in self.inputs(driver[0]))
        return cells


COMPILED = {}


class Values(dict):
    def __init__(self, compute):
        super().__init__()
        self.compute = compute

    def __missing__(self, key):
        value = self[key] = self.compute(key)
        return value


def evaluate(function, values):
    if function == "0":
        return 0
    if function == "1":
        return MASK
    code = COMPILED.get(function)
    if code is None:
        code = COMPILED[function] = compile(python_function(function), function, "eval")
    return eval(code, {}, values) & MASK


# Leaves held at 0 where endpoints are compared and in the proof, such as the test mode and scan
# enable, so that logic that scan insertion added to the layout alone compares in functional mode.
HELD = set()


def leaf_value(key):
    digest = hashlib.shake_256(key.encode()).digest(7 * WIDTH // 8)
    words = [int.from_bytes(digest[index * WIDTH // 8:(index + 1) * WIDTH // 8], "little") for index in range(7)]
    sparse = words[1] & words[2] & words[3]
    dense = words[4] | words[5] | words[6]
    return words[0] | sparse << WIDTH | dense << 2 * WIDTH


# EDITED NETLIST
def apply_edits(old, lines, library):
    """The old netlist as the database will hold it after the edit list."""
    instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if library[master]["pins"].get(pin) == "output":
                drivers[net] = (name, pin)

    def plain(word):
        return word.strip("{}").replace("\\[", "[").replace("\\]", "]")

    def resolve(kind, words):
        if kind in ("new", "net"):
            return plain(words[0])
        if kind == "port":
            return plain(words[0])
        name, pin = plain(words[0]), words[1]
        net = instances[name][1].get(pin)
        if net is None:
            net = instances[name][1][pin] = f"open_{name}_{pin}"
        return net

    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        if command in ("eco_register", "eco_cell"):
            instances[plain(words[1])] = (words[2], {})
        elif command == "eco_split":
            net, split = plain(words[1]), words[2]
            name, pin = drivers[net]
            instances[name][1][pin] = split
        elif command in ("eco_connect", "eco_endpoint"):
            instances[plain(words[1])][1][words[2]] = resolve(words[3], words[4:])
        elif command == "eco_clock":
            instances[plain(words[1])][1]["CLK"] = instances[plain(words[2])][1]["p2c"]
    edited = Netlist.__new__(Netlist)
    edited.ports = old.ports
    edited.instances = instances
    edited.library = old.library
    edited.logic_cells = old.logic_cells
    edited.driver = {}
    edited.loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            direction = library[master]["pins"].get(pin, library[master]["pins"].get(re.sub(r"\[\d+\]$", "", pin)))
            if direction == "output":
                if net in edited.driver:
                    raise SystemExit(f"eco_patch: the edits give net {net} two drivers")
                edited.driver[net] = (name, pin)
            elif direction == "input":
                edited.loads[net].append((name, pin))
    for port, direction in old.ports.items():
        if direction == "input":
            edited.driver[port] = ("", port)
    return edited


def write_blif(netlist, path, inputs, outputs, points):
    names = {}

    def label(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    lines = [".model patch", ".inputs " + " ".join(inputs), ".outputs " + " ".join(outputs)]
    for net, (name, pin) in netlist.driver.items():
        if name == "" or not netlist.combinational(name):
            key = f"{name}/{pin}" if name else f"port/{pin}"
            lines.append(f".names {label(net)}" if key in HELD else f".names {input_name(key)} {label(net)}\n1 1")
            continue
        master, pins = netlist.instances[name]
        function = netlist.library[master]["functions"][pin]
        ports = netlist.inputs(name)
        lines.append(".names " + " ".join(label(pins[p]) for p in ports) + " " + label(net))
        for row in range(1 << len(ports)):
            values = {p: MASK if row >> index & 1 else 0 for index, p in enumerate(ports)}
            if evaluate(function, values) & 1:
                lines.append("".join("1" if row >> index & 1 else "0" for index in range(len(ports))) + " 1" if ports else "1")
    for output, point in zip(outputs, points):
        lines.append(f".names {label(netlist_net(netlist, point))} {output}\n1 1")
    undriven = set(names) - set(netlist.driver)
    for net in sorted(undriven):
        lines.append(f".names {label(net)}")
    lines.append(".end")
    open(path, "w").write("\n".join(lines) + "\n")


def input_name(key):
    return "i_" + hashlib.sha1(key.encode()).hexdigest()[:16]


def netlist_net(netlist, point):
    return netlist.instances[point[0]][1][point[1]]


def leaf_keys(netlist):
    keys = set()
    for net, (name, pin) in netlist.driver.items():
        if name == "" or not netlist.combinational(name):
            key = f"{name}/{pin}" if name else f"port/{pin}"
            if key not in HELD:
                keys.add(input_name(key))
    return keys


def prove(patched, new, folder):
    os.makedirs(folder, exist_ok=True)
    new_points = new.endpoints()
    patched_points = patched.endpoints()
    missing = [point for point in new_points if point not in patched_points]
    if missing:
        return f"different: endpoints missing from the edited netlist, such as {missing[:3]}", []
    points = sorted(new_points)
    outputs = [f"o{index}" for index in range(len(points))]
    inputs = sorted(leaf_keys(patched) | leaf_keys(new))
    write_blif(patched, os.path.join(folder, "edited.blif"), inputs, outputs, points)
    write_blif(new, os.path.join(folder, "new.blif"), inputs, outputs, points)
    result = subprocess.run(["yosys-abc", "-c", "cec -T 600 -C 1000000 edited.blif new.blif"], cwd=folder, capture_output=True, text=True,
                            timeout=900, env=dict(os.environ, TMPDIR="/tmp"))
    open(os.path.join(folder, "cec.log"), "w").write(result.stdout + result.stderr)
    if "Networks are equivalent" in result.stdout:
        return "equivalent", []
    listed = re.search(r"Verification failed for at least \d+ outputs?:\s*(.*)", result.stdout)
    failing = [points[int(o[1:])] for o in (listed.group(1).split() if listed else []) if re.fullmatch(r"o\d+", o)]
    if not failing:
        return "not proved (the equivalence check gave no answer; see cec.log)", []
    return "different at " + ", ".join(f"{name}/{pin}" for name, pin in failing[:5]), failing


# PATCH
def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--cells", required=True, help="Liberty of the standard cells, the only logic that a patch copies")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty of macros and pads")
    parser.add_argument("--scan-pairs", nargs="*", default=[], help="plain flop and its scan twin, in pairs")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--hold-low", nargs="*", default=[], help="leaves (INSTANCE/PIN) held at 0, as the functional mode holds them")
    parser.add_argument("--proof", required=True, help="folder for the proof's files")
    parser.add_argument("--prove-only", help="an edit list to prove as it is, without making one")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed database's DEF, for its net names")
    arguments = parser.parse_args()

    HELD.update(arguments.hold_low)
    logic_cells = read_liberty([arguments.cells])
    library = read_liberty([arguments.cells] + arguments.liberty)
    old = Netlist(arguments.old, library, set(logic_cells))
    new = Netlist(arguments.new, library, set(logic_cells))
    scan_twin = dict(zip(arguments.scan_pairs[0::2], arguments.scan_pairs[1::2]))

    if arguments.prove_only:
        verdict, _ = prove(apply_edits(old, open(arguments.prove_only).read().split("\n"), library), new, arguments.proof)
        print(f"{'PASS' if verdict == 'equivalent' else 'FAIL'} eco patch proof of {arguments.prove_only}: {verdict}")
        sys.exit(0 if verdict == "equivalent" else 1)

    # ENDPOINTS
    old_points = old.endpoints()
    new_points = new.endpoints()
    removed = sorted(set(old.instances) - set(new.instances))
    removed_boxes = [name for name in removed if not old.combinational(name) and any(
        library[old.instances[name][0]]["pins"].get(pin) == "output" for pin in old.instances[name][1])]
    # Registers that only the layout has (scan lockup latches) stay as they are; a register of the
    # RTL that the new netlist lacks would need a removal, which no patch here makes.
    unexplained = [name for name in removed_boxes if not name.startswith("u_scan_lockup_")]
    if unexplained:
        raise SystemExit(f"eco_patch: registers or macros only in the old netlist: {unexplained[:10]}")
    # An endpoint has changed where its logic reads a register that only the new netlist has, or
    # where the two netlists give it other values. Random values seldom reach a condition on many
    # bits, so the first test carries the patch, and the sign-off's equivalence check proves the rest.
    new_registers = sorted(name for name in set(new.instances) - set(old.instances) if not new.combinational(name))
    new_leaves = {f"{name}/{pin}" for name in new_registers for pin in new.instances[name][1]}
    old_cache, new_cache = {}, {}
    changed = []
    added = []
    by_leaf = 0
    by_value = 0
    held_values = {key: 0 for key in HELD}
    held_old_cache, held_new_cache = {}, {}
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            added.append(point)
            continue
        leaves = new.leaves(net)
        old_value = old.value(old_points[point], held_old_cache, set(), leaf_values=held_values)
        new_value = new.value(net, held_new_cache, set(), leaf_values=held_values)
        if leaves & new_leaves:
            by_leaf += 1
            changed.append(point)
        elif old_value != new_value:
            by_value += 1
            changed.append(point)

    text = open(arguments.def_file).read()
    database_nets = set(re.findall(r"^\s*- (\S+)", text[text.index("\nNETS"):text.index("END NETS")], re.M))

    def logic_net(netlist, net):
        driver = netlist.driver.get(net)
        return driver is not None and driver[0] != "" and netlist.combinational(driver[0])

    def varied(value):
        ones = bin(value & EVEN).count("1")
        return WIDTH // 16 <= ones <= WIDTH - WIDTH // 16

    # NEUTRAL STATE
    # The value that each new register settles to while the new registers that software writes stay
    # at reset: with those at 0 the new netlist behaves as the old one.
    neutral = {key: 0 for key in new_leaves}
    for _ in range(6):
        cache = {}
        settled = {}
        for name in new_registers:
            value = new.value(new.instances[name][1]["D"], cache, set(), leaf_values=neutral)
            settled[f"{name}/Q"] = value if value in (0, MASK) else 0
        neutral = settled

    new_leaf_memo = {}
    old_leaf_memo = {}
    neutral_cache = {}
    old_values = Values(lambda net: old.value(net, old_cache, set()))
    new_values = Values(lambda net: new.value(net, new_cache, set()))
    neutral_values = Values(lambda net: new.value(net, neutral_cache, set(), leaf_values=neutral))

    # SUBSTITUTIONS
    # A net of the old netlist that equals a net of the new one with the new registers at their
    # neutral state is a place where the new logic can be put in: the old net is driven by the new
    # net's logic, and everything behind it is kept. Candidates are tried from the smallest new logic
    # up, and one is kept only if more endpoints then agree with the new netlist and none that
    # agreed stops agreeing.
    old_by_value = defaultdict(list)
    for net in old.driver:
        if logic_net(old, net) and database_name(net) in database_nets and varied(old_values[net]):
            old_by_value[old_values[net]].append(net)
    candidates = []
    for net in new.driver:
        if not logic_net(new, net):
            continue
        leaves = new.leaves(net, new_leaf_memo)
        if not leaves & new_leaves or neutral_values[net] not in old_by_value:
            continue
        for old_net in old_by_value[neutral_values[net]]:
            if old.leaves(old_net, old_leaf_memo) == leaves - new_leaves:
                size = len([c for c in new.cone(net) if new.leaves(new.instances[c][1][next(iter(
                    p for p, d in library[new.instances[c][0]]["pins"].items() if d == "output"))], new_leaf_memo) & new_leaves])
                candidates.append((size, old_net, net))
                break
    candidates.sort()

    compared = sorted(point for point in new_points if point in old_points)

    def agreement(fixed):
        cache = {}
        return {point for point in compared
                if old.value(old_points[point], cache, set(), fixed=fixed) == new_values[new_points[point]]}

    substitutions = {}
    agreeing = agreement({})
    for _, old_net, new_net in candidates:
        if old_net in substitutions:
            continue
        trial = dict(substitutions)
        trial[old_net] = new_net
        result = agreement({x: new_values[y] for x, y in trial.items()})
        if agreeing <= result and len(result) > len(agreeing):
            substitutions = trial
            agreeing = result
    remaining = [point for point in changed if point not in agreeing]

    banned = set()

    def attempt(substitutions, remaining):
        # PATCHED OLD NETLIST
        # Values and leaves of the old netlist with the substitutions in place; the old logic of a
        # substituted net stays on a net of its own, which the patch may read.
        fixed = {x: new_values[y] for x, y in substitutions.items()}
        patched_cache = {}
        patched_values = Values(lambda net: old.value(net, patched_cache, set(), fixed=fixed))
        split_name = {x: f"{arguments.prefix}_split_{index}" for index, x in enumerate(sorted(substitutions))}

        def patched_leaves(net, memo={}):
            if net in memo:
                return memo[net]
            found = set()
            stack = [net]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in substitutions:
                    found |= new.leaves(substitutions[current], new_leaf_memo)
                    continue
                driver = old.driver.get(current)
                if driver is None:
                    continue
                name, pin = driver
                if name == "" or not old.combinational(name):
                    found.add(f"{name}/{pin}" if name else f"port/{pin}")
                    continue
                stack.extend(old.instances[name][1][p] for p in old.inputs(name))
            memo[net] = found
            return found

        # REUSED NETS
        # A net of the new netlist whose values and leaves equal those of a net of the patched old
        # netlist that the database has is read from the database instead of being copied. Nets that
        # are nearly constant on random values are never matched.
        reuse_table = defaultdict(list)
        for net in old.driver:
            if logic_net(old, net) and database_name(net) in database_nets and varied(patched_values[net]):
                reuse_table[patched_values[net]].append(net)
        for x in substitutions:
            if varied(old_values[x]):
                reuse_table[old_values[x]].insert(0, ("split", x))
        reused = {}
        for net in new.driver:
            if net in banned or not logic_net(new, net) or not varied(new_values[net]) or new_values[net] not in reuse_table:
                continue
            leaves = new.leaves(net, new_leaf_memo)
            for candidate in reuse_table[new_values[net]]:
                if isinstance(candidate, tuple):
                    if old.leaves(candidate[1], old_leaf_memo) == leaves:
                        reused[net] = candidate
                        break
                elif patched_leaves(candidate) == leaves and not leaves & new_leaves:
                    reused[net] = candidate
                    break

        # CONE
        # The new logic of every substitution, every endpoint still unlike the new netlist, and every
        # pin of a new register, down to leaves and reused nets.
        roots = [y for y in substitutions.values()] + [new_points[point] for point in remaining + added]
        patch_cells = []
        seen = set()
        for root in roots:
            for cell in new.cone(root, {n: r for n, r in reused.items() if n != root}):
                if cell not in seen:
                    seen.add(cell)
                    patch_cells.append(cell)

        own = set(patch_cells) | set(new_registers)
        cell_names = {}
        for index, cell in enumerate(sorted(patch_cells)):
            cell_names[cell] = f"{arguments.prefix}_cell_{index}"
        for cell in new_registers:
            cell_names[cell] = cell

        # A substituted net is driven by the last cell of its new logic where that cell drives nothing
        # else that the patch names; otherwise by a buffer.
        net_names = {}
        buffers = []
        for x, y in sorted(substitutions.items()):
            driver = new.driver[y][0]
            if driver in own and y not in net_names:
                net_names[y] = ("database", x)
            else:
                buffers.append((x, y))

        used_reused = set()

        def net_reference(net, root=None):
            if net in reused and net != root:
                candidate = reused[net]
                used_reused.add(candidate if not isinstance(candidate, tuple) else candidate[1])
                if isinstance(candidate, tuple):
                    return f"new {split_name[candidate[1]]}"
                return f"net {tcl_word(database_name(candidate))}"
            driver = new.driver.get(net)
            if driver is None:
                raise SystemExit(f"eco_patch: net {net} has no driver in the new netlist")
            name, pin = driver
            if name == "":
                return f"port {tcl_word(pin)}"
            if name in own:
                if net not in net_names:
                    net_names[net] = ("patch", f"{arguments.prefix}_net_{len(net_names)}")
                kind, label = net_names[net]
                return f"net {tcl_word(database_name(label))}" if kind == "database" else f"new {label}"
            return f"pin {tcl_word(database_name(name))} {pin}"

        lines = ["# Generated by scripts/eco_patch.py from the two synthesized netlists."]
        for cell in new_registers:
            master = new.instances[cell][0]
            lines.append(f"eco_register {tcl_word(database_name(cell))} {scan_twin.get(master, master)}")
        for x in sorted(substitutions):
            lines.append(f"eco_split {tcl_word(database_name(x))} {split_name[x]}")
        for cell in sorted(patch_cells, key=lambda c: cell_names[c]):
            lines.append(f"eco_cell {cell_names[cell]} {new.instances[cell][0]}")
        for index, (x, y) in enumerate(buffers):
            lines.append(f"eco_cell {arguments.prefix}_buffer_{index} sg13g2_buf_2")
        for cell in sorted(patch_cells, key=lambda c: cell_names[c]):
            master, pins = new.instances[cell]
            for pin, net in sorted(pins.items()):
                root = net if library[master]["pins"].get(pin) == "output" else None
                lines.append(f"eco_connect {cell_names[cell]} {pin} {net_reference(net, root)}")
        for index, (x, y) in enumerate(buffers):
            lines.append(f"eco_connect {arguments.prefix}_buffer_{index} A {net_reference(y)}")
            lines.append(f"eco_connect {arguments.prefix}_buffer_{index} X net {tcl_word(database_name(x))}")
        for cell in new_registers:
            master, pins = new.instances[cell]
            for pin, net in sorted(pins.items()):
                if pin == "CLK":
                    lines.append(f"eco_clock {tcl_word(database_name(cell))} {tcl_word(database_name(new.driver[net][0]))}")
                else:
                    root = net if library[master]["pins"].get(pin) == "output" else None
                    lines.append(f"eco_connect {tcl_word(database_name(cell))} {pin} {net_reference(net, root)}")
        for name, pin in remaining:
            lines.append(f"eco_endpoint {tcl_word(database_name(name))} {pin} {net_reference(new_points[(name, pin)])}")
        for x in sorted(substitutions):
            lines.append(f"eco_sweep {split_name[x]}")
        open(arguments.tcl, "w").write("\n".join(lines) + "\n")

        # PROOF
        # The old netlist with the edits applied exactly as the list gives them must equal the new
        # netlist at every endpoint, proved by combinational equivalence with registers, macros and
        # pads cut.
        patched = apply_edits(old, lines, library)
        verdict = prove(patched, new, arguments.proof)
        return lines, patch_cells, buffers, used_reused, verdict, substitutions, remaining

    # The greedy choice rests on random values, so the proof may still find endpoints that differ.
    # Substitutions ahead of those endpoints are dropped and the endpoints copied whole, until the
    # edited netlist is proved equal.
    for round_index in range(24):
        lines, patch_cells, buffers, used_reused, verdict, substitutions, remaining = attempt(substitutions, remaining)
        if verdict[0] == "equivalent":
            break
        failing = verdict[1]
        print(f"proof round {round_index + 1}: {len(substitutions)} substitutions, {len(remaining)} endpoints copied whole; "
              f"{verdict[0]}", file=sys.stderr)
        if not failing:
            break
        suspects = set()
        for point in failing:
            suspects |= old.cone_nets(old_points[point]) if point in old_points else set()
            if point in remaining or point not in old_points:
                banned |= new.cone_nets(new_points[point])
        substitutions = {x: y for x, y in substitutions.items() if x not in suspects}
        remaining = sorted(set(remaining) | {point for point in failing if point in old_points})
    verdict = verdict[0]

    # REPORT
    report = [
        f"old netlist: {len(old.instances)} instances; new netlist: {len(new.instances)} instances",
        f"endpoints compared: {len(old_points)}; changed: {len(changed)} ({by_leaf} read a new register, {by_value} differ in value); "
        f"new: {len(added)} on {len(new_registers)} new registers",
        f"substitutions: {len(substitutions)} of {len(candidates)} candidates; changed endpoints left to copy: {len(remaining)}",
        f"patch cells: {len(patch_cells) + len(buffers)}; nets of the database that the patch reads: {len(used_reused)}",
        "patch cells by master: " + ", ".join(f"{m} {n}" for m, n in Counter(new.instances[c][0] for c in patch_cells).most_common()),
        "substituted nets (old net: new net):",
    ]
    report += [f"  {x}: {y}" for x, y in sorted(substitutions.items())]
    report.append("changed endpoints by register group:")
    groups = Counter(re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_DFF.*", "", name)) + "/" + pin for name, pin in changed)
    report += [f"  {group} {count}" for group, count in sorted(groups.items())]
    report.append("endpoints whose logic is copied whole:")
    report += [f"  {name}/{pin}" for name, pin in remaining]
    report.append("new registers:")
    report += [f"  {name}" for name in new_registers]
    report.insert(5, f"proof of the edited netlist against the new one: {verdict}")
    open(arguments.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:6]))
    if verdict != "equivalent":
        raise SystemExit("eco_patch: the edited netlist differs from the new one")


if __name__ == "__main__":
    main()
