#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
# Our solution at sign-off's own power must not fall below sign-off's drop by more than the first,
# nor exceed it by more than the second share. Our feed is the drawn pin, 30 by 10 um, which gives
# a little more drop than sign-off's feed around each point of [power] sources.
BELOW_MV = 0.05
ABOVE = 0.10


class Unreadable(Exception):
    pass


def read_power(path):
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


def worst_drop(path, nominal, drawing):
    """Largest departure from the nominal at an instance that draws power, in mV, with its place."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    worst = None
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != VOLTAGE_COLUMNS:
            raise Unreadable("%s: unexpected columns %s" % (path, header))
        for number, row in enumerate(reader, start=2):
            if row and row[0] not in drawing:
                continue
            try:
                drop = abs(float(row[5]) - nominal) * 1e3
                place = (row[0], float(row[3]), float(row[4]))
            except (IndexError, ValueError):
                raise Unreadable("%s: cannot read line %d" % (path, number))
            if worst is None or drop > worst[0]:
                worst = (drop, *place)
    if worst is None:
        raise Unreadable("%s has no instance" % path)
    return worst


def signoff_drops(run):
    path = os.path.join(run, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.search(r"([0-9.]+) mV at (\S+)", item.get("text", ""))
        if item.get("name", "").startswith("drop/") and match:
            drops[item["name"].split("/", 1)[1]] = (float(match.group(1)), match.group(2))
    if not drops:
        raise Unreadable("%s has no drop under ir" % path)
    if "power_mw" not in report.get("figures", {}):
        raise Unreadable("%s has no power_mw figure" % path)
    return drops, report["figures"]["power_mw"]


def main():
    parser = argparse.ArgumentParser(description="Worst static drop of our grid runs with sign-off's power and with "
                                                 "the traced macro power, against the limit.")
    parser.add_argument("run", help="sign-off out folder whose report.json gives its drop of each net")
    parser.add_argument("--baseline", required=True, help="folder of NET.voltage.csv solved at sign-off's power")
    parser.add_argument("--traced", required=True, help="folder of NET.voltage.csv solved at the traced power")
    parser.add_argument("--baseline-power", required=True, help="instance power of the baseline run")
    parser.add_argument("--traced-power", required=True, help="instance power of the traced run")
    parser.add_argument("--supply", nargs="+", required=True, metavar="NET=VOLTS")
    parser.add_argument("--limit-mv", type=float, required=True, help="drop allowed at workload power")
    parser.add_argument("--run-name", default="")
    parser.add_argument("--report", required=True)
    parser.add_argument("--excerpt")
    arguments = parser.parse_args()
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    for path in (arguments.report, arguments.excerpt):
        if path and os.path.exists(path):
            os.remove(path)

    try:
        supplies = {}
        for text in arguments.supply:
            name, _, volts = text.partition("=")
            try:
                supplies[name] = float(volts)
            except ValueError:
                raise Unreadable("cannot read the supply %r" % text)
        drops, signoff_mw = signoff_drops(arguments.run)
        if set(drops) != set(supplies):
            raise Unreadable("sign-off judged %s, and the supplies are %s" % (sorted(drops), sorted(supplies)))
        baseline_watts = read_power(arguments.baseline_power)
        traced_watts = read_power(arguments.traced_power)
        baseline_mw = sum(baseline_watts.values()) * 1e3
        traced_mw = sum(traced_watts.values()) * 1e3
        results = {}
        for net, nominal in sorted(supplies.items()):
            results[net] = {kind: worst_drop(os.path.join(folder, "%s.voltage.csv" % net), nominal, watts)
                            for kind, folder, watts in (("baseline", arguments.baseline, baseline_watts),
                                                        ("traced", arguments.traced, traced_watts))}
    except Unreadable as error:
        message = "MACRO IR ERROR: %s" % error
        with open(arguments.report, "w") as handle:
            handle.write(message + "\n")
        print(message, file=sys.stderr)
        return 2

    lines = ["Static drop with the traced macro power", ""]
    lines.append("sign-off run   %s (%s), %.2f mW" % (arguments.run, arguments.run_name or "unnamed", signoff_mw))
    lines.append("baseline       %s, %.2f mW of instance power" % (arguments.baseline, baseline_mw))
    lines.append("traced         %s, %.2f mW of instance power" % (arguments.traced, traced_mw))
    lines.append("limit          %.2f mV at workload power; the baseline may lie %.2f mV under sign-off's drop "
                 "and %.0f%% over it" % (arguments.limit_mv, BELOW_MV, 100 * ABOVE))
    lines.append("")
    lines.append("%-5s %10s %10s %10s %8s  %s" % ("net", "sign-off", "baseline", "traced", "of limit", "worst traced instance"))
    failures = []
    for net, result in results.items():
        signoff, _ = drops[net]
        baseline, traced = result["baseline"], result["traced"]
        lines.append("%-5s %10.2f %10.2f %10.2f %7.1f%%  %s (%.1f, %.1f)" % (
            net, signoff, baseline[0], traced[0], 100 * traced[0] / arguments.limit_mv, *traced[1:]))
        if not signoff - BELOW_MV <= baseline[0] <= signoff * (1 + ABOVE):
            failures.append("%s: our baseline drop %.2f mV is too far from sign-off's %.2f mV" % (net, baseline[0], signoff))
        if traced[0] > arguments.limit_mv:
            failures.append("%s: %.2f mV over the limit of %.2f mV" % (net, traced[0], arguments.limit_mv))
    lines.append("")
    lines.append("Drops in mV at workload power, at instances that draw power.")
    lines.extend(failures)
    if failures:
        lines.append("MACRO IR FAIL: %d problems" % len(failures))
    else:
        lines.append("MACRO IR PASS: worst %.2f mV at %.2f mW against %.2f mV" % (
            max(result["traced"][0] for result in results.values()), traced_mw, arguments.limit_mv))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    if arguments.excerpt:
        rows = [["rail", "sign-off (mV)", "our run at sign-off's power (mV)", "with traced macros (mV)",
                 "of the limit", "worst instance"]]
        for net, result in results.items():
            rows.append([net, "%.2f" % drops[net][0], "%.2f" % result["baseline"][0], "%.2f" % result["traced"][0],
                         "%.1f%%" % (100 * result["traced"][0] / arguments.limit_mv),
                         "``%s``" % result["traced"][1]])
        text = [".. Generated by make macro-ir (scripts/macro_ir.py) from sign-off run %s. Do not edit."
                % (arguments.run_name or "unnamed"), ""]
        text.append("Static drop at %.2f mW, sign-off's %.2f mW with the macros at their traced power, against %.2f mV."
                    % (traced_mw, signoff_mw, arguments.limit_mv))
        text.extend(["", ".. list-table::", "   :header-rows: 1", ""])
        for row in rows:
            text.append("   * - " + row[0])
            text.extend("     - " + cell for cell in row[1:])
        with open(arguments.excerpt, "w") as handle:
            handle.write("\n".join(text) + "\n")

    print(lines[-1])
    print("report: %s" % arguments.report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
