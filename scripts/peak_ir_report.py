#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import macro_ir  # noqa: E402
from peak_ir_tables import COLUMNS, Unreadable, read_table  # noqa: E402

WINDOW_COLUMNS = ["window", "first_cycle", "cycles", "from_ns", "to_ns", "switched_pf"]
# Our power of the whole window may lie this share from sign-off's instance table.
REFERENCE_SHARE = 0.02


def read_windows(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    if not lines or lines[0].split("\t") != WINDOW_COLUMNS:
        raise Unreadable("%s: unexpected columns" % path)
    windows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            windows.append({"name": fields[0], "first": int(fields[1]), "cycles": int(fields[2]),
                            "from_ns": float(fields[3]), "to_ns": float(fields[4]), "switched_pf": float(fields[5])})
        except (IndexError, ValueError):
            raise Unreadable("%s: cannot read line %d" % (path, number))
    if not windows or windows[0]["name"] != "mean":
        raise Unreadable("%s: the whole window must come first" % path)
    return windows


def read_places(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    places = {}
    with handle:
        if handle.readline().rstrip("\n").split("\t") != ["instance", "x_um", "y_um"]:
            raise Unreadable("%s: unexpected columns" % path)
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                places[fields[0]] = (float(fields[1]), float(fields[2]))
            except (IndexError, ValueError):
                raise Unreadable("%s: cannot read line %d" % (path, number))
    return places


def read_charged(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    watts = {}
    with handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            try:
                watts[fields[0]] = float(fields[1])
            except (IndexError, ValueError):
                raise Unreadable("%s: cannot read line %d" % (path, number))
    return watts


def worst(folder, net, nominal, drawing):
    try:
        return macro_ir.worst_drop(os.path.join(folder, "%s.voltage.csv" % net), nominal, drawing)
    except macro_ir.Unreadable as error:
        raise Unreadable(str(error))


def main():
    parser = argparse.ArgumentParser(description="Worst static drop of the grid at the power of the peak windows, "
                                                 "against the limit at workload power and at 1.25 times it.")
    parser.add_argument("--dir", required=True, help="folder of the windows' tables and grid solutions")
    parser.add_argument("--windows", required=True, help="windows.tsv of the activity run")
    parser.add_argument("--reference", required=True, help="sign-off's instance power of the whole window")
    parser.add_argument("--places", required=True)
    parser.add_argument("--lanes", required=True, help="name prefix of the correlator lanes")
    parser.add_argument("--supply", nargs="+", required=True, metavar="NET=VOLTS")
    parser.add_argument("--budget-mv", type=float, required=True, help="drop allowed at 1.25 times the power")
    parser.add_argument("--factor", type=float, default=1.25)
    parser.add_argument("--run", default="")
    parser.add_argument("--run-name", default="")
    parser.add_argument("--report", required=True)
    parser.add_argument("--excerpt")
    arguments = parser.parse_args()
    for path in (arguments.report, arguments.excerpt):
        if path and os.path.exists(path):
            os.remove(path)
    scales = (1.0, arguments.factor)
    limits = {scale: arguments.budget_mv * scale / arguments.factor for scale in scales}

    try:
        supplies = {}
        for text in arguments.supply:
            name, _, volts = text.partition("=")
            try:
                supplies[name] = float(volts)
            except ValueError:
                raise Unreadable("cannot read the supply %r" % text)
        windows = read_windows(arguments.windows)
        reference = read_table(arguments.reference, COLUMNS)
        places = read_places(arguments.places)
        lanes = [name for name in places if name.startswith(arguments.lanes)]
        if not lanes:
            raise Unreadable("no instance of %s is placed" % arguments.lanes)
        # The band is taken from the 2nd to the 98th percentile of the lane cells, since repair
        # buffers of a lane can stand far from it.
        xs = sorted(places[name][0] for name in lanes)
        ys = sorted(places[name][1] for name in lanes)
        low, high = len(lanes) * 2 // 100, len(lanes) * 98 // 100
        band = (xs[low], xs[high], ys[low], ys[high])

        for window in windows:
            name = window["name"]
            power = read_table(os.path.join(arguments.dir, "%s.power" % name), COLUMNS)
            charged = read_charged(os.path.join(arguments.dir, "%s.x1.00.tsv" % name))
            missing = set(charged) - set(places)
            if missing:
                raise Unreadable("%d instances of %s have no place, such as %s" % (len(missing), name, sorted(missing)[0]))
            window["cells_mw"] = sum(row[4] for row in power.values()) * 1e3
            window["charged_mw"] = sum(charged.values()) * 1e3
            window["lanes_mw"] = sum(row[4] for instance, row in power.items() if instance.startswith(arguments.lanes)) * 1e3
            window["band_mw"] = sum(watts for instance, watts in charged.items()
                                    if band[0] <= places[instance][0] <= band[1] and band[2] <= places[instance][1] <= band[3]) * 1e3
            macros = read_table(os.path.join(arguments.dir, "%s.macros.tsv" % name),
                                ["instance", "cell", "own_w", "added_w", "traced_w", "charged_w"])
            window["macros_mw"] = sum(row[4] for row in macros.values()) * 1e3
            window["traced_mw"] = sum(row[3] for row in macros.values()) * 1e3
            drawing = {instance for instance, watts in charged.items() if watts > 0}
            window["drops"] = {}
            for scale in scales:
                folder = os.path.join(arguments.dir, "ir-%s-x%.2f" % (name, scale))
                for net, nominal in supplies.items():
                    window["drops"][(net, scale)] = worst(folder, net, nominal, drawing)
    except Unreadable as error:
        message = "PEAK IR ERROR: %s" % error
        with open(arguments.report, "w") as handle:
            handle.write(message + "\n")
        print(message, file=sys.stderr)
        return 2

    mean = windows[0]
    reference_mw = sum(row[4] for row in reference.values()) * 1e3
    lines = ["Static drop of the peak windows", ""]
    lines.append("sign-off run   %s (%s)" % (arguments.run, arguments.run_name or "unnamed"))
    lines.append("workload       %.3f to %.3f ns, %d cycles" % (mean["from_ns"], mean["to_ns"], mean["cycles"]))
    lines.append("cell power     %.2f mW in our run of the whole window, %.2f mW in sign-off's instance table (%+.1f%%)"
                 % (mean["cells_mw"], reference_mw, 100 * (mean["cells_mw"] / reference_mw - 1)))
    lines.append("lane band      x %.1f to %.1f um, y %.1f to %.1f um (2nd to 98th percentile of the %d lane cells)"
                 % (band + (len(lanes),)))
    lines.append("limit          %.2f mV at %.2f times the power, %.2f mV at 1.00" % (
        arguments.budget_mv, arguments.factor, limits[1.0]))
    lines.append("")
    lines.append("%-8s %6s %11s %9s %9s %8s %9s %9s %9s %9s" % (
        "window", "cycles", "from ns", "cells mW", "charged", "of mean", "lanes mW", "band mW", "macros", "traced"))
    for window in windows:
        lines.append("%-8s %6d %11.1f %9.2f %9.2f %8.3f %9.2f %9.2f %9.2f %9.2f" % (
            window["name"], window["cycles"], window["from_ns"], window["cells_mw"], window["charged_mw"],
            window["charged_mw"] / mean["charged_mw"], window["lanes_mw"], window["band_mw"], window["macros_mw"],
            window["traced_mw"]))
    lines.append("")
    lines.append("%-8s %-4s %10s %10s %9s  %s" % ("window", "net", "1.00 (mV)", "%.2f (mV)" % arguments.factor,
                                                  "of limit", "worst instance at %.2f" % arguments.factor))
    failures = []
    for window in windows:
        for net in supplies:
            drops = [window["drops"][(net, scale)] for scale in scales]
            lines.append("%-8s %-4s %10.2f %10.2f %8.1f%%  %s (%.1f, %.1f)" % (
                window["name"], net, drops[0][0], drops[1][0], 100 * drops[1][0] / limits[arguments.factor], *drops[1][1:]))
            for scale, drop in zip(scales, drops):
                if drop[0] > limits[scale]:
                    failures.append("%s %s: %.2f mV at %.2f times, over the limit of %.2f mV"
                                    % (window["name"], net, drop[0], scale, limits[scale]))
    if abs(mean["cells_mw"] / reference_mw - 1) > REFERENCE_SHARE:
        failures.append("our power of the whole window, %.2f mW, is more than %.0f%% from sign-off's %.2f mW"
                        % (mean["cells_mw"], 100 * REFERENCE_SHARE, reference_mw))
    lines.append("")
    lines.append("cells: our analysis of the window, macros at their own figure. charged: macros at their own figure")
    lines.append("with sign-off's added power, or at their traced power where that is higher; the grid takes it.")
    lines.append("Drops at instances that draw power.")
    lines.extend(failures)
    worst_window = max(windows, key=lambda window: max(drop[0] for drop in window["drops"].values()))
    worst_drop = max(worst_window["drops"].items(), key=lambda item: item[1][0])
    if failures:
        lines.append("PEAK IR FAIL: %d problems" % len(failures))
    else:
        lines.append("PEAK IR PASS: worst %.2f mV on %s at %.2f times the %s window's %.2f mW, against %.2f mV" % (
            worst_drop[1][0], worst_drop[0][0], worst_drop[0][1], worst_window["name"], worst_window["charged_mw"],
            limits[worst_drop[0][1]]))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    if arguments.excerpt:
        text = [".. Generated by make peak-ir (scripts/peak_ir_report.py) from sign-off run %s. Do not edit."
                % (arguments.run_name or "unnamed"), ""]
        text.append("Windows of the workload from %.1f to %.1f ns (%d cycles of ``core_clk``), power with the macros "
                    "charged as the grid takes them, and the worst drop of each rail at 1.00 and %.2f times that power."
                    % (mean["from_ns"], mean["to_ns"], mean["cycles"], arguments.factor))
        text.extend(["", ".. list-table::", "   :header-rows: 1", ""])
        rows = [["window", "cycles", "from (ns)", "power (mW)", "of the mean", "lanes (mW)"]
                + ["%s at %.2f (mV)" % (net, scale) for scale in scales for net in supplies]]
        for window in windows:
            rows.append([window["name"], "%d" % window["cycles"], "%.1f" % window["from_ns"],
                         "%.2f" % window["charged_mw"], "%.3f" % (window["charged_mw"] / mean["charged_mw"]),
                         "%.2f" % window["lanes_mw"]]
                        + ["%.2f" % window["drops"][(net, scale)][0] for scale in scales for net in supplies])
        for row in rows:
            text.append("   * - " + row[0])
            text.extend("     - " + cell for cell in row[1:])
        with open(arguments.excerpt, "w") as handle:
            handle.write("\n".join(text) + "\n")

    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
