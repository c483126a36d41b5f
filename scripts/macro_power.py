#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

CLOCK_PIN = "A_CLK"
STATE_PINS = ("A_MEN", "A_WEN", "A_REN")   # bit order of the bench's state counts
READ, WRITE = (1, 0, 1), (1, 1, 0)
TOLERANCE = 0.02                           # of a macro's clock-pin figure, for the product rule


class Unreadable(Exception):
    pass


# BENCH COUNTS

def read_counts(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise Unreadable("%s: the bench run did not pass" % path)
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    macros = {}
    pattern = re.compile(r"ACCESS \S*?dut\.(\S+)\.u_access_count window (\S+) (\S+) edges (\d+) unknown (\d+) "
                         r"bist (\d+) states((?: \d+){8})$")
    for line in lines:
        if not line.startswith("ACCESS "):
            continue
        match = pattern.match(line)
        if not match:
            raise Unreadable("%s: cannot read the line %r" % (path, line))
        name = match.group(1)
        window = (float(match.group(2)), float(match.group(3)))
        edges, unknown, bist = (int(match.group(index)) for index in (4, 5, 6))
        states = [int(count) for count in match.group(7).split()]
        if unknown or bist:
            raise Unreadable("%s: %s has %d edges with an unknown enable and %d in BIST use in the window"
                             % (path, name, unknown, bist))
        if sum(states) != edges:
            raise Unreadable("%s: the states of %s add up to %d, not to its %d edges" % (path, name, sum(states), edges))
        macros[name] = {"window": window, "edges": edges,
                        "states": {tuple(int(bit) for bit in format(index, "03b")): count
                                   for index, count in enumerate(states)}}
    if not macros:
        raise Unreadable("%s has no ACCESS line" % path)
    return figures, macros


# LIBERTY

def liberty_groups(text, path):
    """Nested (kind, argument, attributes, children) groups of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = ("", "", {}, [])
    stack = [root]
    position = 0
    try:
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                stack.pop()
                position += 1
            elif tokens[position + 1] == ":":
                end = position + 2
                while tokens[end] not in (";", "}") and not (end > position + 2 and tokens[end + 1] in (":", "(")):
                    end += 1
                stack[-1][2][token] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1 if tokens[end] == ";" else end
            elif tokens[position + 1] == "(":
                end = tokens.index(")", position)
                argument = " ".join(tokens[position + 2:end]).strip('"')
                if end + 1 < len(tokens) and tokens[end + 1] == "{":
                    group = (token, argument, {}, [])
                    stack[-1][3].append(group)
                    stack.append(group)
                    position = end + 2
                else:
                    stack[-1][2][token] = argument
                    position = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
            else:
                raise Unreadable("%s: unexpected %r" % (path, token))
    except (IndexError, ValueError):
        raise Unreadable("%s cannot be read" % path)
    if len(stack) != 1:
        raise Unreadable("%s: unbalanced braces" % path)
    return root


def evaluate(expression, values, path):
    """Value of a Liberty when expression with !, &, |, parentheses and pin names."""
    tokens = re.findall(r"[!&|()]|[A-Za-z_][\w\[\]]*", expression)
    position = 0

    def term():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return not term()
        if token == "(":
            value = either()
            if tokens[position] != ")":
                raise Unreadable("%s: unbalanced when %r" % (path, expression))
            position += 1
            return value
        if token not in values:
            raise Unreadable("%s: when %r names %s, which the bench does not count" % (path, expression, token))
        return values[token]

    def both():
        nonlocal position
        value = term()
        while position < len(tokens) and tokens[position] == "&":
            position += 1
            value = term() and value
        return value

    def either():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] == "|":
            position += 1
            value = both() or value
        return value

    try:
        value = either()
    except IndexError:
        raise Unreadable("%s: cannot read when %r" % (path, expression))
    if position != len(tokens):
        raise Unreadable("%s: cannot read when %r" % (path, expression))
    return value


def scalar(group, kind, path):
    tables = [child for child in group[3] if child[0] == kind]
    if len(tables) != 1 or "values" not in tables[0][2]:
        raise Unreadable("%s: internal_power of %s without one %s" % (path, CLOCK_PIN, kind))
    values = [float(value) for value in re.findall(r"[-+0-9.eE]+", tables[0][2]["values"])]
    if len(values) != 1:
        raise Unreadable("%s: %s of %s is a table, not a scalar" % (path, kind, CLOCK_PIN))
    return values[0]


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    root = liberty_groups(text, path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise Unreadable("%s: expected one library" % path)
    library = libraries[0]
    units = library[2]
    if units.get("capacitive_load_unit", "").replace(" ", "") != "1,pf" or units.get("voltage_unit") != "1V":
        raise Unreadable("%s: internal power is priced in pJ, which needs 1 pF and 1 V units" % path)
    if units.get("leakage_power_unit") != "1nW":
        raise Unreadable("%s: leakage_power_unit is not 1nW" % path)
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise Unreadable("%s: expected one cell" % path)
    cell = cells[0]
    if "cell_leakage_power" not in cell[2]:
        raise Unreadable("%s: no cell_leakage_power" % path)
    clocks = [group for group in cell[3] if group[0] == "pin" and group[1] == CLOCK_PIN]
    if len(clocks) != 1:
        raise Unreadable("%s: no pin %s" % (path, CLOCK_PIN))

    energies = {}
    conditions = {}
    groups = [group for group in clocks[0][3] if group[0] == "internal_power"]
    for index in range(8):
        state = tuple(int(bit) for bit in format(index, "03b"))
        values = dict(zip(STATE_PINS, (bool(bit) for bit in state)))
        matching = [group for group in groups if "when" in group[2] and evaluate(group[2]["when"], values, path)]
        if len(matching) != 1:
            raise Unreadable("%s: %d internal_power groups of %s hold in the state %s"
                             % (path, len(matching), CLOCK_PIN, state_text(state)))
        group = matching[0]
        # One rising and one falling edge a cycle
        energies[state] = scalar(group, "rise_power", path) + scalar(group, "fall_power", path)
        conditions[state] = group[2]["when"]
    return {"cell": cell[1], "path": path, "library": library[1], "energies": energies, "conditions": conditions,
            "leakage_w": float(cell[2]["cell_leakage_power"]) * 1e-9}


def state_text(state):
    return " & ".join(("" if bit else "!") + pin for pin, bit in zip(STATE_PINS, state))


# SIGN-OFF RUN

def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    instances = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unreadable("%s: unexpected columns %s" % (path, header))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                instances[fields[0]] = (fields[1], *(float(field) for field in fields[2:6]))
            except (IndexError, ValueError):
                raise Unreadable("%s: cannot read line %d" % (path, number))
    return instances


def read_activity(run, names):
    """Density and duty of the clock and enable pins of the named macros, as sign-off set them."""
    path = os.path.join(run, "activity", "activity.tcl")
    wanted = {"%s.%s" % (name, pin) for name in names for pin in (CLOCK_PIN,) + STATE_PINS}
    found = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    pattern = re.compile(r'set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
    with handle:
        for line in handle:
            if "u_macro" not in line:
                continue
            match = pattern.match(line.rstrip("\n"))
            if match:
                pin = match.group(1).replace("\\", "")
                if pin in wanted:
                    found[pin] = (float(match.group(2)), float(match.group(3)))
    missing = sorted(wanted - set(found))
    if missing:
        raise Unreadable("%s has no activity for %s" % (path, ", ".join(missing[:4])))
    return found


def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        if name not in figures:
            raise Unreadable("%s has no %s figure" % (path, name))
    return report


# PRICING

def price(figures, macros, liberties, instances, activity, report):
    window = {tuple(macro["window"]) for macro in macros.values()}
    if len(window) != 1:
        raise Unreadable("the macros were counted over different windows")
    start, end = window.pop()
    for name, value in (("overlap_start_ns", start), ("overlap_end_ns", end)):
        if name not in figures:
            raise Unreadable("the bench run prints no %s" % name)
        if abs(figures[name] - value) > 0.001:
            raise Unreadable("the count window %.3f to %.3f ns is not the run's %s %.3f" % (start, end, name, figures[name]))
    seconds = (end - start) * 1e-9
    if abs(report["figures"]["workload_ns"] - (end - start)) > 0.01:
        raise Unreadable("sign-off's workload_ns %.3f is not the count window of %.3f ns"
                         % (report["figures"]["workload_ns"], end - start))

    named = {name for name, fields in instances.items() if fields[0] in liberties}
    if named != set(macros):
        raise Unreadable("macros in sign-off's table but not counted: %s; counted but not in the table: %s"
                         % (", ".join(sorted(named - set(macros))) or "none", ", ".join(sorted(set(macros) - named)) or "none"))

    rows = []
    for name in sorted(macros):
        cell, internal, switching, leakage, total = instances[name]
        liberty = liberties[cell]
        states = macros[name]["states"]
        access_j = sum(count * liberty["energies"][state] * 1e-12 for state, count in states.items())
        traced = access_j / seconds + liberty["leakage_w"]

        # Sign-off prices each when condition of the clock pin at its probability, taken as the
        # product of the enables' duties as though they were independent.
        density, _ = activity["%s.%s" % (name, CLOCK_PIN)]
        duties = [activity["%s.%s" % (name, pin)][1] for pin in STATE_PINS]
        product = 0.0
        for state, energy in liberty["energies"].items():
            probability = 1.0
            for duty, bit in zip(duties, state):
                probability *= duty if bit else 1.0 - duty
            product += energy * 1e-12 * probability * density / 2
        rows.append({"name": name, "cell": cell, "edges": macros[name]["edges"],
                     "reads": states[READ], "writes": states[WRITE],
                     "others": sum(count for state, count in states.items()
                                   if state not in (READ, WRITE) and liberty["energies"][state]),
                     "read_pj": liberty["energies"][READ], "write_pj": liberty["energies"][WRITE],
                     "leakage_w": liberty["leakage_w"], "access_w": access_j / seconds, "traced_w": traced,
                     "signoff_w": total, "signoff_internal_w": internal, "product_w": product,
                     "duties": duties,
                     # Sign-off's own power of the other pins and the leakage stay, and the clock
                     # pin's share is replaced by the counted accesses.
                     "corrected_w": total - product + access_j / seconds})
    return start, end, rows


def cause_holds(row):
    """The product rule gives sign-off's internal power of the macro, less its other pins."""
    return row["product_w"] <= row["signoff_internal_w"] * (1 + TOLERANCE) + 1e-9 and \
        row["signoff_internal_w"] - row["product_w"] <= max(TOLERANCE * row["product_w"], 2e-5)


# OUTPUT

def short_name(name):
    return name.replace(".u_sram.u_macro", "").replace(".u_macro", "")


def report_lines(arguments, start, end, rows, liberties, report):
    cycles = rows[0]["edges"]
    lines = ["Macro power in the workload window", ""]
    lines.append("bench run      %s" % arguments.counts)
    lines.append("window         %.3f to %.3f ns, %d edges of A_CLK" % (start, end, cycles))
    lines.append("sign-off run   %s (%s)" % (arguments.run, arguments.run_name or "unnamed"))
    lines.append("sign-off       power_mw %.2f, macro_power_mw %.3f" % (
        report["figures"]["power_mw"], report["figures"]["macro_power_mw"]))
    for liberty in liberties.values():
        lines.append("liberty        %s (library %s)" % (liberty["path"], liberty["library"]))
        for state in (READ, WRITE):
            lines.append("               %s: %s %s, %.4f pJ" % (liberty["cell"], CLOCK_PIN, liberty["conditions"][state],
                                                              liberty["energies"][state]))
        lines.append("               %s: cell_leakage_power %.1f nW" % (liberty["cell"], liberty["leakage_w"] * 1e9))
    lines.append("")
    lines.append("%-28s %6s %6s %6s %8s %8s %9s %9s %9s %9s  %s" % (
        "macro", "reads", "writes", "other", "read pJ", "write pJ", "traced", "sign-off", "product", "corrected",
        "duty MEN WEN REN"))
    for row in rows:
        lines.append("%-28s %6d %6d %6d %8.2f %8.2f %9.4f %9.4f %9.4f %9.4f  %.4f %.4f %.4f" % (
            short_name(row["name"]), row["reads"], row["writes"], row["others"], row["read_pj"], row["write_pj"],
            row["traced_w"] * 1e3, row["signoff_w"] * 1e3, row["product_w"] * 1e3, row["corrected_w"] * 1e3,
            *row["duties"]))
    traced = sum(row["traced_w"] for row in rows)
    lines.append("%-28s %6d %6d %6d %8s %8s %9.4f %9.4f %9.4f %9.4f" % (
        "total", sum(row["reads"] for row in rows), sum(row["writes"] for row in rows),
        sum(row["others"] for row in rows), "", "", traced * 1e3, sum(row["signoff_w"] for row in rows) * 1e3,
        sum(row["product_w"] for row in rows) * 1e3, sum(row["corrected_w"] for row in rows) * 1e3))
    lines.append("")
    lines.append("All power in mW. traced: the counted accesses at the Liberty's energy of each state, and leakage.")
    lines.append("product: the A_CLK energy of each state at the product of the enables' duties in sign-off's")
    lines.append("activity, as though the enables were independent. corrected: sign-off's figure with product")
    lines.append("replaced by the counted accesses, which the grid run takes.")
    lines.append("")
    # power_mw holds the added macro power too, which the traced figure replaces.
    added = sum(row["corrected_w"] - row["signoff_w"] - row.get("added_w", 0.0) for row in rows)
    lines.append("power_mw with the traced macros %.2f (%+.2f)" % (report["figures"]["power_mw"] + added * 1e3, added * 1e3))
    apart = [row for row in rows if not cause_holds(row)]
    for row in apart:
        lines.append("product rule misses %s: product %.4f mW, sign-off internal %.4f mW"
                     % (row["name"], row["product_w"] * 1e3, row["signoff_internal_w"] * 1e3))
    # Sign-off charges each instance its own figure and the power that [power] macro_mw adds.
    short = [row for row in rows if row["signoff_w"] + row["added_w"] < row["traced_w"]]
    if any(row["added_w"] for row in rows):
        lines.append("")
        lines.append("%-28s %9s %9s %9s %9s" % ("macro", "sign-off", "added", "charged", "traced"))
        for row in rows:
            lines.append("%-28s %9.4f %9.4f %9.4f %9.4f" % (
                short_name(row["name"]), row["signoff_w"] * 1e3, row["added_w"] * 1e3,
                (row["signoff_w"] + row["added_w"]) * 1e3, row["traced_w"] * 1e3))
        charged = sum(row["signoff_w"] + row["added_w"] for row in rows)
        lines.append("sign-off charges the macros %.2f mW, %.2f mW over the traced %.2f mW" % (
            charged * 1e3, (charged - traced) * 1e3, traced * 1e3))
    for row in short:
        lines.append("sign-off charges %s %.4f mW, under its traced %.4f mW"
                     % (row["name"], (row["signoff_w"] + row["added_w"]) * 1e3, row["traced_w"] * 1e3))
    if apart or short:
        lines.append("MACRO POWER FAIL: the product rule does not give sign-off's figure of %d macros, "
                     "and sign-off charges %d under their traced power" % (len(apart), len(short)))
    else:
        lines.append("MACRO POWER PASS: %d macros traced, %.2f mW against sign-off's %.2f mW, and the product rule "
                     "gives sign-off's clock-pin figure of each" % (len(rows), traced * 1e3,
                                                                   report["figures"]["macro_power_mw"]))
    return lines, not apart and not short


def excerpt_lines(arguments, start, end, rows):
    lines = [".. Generated by make macro-power (scripts/macro_power.py) from the bench run and sign-off run %s. "
             "Do not edit." % (arguments.run_name or "unnamed"), ""]
    lines.append("Accesses of each macro from %.3f to %.3f ns (%d ``core_clk`` cycles), priced at the typical corner."
                 % (start, end, rows[0]["edges"]))
    lines.append("")
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    for cells in (["macro", "reads", "writes", "pJ a read", "pJ a write", "traced (mW)", "sign-off (mW)"],):
        lines.append("   * - " + cells[0])
        lines.extend("     - " + cell for cell in cells[1:])
    for row in rows:
        cells = ["``%s``" % short_name(row["name"]), "{:,}".format(row["reads"]), "{:,}".format(row["writes"]),
                 "%.2f" % row["read_pj"], "%.2f" % row["write_pj"], "%.3f" % (row["traced_w"] * 1e3),
                 "%.3f" % (row["signoff_w"] * 1e3)]
        lines.append("   * - " + cells[0])
        lines.extend("     - " + cell for cell in cells[1:])
    cells = ["total", "{:,}".format(sum(row["reads"] for row in rows)), "{:,}".format(sum(row["writes"] for row in rows)),
             "", "", "%.2f" % (sum(row["traced_w"] for row in rows) * 1e3),
             "%.2f" % (sum(row["signoff_w"] for row in rows) * 1e3)]
    lines.append("   * - " + cells[0])
    lines.extend(("     - " + cell).rstrip() for cell in cells[1:])
    return lines


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Price the counted accesses of each macro in the workload window "
                                                 "from its Liberty, next to sign-off's figure.")
    parser.add_argument("counts", help="log of the bench run with the ACCESS lines of tb/macro_access_count.sv")
    parser.add_argument("--run", required=True, help="sign-off out folder with report.json, power/ and activity/")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of each macro")
    parser.add_argument("--run-name", default="", help="the sign-off run's name in runs/")
    parser.add_argument("--report", required=True)
    parser.add_argument("--power", help="instance power for the grid run: sign-off's, with the macros corrected")
    parser.add_argument("--signoff-power", help="instance power for the grid run, sign-off's as it is")
    parser.add_argument("--excerpt", help="reStructuredText table for doc/power/")
    parser.add_argument("--added", nargs="*", default=[], metavar="MACRO=MW",
                        help="power that sign-off adds to each instance of a macro ([power] macro_mw)")
    arguments = parser.parse_args()
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    for path in (arguments.report, arguments.power, arguments.signoff_power, arguments.excerpt):
        if path and os.path.exists(path):
            os.remove(path)

    try:
        figures, macros = read_counts(arguments.counts)
        liberties = {}
        for path in arguments.liberty:
            liberty = read_liberty(path)
            liberties[liberty["cell"]] = liberty
        instances = read_instances(arguments.run)
        report = read_report(arguments.run)
        activity = read_activity(arguments.run, macros)
        added = {}
        for item in arguments.added:
            cell, _, value = item.partition("=")
            if cell not in liberties:
                raise Unreadable("added power for %s, which is no macro given a Liberty" % cell)
            try:
                added[cell] = float(value) * 1e-3
            except ValueError:
                raise Unreadable("cannot read the added power %s" % item)
        start, end, rows = price(figures, macros, liberties, instances, activity, report)
        for row in rows:
            row["added_w"] = added.get(row["cell"], 0.0)
        lines, passed = report_lines(arguments, start, end, rows, liberties, report)
    except Unreadable as error:
        message = "MACRO POWER ERROR: %s" % error
        with open(arguments.report, "w") as handle:
            handle.write(message + "\n")
        print(message, file=sys.stderr)
        return 2

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    corrected = {row["name"]: row["corrected_w"] for row in rows}
    charged = {row["name"]: row["signoff_w"] + row["added_w"] for row in rows}
    for path, table in ((arguments.power, corrected), (arguments.signoff_power, charged)):
        if path:
            with open(path, "w") as handle:
                for name, fields in instances.items():
                    watts = table.get(name, fields[4])
                    if watts > 0:
                        handle.write("%s\t%.6e\n" % (name, watts))
    if arguments.excerpt:
        with open(arguments.excerpt, "w") as handle:
            handle.write("\n".join(excerpt_lines(arguments, start, end, rows)) + "\n")
    print(lines[-1])
    print("report: %s" % arguments.report)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
