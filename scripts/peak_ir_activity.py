#!/usr/bin/env python3
import argparse
import os
import re
import sys
from array import array

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from macro_power import READ, WRITE, STATE_PINS, Unreadable, read_liberty  # noqa: E402

UNKNOWN = 2
MACRO_CLOCK = "A_CLK"
# Units of the per-cycle breakdown, by the first part of the driving instance's name. The lanes
# come first so that the rest of the correlator is counted apart.
GROUPS = [("lanes", "u_correlator.g_lane["), ("correlator", "u_correlator."), ("refinement", "u_refinement."),
          ("search", "u_search."), ("buffer", "u_buffer."), ("clock tree", "clkbuf_")]


# NETLIST

def read_netlist(path, top):
    """Cell of every instance, and the (instance, pin) loads and drivers of every net."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{};,.:=#]", text)
    def name(token):
        return token[1:] if token.startswith("\\") else token

    modules = [index for index, token in enumerate(tokens) if token == "module"]
    if len(modules) != 1 or tokens[modules[0] + 1] != top:
        raise Unreadable("%s: expected one flat module %s" % (path, top))
    position = tokens.index(";", modules[0]) + 1
    ports = set()
    cells = {}
    pins = {}
    while position < len(tokens) and tokens[position] != "endmodule":
        kind = tokens[position]
        end = tokens.index(";", position)
        if kind in ("input", "output", "inout", "wire"):
            statement = tokens[position + 1:end]
            width = None
            if statement[:1] == ["["]:
                width = (int(statement[1]), int(statement[3]))
                statement = statement[5:]
            for token in statement:
                if token == ",":
                    continue
                if kind != "wire":
                    if width:
                        low, high = min(width), max(width)
                        ports.update("%s[%d]" % (name(token), bit) for bit in range(low, high + 1))
                    else:
                        ports.add(name(token))
        elif kind == "assign":
            raise Unreadable("%s: assign statements are not read (line with %s)" % (path, tokens[position + 1]))
        else:
            cell, instance = kind, name(tokens[position + 1])
            cells[instance] = cell
            index = position + 2
            if tokens[index] != "(":
                raise Unreadable("%s: cannot read the instance %s" % (path, instance))
            index += 1
            while index < end:
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    depth = 0
                    index += 2
                    nets = []
                    while True:
                        token = tokens[index]
                        if token == "(":
                            depth += 1
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        elif token not in ("{", "}", ","):
                            if token == "[":
                                nets[-1] = "%s[%s]" % (nets[-1], tokens[index + 1])
                                index += 2
                            else:
                                nets.append(None if "'" in token else name(token))
                        index += 1
                    if len(nets) == 1:
                        pins.setdefault(nets[0], []).append((instance, pin))
                    else:
                        # A bus pin is joined most significant bit first.
                        for bit, net in enumerate(reversed(nets)):
                            if net is not None:
                                pins.setdefault(net, []).append((instance, "%s[%d]" % (pin, bit)))
                index += 1
        position = end + 1
    if not cells:
        raise Unreadable("%s has no instance" % path)
    pins.pop(None, None)
    return cells, pins, ports


# LIBERTY AND PARASITICS

def pin_capacitance(paths):
    """Direction and input capacitance in pF of each cell pin, buses by their bus capacitance."""
    pins = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable("cannot read %s: %s" % (path, error))
        cell = pin = None
        for line in lines:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                pins.setdefault(cell, {}).setdefault(pin, {"direction": None, "capacitance": 0.0})
                continue
            match = re.match(r"\s*(direction|capacitance)\s*:\s*\"?([\w.+-]+)", line)
            if match and cell and pin:
                value = match.group(2)
                pins[cell][pin][match.group(1)] = float(value) if match.group(1) == "capacitance" else value
    if not pins:
        raise Unreadable("no pins in %s" % " ".join(paths))
    return pins


def wire_capacitance(path):
    """Total wire capacitance in pF of each net of a SPEF file."""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    names = {}
    caps = {}
    scale = None
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                caps[net] = float(fields[2])
            elif line.startswith("*") and not caps and re.match(r"\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
    if scale is None or not caps:
        raise Unreadable("%s: no *C_UNIT or no *D_NET" % path)
    return {net: cap * scale for net, cap in caps.items()}


# VALUE DUMP

def read_dump(path, scope, start_ps, end_ps):
    """Value changes of every net of the scope: net names by code, and (code, time, value) arrays.

    Times are counted from the start of the window. Everything at or before the start is the
    initial state (time 0), and changes after the end are dropped; the dump must reach past the
    end."""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    codes = {}
    widths = []
    names = []
    stack = []
    unit_ps = None
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = "".join(words[1:-1]) if words[-1] == "$end" else "".join(words[1:]) + handle.readline().split()[0]
                match = re.match(r"(\d+)(s|ms|us|ns|ps|fs)$", text)
                if not match:
                    raise Unreadable("%s: cannot read the timescale %r" % (path, text))
                unit_ps = int(match.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1, "fs": 1e-3}[match.group(2)]
            elif words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                if ".".join(stack) != scope:
                    continue
                width, code, reference = int(words[2]), words[3], words[4]
                reference = reference[1:] if reference.startswith("\\") else reference
                if width == 1:
                    bits = [reference]
                else:
                    match = re.match(r"\[(\d+):(\d+)\]$", words[5])
                    if not match:
                        raise Unreadable("%s: cannot read the range of %s" % (path, reference))
                    high, low = int(match.group(1)), int(match.group(2))
                    step = -1 if high >= low else 1
                    bits = ["%s[%d]" % (reference, bit) for bit in range(high, low + step, step)]
                if code not in codes:
                    codes[code] = len(widths)
                    widths.append(width)
                    names.append(bits)
                elif widths[codes[code]] != width:
                    raise Unreadable("%s: code %s has two widths" % (path, code))
                else:
                    names[codes[code]] = [a + "\n" + b for a, b in zip(names[codes[code]], bits)]
            elif words[0] == "$enddefinitions":
                break
        if unit_ps is None or not codes:
            raise Unreadable("%s: no timescale or no net of %s" % (path, scope))

        # Bit columns: every bit of every code gets an index of its own.
        first_bit = []
        count = 0
        for width in widths:
            first_bit.append(count)
            count += width
        bit_names = [name for bits in names for name in bits]
        value_of = {"0": 0, "1": 1}
        columns = array("i")
        times = array("q")
        values = array("b")
        time = stamp = 0
        reached = False
        dumping = inside = False
        for line in handle:
            head = line[0]
            if head == "#":
                stamp = int(line[1:]) * unit_ps
                if stamp > start_ps and not inside:
                    if not dumping:
                        raise Unreadable("%s: the dump is off at the window's start, %.3f ns" % (path, start_ps / 1e3))
                    inside = True
                if stamp > end_ps:
                    reached = True
                    break
                time = max(0, stamp - start_ps)
            elif head == "$":
                if line.startswith("$dumpoff"):
                    if stamp > start_ps:
                        raise Unreadable("%s: the dump stops at %.3f ns, inside the window" % (path, stamp / 1e3))
                    dumping = False
                elif line.startswith("$dumpon") or line.startswith("$dumpvars"):
                    dumping = True
            elif head in "01xzXZ":
                index = codes.get(line[1:].rstrip("\n"))
                if index is None:
                    continue
                columns.append(first_bit[index])
                times.append(time)
                values.append(value_of.get(head, UNKNOWN))
            elif head in "bB":
                text, code = line[1:].split()
                index = codes.get(code)
                if index is None:
                    continue
                text = text.rjust(widths[index], text[0] if text[0] in "xzXZ" else "0")
                for offset, character in enumerate(text):
                    columns.append(first_bit[index] + offset)
                    times.append(time)
                    values.append(value_of.get(character, UNKNOWN))
    if not reached:
        raise Unreadable("%s ends before the end of the window at %.3f ns" % (path, end_ps / 1e3))
    return bit_names, np.frombuffer(columns, dtype=np.int32), np.frombuffer(times, dtype=np.int64), \
        np.frombuffer(values, dtype=np.int8)


class Changes:
    """Value changes sorted by net, with each change's previous value and the time until the next."""

    def __init__(self, columns, times, values, count, length_ps):
        order = np.lexsort((times, columns))
        self.column = columns[order]
        self.time = times[order]
        self.value = values[order]
        first = np.ones(len(self.column), dtype=bool)
        first[1:] = self.column[1:] != self.column[:-1]
        self.previous = np.empty_like(self.value)
        self.previous[1:] = self.value[:-1]
        self.previous[first] = -1
        self.next_time = np.empty_like(self.time)
        self.next_time[:-1] = self.time[1:]
        last = np.ones(len(self.column), dtype=bool)
        last[:-1] = self.column[:-1] != self.column[1:]
        self.next_time[last] = length_ps
        self.missing = np.flatnonzero(np.bincount(self.column[first], minlength=count) == 0)
        known = (self.previous >= 0) & (self.previous != UNKNOWN) & (self.value != UNKNOWN)
        self.toggle = known & (self.previous != self.value) & (self.time > 0)
        self.unknown = (self.time > 0) & ((self.value == UNKNOWN) | (self.previous == UNKNOWN)) & (self.previous != self.value)
        self.count = count

    def of(self, column):
        """Times, values and toggle flags of one net's changes."""
        low, high = np.searchsorted(self.column, [column, column + 1])
        return self.time[low:high], self.value[low:high], self.toggle[low:high]

    def in_window(self, start_ps, end_ps):
        """Toggles and high time of every net in (start, end]."""
        mask = self.toggle & (self.time > start_ps) & (self.time <= end_ps)
        toggles = np.bincount(self.column[mask], minlength=self.count)
        low = np.maximum(self.time, start_ps)
        high = np.minimum(self.next_time, end_ps)
        span = np.where((self.value == 1) & (high > low), high - low, 0)
        return toggles, np.bincount(self.column, weights=span, minlength=self.count) / (end_ps - start_ps)


# WINDOWS

def best_window(series, length):
    if length > len(series):
        raise Unreadable("a window of %d cycles is longer than the run's %d" % (length, len(series)))
    sums = np.convolve(series, np.ones(length), mode="valid")
    start = int(np.argmax(sums))
    return start, sums[start] / length


def macro_counts(changes, bit_index, cells, pins, liberties, start_ps, end_ps):
    """Edges of A_CLK in (start, end] of every macro, by the state of its enables at the edge."""
    counts = {}
    for instance, cell in sorted(cells.items()):
        if cell not in liberties:
            continue
        wanted = {pin: net for net, loads in pins.items() for name, pin in loads if name == instance}
        nets = [wanted.get(pin) for pin in (MACRO_CLOCK,) + STATE_PINS]
        if None in nets or any(net not in bit_index for net in nets):
            raise Unreadable("the dump lacks a clock or enable net of %s" % instance)
        clock, *enables = (changes.of(bit_index[net]) for net in nets)
        rising = clock[2] & (clock[1] == 1) & (clock[0] > start_ps) & (clock[0] <= end_ps)
        edges = clock[0][rising]
        state_bits = []
        for times, enable_values, _ in enables:
            # The value that each enable held just before the edge
            before = np.searchsorted(times, edges, side="left") - 1
            held = enable_values[np.maximum(before, 0)]
            if np.any(before < 0) or np.any(held == UNKNOWN):
                raise Unreadable("%s has an unknown enable at an edge of %s" % (instance, MACRO_CLOCK))
            state_bits.append(held.astype(int).tolist())
        states = {}
        for state in zip(*state_bits):
            states[state] = states.get(state, 0) + 1
        energy = sum(count * liberties[cell]["energies"][state] for state, count in states.items()) * 1e-12
        counts[instance] = {"cell": cell, "edges": len(edges), "reads": states.get(READ, 0),
                            "writes": states.get(WRITE, 0),
                            "traced_w": energy / ((end_ps - start_ps) * 1e-12) + liberties[cell]["leakage_w"]}
    return counts


def main():
    parser = argparse.ArgumentParser(description="Switched capacitance of each core cycle of the workload window, "
                                                 "the peak windows of a few lengths, and each window's activity.")
    parser.add_argument("dump", help="value dump of the block's nets over the window")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--lengths", type=int, nargs="+", required=True, help="window lengths in core cycles")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    report_path = os.path.join(arguments.out, "windows.txt")
    if os.path.exists(report_path):
        os.remove(report_path)

    try:
        start_ps = round(arguments.from_ns * 1e3)
        end_ps = round(arguments.to_ns * 1e3)
        period_ps = round(arguments.period_ns * 1e3)
        cycles = (end_ps - start_ps) / period_ps
        if end_ps <= start_ps or abs(cycles - round(cycles)) > 1e-6:
            raise Unreadable("the window %.3f to %.3f ns is not a whole number of %.3f ns cycles"
                             % (arguments.from_ns, arguments.to_ns, arguments.period_ns))
        cycles = round(cycles)

        cells, pins, ports = read_netlist(arguments.netlist, arguments.top)
        pin_caps = pin_capacitance(arguments.liberty + arguments.macro_liberty)
        wire_caps = wire_capacitance(arguments.spef)
        liberties = {}
        for path in arguments.macro_liberty:
            liberty = read_liberty(path)
            liberties[liberty["cell"]] = liberty

        names, columns, times, values = read_dump(arguments.dump, arguments.scope, start_ps, end_ps)
        bit_index = {}
        for index, text in enumerate(names):
            for name in text.split("\n"):
                bit_index[name] = index
        nets = set(pins) | ports
        absent = sorted(net for net in nets if net not in bit_index)
        if absent:
            raise Unreadable("%d nets of the netlist are not in the dump, such as %s" % (len(absent), absent[0]))
        changes = Changes(columns, times, values, len(names), end_ps - start_ps)
        if len(changes.missing):
            raise Unreadable("%d nets have no value at the window's start, such as %s"
                             % (len(changes.missing), names[changes.missing[0]]))

        # Capacitance and group of each dumped column
        capacitance = np.zeros(len(names))
        group = np.full(len(names), len(GROUPS))
        for text_index, text in enumerate(names):
            for net in text.split("\n"):
                if net not in nets:
                    continue
                load = wire_caps.get(net, 0.0)
                driver = None
                for instance, pin in pins.get(net, []):
                    cell_pins = pin_caps.get(cells[instance], {})
                    found = cell_pins.get(pin) or cell_pins.get(pin.split("[")[0])
                    if found is None:
                        continue
                    if found["direction"] == "output":
                        driver = instance
                    else:
                        load += found["capacitance"]
                capacitance[text_index] += load
                if driver is not None:
                    for number, (_, prefix) in enumerate(GROUPS):
                        if driver.startswith(prefix):
                            group[text_index] = number
                            break
        if not np.any(capacitance):
            raise Unreadable("no net of the dump has a capacitance")

        # Switched capacitance of each cycle
        toggled = changes.toggle
        cycle = (changes.time[toggled] - 1) // period_ps
        weights = capacitance[changes.column[toggled]]
        series = np.bincount(cycle, weights=weights, minlength=cycles)[:cycles]
        by_group = [np.bincount(cycle, weights=weights * (group[changes.column[toggled]] == number), minlength=cycles)[:cycles]
                    for number in range(len(GROUPS) + 1)]
        unknown_nets = np.unique(changes.column[changes.unknown])
    except Unreadable as error:
        message = "PEAK IR ERROR: %s" % error
        with open(report_path, "w") as handle:
            handle.write(message + "\n")
        print(message, file=sys.stderr)
        return 2

    with open(os.path.join(arguments.out, "cycles.tsv"), "w") as handle:
        handle.write("cycle\tend_ns\tswitched_pf\t%s\n" % "\t".join(name.replace(" ", "_") for name, _ in GROUPS + [("other", "")]))
        for index in range(cycles):
            handle.write("%d\t%.3f\t%.3f\t%s\n" % (index, (start_ps + (index + 1) * period_ps) / 1e3, series[index],
                                                   "\t".join("%.3f" % part[index] for part in by_group)))

    mean = series.mean()
    volts2 = arguments.volts ** 2
    windows = [("mean", 0, cycles, mean)]
    for length in arguments.lengths:
        start, level = best_window(series, length)
        windows.append(("peak%d" % length, start, length, level))

    lines = ["Peak windows of the workload", ""]
    lines.append("dump           %s" % arguments.dump)
    lines.append("window         %.3f to %.3f ns, %d cycles of %.3f ns" % (arguments.from_ns, arguments.to_ns, cycles,
                                                                       arguments.period_ns))
    lines.append("nets           %d dumped, %d with a capacitance, %d with an unknown value in the window"
                 % (len(names), int(np.count_nonzero(capacitance)), len(unknown_nets)))
    if len(unknown_nets):
        lines.append("               such as %s" % ", ".join(names[index] for index in unknown_nets[:5]))
    lines.append("")
    lines.append("Switched capacitance a cycle in pF, and as power at %.2f V (C V^2 f / 2 for each toggle)." % arguments.volts)
    header = "%-8s %8s %8s %20s %9s %7s" % ("window", "cycles", "first", "from, to (ns)", "pF/cycle", "mW")
    header += "".join(" %10s" % name for name, _ in GROUPS) + " %10s" % "other"
    lines.append(header)
    for name, start, length, level in windows:
        low, high = (start_ps + start * period_ps) / 1e3, (start_ps + (start + length) * period_ps) / 1e3
        parts = [part[start:start + length].mean() for part in by_group]
        lines.append("%-8s %8d %8d %9.1f, %9.1f %9.2f %7.2f" % (
            name, length, start, low, high, level, level * 1e-12 * volts2 / 2 / (period_ps * 1e-12) * 1e3)
            + "".join(" %10.2f" % part for part in parts))
    lines.append("")
    lines.append("Each peak over the mean: %s" % ", ".join(
        "%s %.3f" % (name, level / mean) for name, _, _, level in windows[1:]))

    # Activity and macro accesses of each window
    try:
        for name, start, length, _ in windows:
            low, high = start * period_ps, (start + length) * period_ps
            toggles, duty = changes.in_window(low, high)
            with open(os.path.join(arguments.out, "%s.activity" % name), "w") as handle:
                handle.write("# %.3f %.3f\n" % ((start_ps + low) / 1e3, (start_ps + high) / 1e3))
                for index, text in enumerate(names):
                    for net in text.split("\n"):
                        if net in nets:
                            handle.write("%s\t%d\t%.6f\n" % (net, toggles[index], duty[index]))
            counts = macro_counts(changes, bit_index, cells, pins, liberties, low, high)
            with open(os.path.join(arguments.out, "%s.macros" % name), "w") as handle:
                handle.write("instance\tcell\tedges\treads\twrites\ttraced_w\n")
                for instance, row in counts.items():
                    handle.write("%s\t%s\t%d\t%d\t%d\t%.6e\n" % (instance, row["cell"], row["edges"], row["reads"],
                                                               row["writes"], row["traced_w"]))
            lines.append("%-8s macro accesses: %d reads and %d writes in %d cycles, traced %.3f mW" % (
                name, sum(row["reads"] for row in counts.values()), sum(row["writes"] for row in counts.values()),
                length, sum(row["traced_w"] for row in counts.values()) * 1e3))
    except Unreadable as error:
        lines.append("PEAK IR ERROR: %s" % error)
        with open(report_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(lines[-1], file=sys.stderr)
        return 2

    with open(os.path.join(arguments.out, "windows.tsv"), "w") as handle:
        handle.write("window\tfirst_cycle\tcycles\tfrom_ns\tto_ns\tswitched_pf\n")
        for name, start, length, level in windows:
            handle.write("%s\t%d\t%d\t%.3f\t%.3f\t%.4f\n" % (name, start, length, (start_ps + start * period_ps) / 1e3,
                                                           (start_ps + (start + length) * period_ps) / 1e3, level))
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
