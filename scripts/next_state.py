#!/usr/bin/env python3
"""Count, from the workload's waveform, the clock cycles in which each register class changes."""

import argparse
import csv
import os
import re
import statistics
import sys
from collections import defaultdict

ROOT = "viburnum_tb.dut."
PIXEL_CLASSES = [
    ("synchronizer and edge flop", ["u_disc_sync.stage", "u_disc_sync.q", "disc_last"], "clk"),
    ("hit", ["hit"], "clk"),
    ("TOA", ["toa"], "clk"),
    ("TOT", ["tot", "tot_active"], "clk"),
    ("configuration", ["trim", "mask"], "config_clk"),
    ("hit, TOA and TOT together", ["hit", "toa", "tot", "tot_active"], "clk"),
]
# Units of the top, first match, by the register's RTL name below viburnum_core.
TOP_UNITS = [
    (r"u_core\.g_eoc\[\d+\]\.u_end_of_column\.", "end of column"),
    (r"u_core\.u_drain\.", "drain"),
    (r"u_core\.u_lane_serializer\.", "lane serializer"),
    (r"u_core\.(u_spi_slave|u_register_file|u_config_loader)\.", "SPI and registers"),
    (r"u_core\.u_frame_sequencer\.", "frame sequencer"),
    (r"u_core\.u_clock_reset\.", "clock and reset"),
    (r"u_core\.[^.]+$", "rest"),
]
CLOCK_NAMES = ("clk", "clk_core", "spi_sclk")
FLOP_CELLS = re.compile(r"^\s*(sg13g2_s?dfr\w*|sg13g2_dl[lh]\w*)\s+(\\\S+|\S+)\s*\(")


class ActivityError(Exception):
    pass


def fail(message):
    raise ActivityError(message)


# WAVEFORM HEADER
def read_header(handle):
    signals = {}
    scopes = []
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scopes.append(fields[2])
        elif fields[0] == "$upscope":
            scopes.pop()
        elif fields[0] == "$var":
            width, code, name = int(fields[2]), fields[3], fields[4]
            path = ".".join(scopes + [name])
            signals[path] = (code, width)
        elif fields[0] == "$enddefinitions":
            return signals
    fail("the waveform has no end of definitions")


def flop_names(netlist):
    if not os.path.isfile(netlist):
        fail(f"missing netlist {netlist}")
    names = []
    with open(netlist) as handle:
        for line in handle:
            match = FLOP_CELLS.match(line)
            if match:
                names.append(match.group(2).lstrip("\\").split("$", 1)[0])
    if not names:
        fail(f"{netlist} has no flops")
    return names


def register_signal(signals, name):
    """The waveform signal of one flop's register, by its RTL name with an optional bit."""
    path = ROOT + name
    if path in signals:
        return path
    base = re.sub(r"\[\d+\]$", "", path)
    if base != path and base in signals:
        return base
    return None


def clock_of(signals, path):
    scope = path.rsplit(".", 1)[0]
    while scope.count(".") >= 1:
        for name in CLOCK_NAMES:
            if f"{scope}.{name}" in signals:
                return f"{scope}.{name}"
        scope = scope.rsplit(".", 1)[0]
    fail(f"no clock found above {path}")


# GROUPS
class Groups:
    def __init__(self, signals):
        self.signals = signals
        self.names = []
        self.clocks = []
        self.members = []
        self.sampled = []
        self.by_code = defaultdict(list)
        self.clock_codes = set()

    def code(self, path):
        if path not in self.signals:
            fail(f"the waveform has no signal {path}")
        return self.signals[path][0]

    def add(self, name, paths, clock, sampled=False):
        index = len(self.names)
        clock_code = self.code(clock)
        self.names.append(name)
        self.clocks.append(clock_code)
        self.clock_codes.add(clock_code)
        codes = {self.code(path) for path in paths}
        self.members.append(codes)
        self.sampled.append(sampled)
        for code in codes:
            self.by_code[code].append(index)
        return index


def count(vcd, groups):
    edges = defaultdict(int)
    changed_cycles = [0] * len(groups.names)
    other_changes = [0] * len(groups.names)
    high_cycles = [0] * len(groups.names)
    tracked = set(groups.by_code) | groups.clock_codes
    sampled = defaultdict(list)
    for index, flag in enumerate(groups.sampled):
        if flag:
            for code in groups.members[index]:
                sampled[groups.clocks[index]].append((index, code))
    values = {}
    start = {}
    first = True
    end_time = 0

    def close_step():
        risen = {code for code in groups.clock_codes if start.get(code, values.get(code)) == "0"
                 and values.get(code) == "1"}
        for code in risen:
            edges[code] += 1
            for index, member in sampled[code]:
                if start.get(member, values.get(member)) == "1":
                    high_cycles[index] += 1
        touched = set()
        for code, old in start.items():
            if values[code] != old:
                touched.update(groups.by_code.get(code, ()))
        for index in touched:
            if groups.sampled[index]:
                continue
            if groups.clocks[index] in risen:
                changed_cycles[index] += 1
            else:
                other_changes[index] += 1
        start.clear()

    for line in vcd:
        head = line[:1]
        if head == "#":
            if not first:
                close_step()
            first = False
            end_time = int(line[1:])
            continue
        if head in ("0", "1", "x", "z", "X", "Z"):
            value, code = head, line[1:].strip()
        elif head in ("b", "B"):
            value, code = line[1:].split()
        elif head in ("r", "R", "$", "\n", ""):
            continue
        else:
            fail(f"unparsed waveform line: {line.strip()}")
        if code not in tracked:
            continue
        if first:
            values[code] = value
            continue
        if code not in start:
            start[code] = values.get(code)
        values[code] = value
    close_step()
    return edges, changed_cycles, other_changes, high_cycles, end_time


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True, help="waveform of the workload run")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the top, for its flops")
    parser.add_argument("--gate", choices=("yes", "no"), required=True, help="pixels have a gate_enable")
    parser.add_argument("--out", required=True, help="RST file to write, with a CSV of the same name")
    parser.add_argument("--command", default="")
    args = parser.parse_args()
    try:
        write_activity(args)
    except ActivityError as error:
        print(f"FAIL next-state activity: {error}")
        return 1
    return 0


def write_activity(args):
    if not os.path.isfile(args.vcd):
        fail(f"missing waveform {args.vcd}")
    with open(args.vcd) as vcd:
        signals = read_header(vcd)
        groups = Groups(signals)

        # PIXELS
        pixels = sorted({path.rsplit(".", 1)[0] for path in signals if path.endswith(".u_pixel.hit")})
        if len(pixels) != 256:
            fail(f"the waveform has {len(pixels)} pixels, expected 256")
        pixel_groups = defaultdict(list)
        for pixel in pixels:
            for name, registers, clock in PIXEL_CLASSES:
                index = groups.add(name, [f"{pixel}.{register}" for register in registers], f"{pixel}.{clock}")
                pixel_groups[name].append((pixel, index))
            gate = f"{pixel}.gate_enable"
            if args.gate == "yes":
                pixel_groups["gate open"].append((pixel, groups.add("gate open", [gate], f"{pixel}.clk", True)))
            elif gate in signals:
                fail(f"{gate} is in the waveform, but the gate was not asked for")
        config_core = {pixel: groups.add("configuration", [f"{pixel}.{r}" for r in ("trim", "mask")],
                                         f"{pixel}.clk") for pixel in pixels}

        # TOP REGISTERS
        registers = defaultdict(set)
        flop_bits = defaultdict(int)
        for name in flop_names(args.netlist):
            if not name.startswith("u_core."):
                continue
            unit = next((unit for pattern, unit in TOP_UNITS if re.match(pattern, name)), None)
            if unit is None:
                fail(f"flop {name} matches no unit")
            path = register_signal(signals, name)
            if path is None:
                fail(f"flop {name} has no register in the waveform")
            registers[unit].add(path)
            flop_bits[path] += 1
        unit_rows = []
        for unit in [unit for _, unit in TOP_UNITS]:
            by_clock = defaultdict(list)
            for path in sorted(registers[unit]):
                by_clock[clock_of(signals, path)].append(path)
            clock_names = {}
            for clock, paths in by_clock.items():
                code = groups.code(clock)
                port = next((name for name in ("clk_core", "clk_ro", "spi_sclk") if groups.code(ROOT + name) == code),
                            None)
                if port is None:
                    fail(f"clock {clock} is none of the chip's clock pins")
                clock_names.setdefault(port, []).extend((clock, path) for path in paths)
            for port, pairs in sorted(clock_names.items()):
                clocks = {clock for clock, _ in pairs}
                clock = sorted(clocks)[0]
                whole = groups.add(unit, [path for _, path in pairs], clock)
                singles = [groups.add(path, [path], clock) for _, path in pairs]
                unit_rows.append((unit, port, whole, singles, sum(flop_bits[path] for _, path in pairs)))

        # END OF COLUMN INSTANCES
        instances = defaultdict(list)
        for path in registers["end of column"]:
            instances[re.search(r"g_eoc\[(\d+)\]", path).group(1)].append(path)
        columns = [groups.add("end of column", paths, clock_of(signals, paths[0]))
                   for _, paths in sorted(instances.items())]

        # HIT BUFFERS
        buffers = sorted({path.rsplit(".", 1)[0] for path in signals if path.endswith(".u_hit_buffer.write_enable")})
        if len(buffers) != 8:
            fail(f"the waveform has {len(buffers)} hit buffers, expected 8")
        writes = [groups.add("write", [f"{b}.write_enable"], f"{b}.clk_write", True) for b in buffers]
        reads = [groups.add("read", [f"{b}.read_enable"], f"{b}.clk_read", True) for b in buffers]

        edges, changed, other, high, end_time = count(vcd, groups)

    # RESULTS
    core = groups.code(ROOT + "clk_core")
    ro = groups.code(ROOT + "clk_ro")
    spi = groups.code(ROOT + "spi_sclk")
    if not edges[core]:
        fail("the core clock never rose")

    def fraction(index, cycles_of=None):
        clock = cycles_of if cycles_of is not None else groups.clocks[index]
        return (high[index] if groups.sampled[index] else changed[index]) / edges[clock] if edges[clock] else 0.0

    lines = ["Next-state activity of the workload", "===================================", ""]
    lines.append(f"Generated by ``scripts/next_state.py`` from ``{args.vcd}``"
                 + (f" with ``{args.command}``." if args.command else "."))
    lines.append(f"The run ends at {end_time / 1000:,.3f} ns. Every cycle of the run counts, from the start to the end.")
    lines.append("")
    table(lines, ["Clock", "Rising edges"],
          [["clk_core", str(edges[core])], ["clk_ro", str(edges[ro])], ["spi_sclk", str(edges[spi])]])

    rows = []
    csv_rows = []
    lines += ["Pixel classes", "-------------", ""]
    lines.append("A cycle counts when any register bit of the class differs after the clock edge from before it. "
                 "Mean, minimum and maximum are over the 256 pixels.")
    lines.append("")
    for name, _, clock in PIXEL_CLASSES:
        values = [fraction(index) for _, index in pixel_groups[name]]
        rows.append(pixel_row(name, clock, values))
        csv_rows += [["pixel", name, pixel[len(ROOT):], clock, edges[groups.clocks[index]], changed[index],
                      f"{fraction(index):.6f}"] for pixel, index in pixel_groups[name]]
        if name == "configuration":
            values = [changed[index] / edges[core] for index in config_core.values()]
            rows.append(pixel_row("configuration", "clk", values))
    table(lines, ["Class", "Clock", "Mean (%)", "Minimum (%)", "Maximum (%)"], rows)
    config_edges = sorted({edges[groups.clocks[index]] for _, index in pixel_groups["configuration"]})
    lines.append(f"The configuration clock (``config_clk``) rose {', '.join(str(e) for e in config_edges)} times "
                 "in each superpixel. Changes outside a clock edge (asynchronous reset) are not counted: "
                 f"{sum(other[index] for group in pixel_groups.values() for _, index in group)} in all pixels.")
    lines.append("")

    if args.gate == "yes":
        values = [fraction(index) for _, index in pixel_groups["gate open"]]
        lines += ["Pixel clock gate", "----------------", ""]
        lines.append("A cycle counts when ``gate_enable`` is high before the rising edge of ``clk``.")
        lines.append("")
        table(lines, ["Signal", "Clock", "Mean (%)", "Minimum (%)", "Maximum (%)"],
              [pixel_row("gate_enable", "clk", values)])
        csv_rows += [["pixel", "gate open", pixel[len(ROOT):], "clk", edges[groups.clocks[index]], high[index],
                      f"{fraction(index):.6f}"] for pixel, index in pixel_groups["gate open"]]
    else:
        lines.append("The pixels have no ``gate_enable``, so no gate is counted.")
        lines.append("")

    lines += ["Units of the top", "----------------", ""]
    lines.append("The registers of a unit are those of the synthesized netlist's flops. A cycle counts when any "
                 "register of the unit changes. The last column is the mean over the unit's registers.")
    lines.append("")
    rows = []
    for unit, port, whole, singles, bits in unit_rows:
        per_register = [fraction(index) for index in singles]
        rows.append([unit, port, str(len(singles)), str(bits),
                     f"{100 * fraction(whole):.2f}", f"{100 * statistics.mean(per_register):.2f}"])
        csv_rows.append(["top", unit, "", port, edges[groups.clocks[whole]], changed[whole], f"{fraction(whole):.6f}"])
        csv_rows += [["register", unit, groups.names[index][len(ROOT):], port, edges[groups.clocks[index]],
                      changed[index], f"{fraction(index):.6f}"] for index in singles]
    per_column = [fraction(index) for index in columns]
    csv_rows += [["top", "end of column", f"g_eoc[{number}]", "clk_core", edges[groups.clocks[index]], changed[index],
                  f"{fraction(index):.6f}"] for number, index in enumerate(columns)]
    write_fraction = [fraction(index) for index in writes]
    read_fraction = [fraction(index) for index in reads]
    rows.append(["hit buffer, write enable", "clk_core", "8 SRAMs", "", f"{100 * statistics.mean(write_fraction):.2f}",
                 ""])
    rows.append(["hit buffer, read enable", "clk_ro", "8 SRAMs", "", f"{100 * statistics.mean(read_fraction):.2f}", ""])
    csv_rows += [["sram", "write", buffer[len(ROOT):], "clk_core", edges[groups.clocks[index]], high[index],
                  f"{fraction(index):.6f}"] for buffer, index in zip(buffers, writes)]
    csv_rows += [["sram", "read", buffer[len(ROOT):], "clk_ro", edges[groups.clocks[index]], high[index],
                  f"{fraction(index):.6f}"] for buffer, index in zip(buffers, reads)]
    table(lines, ["Unit", "Clock", "Registers", "Flops", "Any register (%)", "Mean register (%)"], rows)
    lines.append("For the hit buffers the figure is the mean over the eight SRAMs of the cycles with the port's "
                 "enable high. The end of column counts its eight instances together. Each alone changes a "
                 f"register in {100 * statistics.mean(per_column):.2f}% of the cycles on average "
                 f"({100 * min(per_column):.2f}% to {100 * max(per_column):.2f}%).")
    lines.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    csv_path = os.path.splitext(args.out)[0] + ".csv"
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["kind", "class", "instance", "clock", "cycles", "counted", "fraction"])
        writer.writerows(csv_rows)
    print(f"next-state activity: {args.out}, {csv_path}")


def pixel_row(name, clock, values):
    return [name, clock, f"{100 * statistics.mean(values):.2f}", f"{100 * min(values):.2f}",
            f"{100 * max(values):.2f}"]


def table(lines, header, rows):
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines += ["     - " + str(cell) for cell in row[1:]]
    lines.append("")


if __name__ == "__main__":
    sys.exit(main())
