#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import os
import re
import sys

import check_em
import signoff_config

TOLERANCE = 0.005                  # um, one manufacturing grid step
SHARE_SHOWN = 0.005                # groups below this share of the power join one row in the excerpt


class Unreadable(Exception):
    pass


# SIGN-OFF RUN

def read_json(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        raise Unreadable("cannot read %s: %s" % (path, error))


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))


def one(pattern, text, path, what):
    found = re.findall(pattern, text, re.MULTILINE)
    if len(found) != 1:
        raise Unreadable("%s: found %d lines of %s, expected one" % (path, len(found), what))
    return found[0]


def read_settings(config, variant):
    try:
        settings = signoff_config.load(config, variant)
    except signoff_config.ConfigError as error:
        raise Unreadable(str(error))
    if "power" not in settings:
        raise Unreadable("%s has no [power] table" % config)
    limits = settings.get("limits", {})
    if "ir_drop_pct" not in limits:
        raise Unreadable("neither %s nor its includes set [limits] ir_drop_pct" % config)
    return settings["power"], limits["ir_drop_pct"]


def read_window(run, report, power):
    figures = report["figures"]
    window = {}
    for key in ("from_ns", "to_ns"):
        name = power.get(key)
        if not name:
            raise Unreadable("[power] names no %s" % key)
        if "bench_%s" % name not in figures:
            raise Unreadable("%s/report.json has no bench figure %s, which [power] %s names" % (run, name, key))
        window[key] = (name, figures["bench_%s" % name])
    for figure in ("workload_ns", "power_mw"):
        if figure not in figures:
            raise Unreadable("%s/report.json has no %s figure" % (run, figure))

    # The activity run's command line holds the window and the period that it was given.
    path = os.path.join(run, "activity", "run.log.cmd")
    command = read_text(path)
    given = {key: float(one(r"\+so_%s=(\S+)" % key, command, path, "+so_" + key)) for key in ("from_ns", "to_ns")}
    window["period_ns"] = float(one(r"\+period_ns=(\S+)", command, path, "+period_ns"))
    window["test"] = one(r"\+test=(\S+)", command, path, "+test")
    window["given"] = given
    for key in ("from_ns", "to_ns"):
        if abs(given[key] - window[key][1]) > 0.001:
            raise Unreadable("the activity run counted from %s, where the bench figure %s is %s"
                             % (given[key], window[key][0], window[key][1]))
    return window


# POWER BY GROUP

def group_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree (clkbuf*, clkload*)"
    match = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", name)
    if match:
        return "top level %s*" % match.group(0)
    return "top level logic (_N_)"


def read_groups(run):
    path = os.path.join(run, "power", "instances.tsv")
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    groups = collections.defaultdict(lambda: {"instances": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                              "total": 0.0, "macros": 0.0, "macro_count": 0})
    macros = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != columns:
            raise Unreadable("%s: unexpected columns" % path)
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                watts = [float(value) for value in row[2:]]
                if not all(math.isfinite(value) for value in watts):
                    raise ValueError
            except ValueError:
                raise Unreadable("%s line %d cannot be read: %s" % (path, number, "\t".join(row)))
            group = groups[group_of(row[0])]
            group["instances"] += 1
            for key, value in zip(("internal", "switching", "leakage", "total"), watts):
                group[key] += value * 1000.0
            if row[1].startswith("RM_"):
                group["macros"] += watts[3] * 1000.0
                group["macro_count"] += 1
                macros.append((row[0], row[1], watts[3] * 1000.0))
    if not groups:
        raise Unreadable("%s lists no instance" % path)
    return groups, macros


# POWER BY RAIL

def read_rail(run, net, sources):
    log_path = os.path.join(run, "ir", "%s.log" % net)
    log = read_text(log_path)
    power_w = float(one(r"^Total power\s*:\s*(\S+)\s*W", log, log_path, "Total power"))
    supply = float(one(r"^Supply voltage\s*:\s*(\S+)\s*V", log, log_path, "Supply voltage"))

    # The solver's script holds each feed point as the box it was given.
    script_path = os.path.join(run, "ir", "%s.tcl" % net)
    script = read_text(script_path)
    listed = one(r"^set ::so::sources (.*)$", script, script_path, "set ::so::sources")
    boxes = [(layer, tuple(float(value) / 1000.0 for value in box))
             for layer, box in re.findall(r'\[list "(\w+)" \[list ((?:"-?\d+" ?){4})\]\]', listed)
             for box in [re.findall(r"-?\d+", box)]]
    if len(boxes) != len(sources):
        raise Unreadable("%s holds %d feed boxes, and [power] sources.%s %d points"
                         % (script_path, len(boxes), net, len(sources)))

    def feed(layer, x, y):
        for index, (box_layer, box) in enumerate(boxes):
            if layer == box_layer and box[0] - TOLERANCE <= x <= box[2] + TOLERANCE \
                    and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                return index
        return None

    # A feed's current is the sum over the resistors that leave its box.
    csv_path = os.path.join(run, "ir", "%s.current.csv" % net)
    taps = [0.0] * len(boxes)
    net_flow = [0.0] * len(boxes)
    try:
        handle = open(csv_path, newline="")
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (csv_path, error))
    with handle:
        reader = csv.reader(handle)
        if [column.strip() for column in next(reader, [])] != check_em.CURRENT_COLUMNS:
            raise Unreadable("%s: unexpected columns" % csv_path)
        for number, row in enumerate(reader, start=2):
            try:
                inside = feed(row[0].strip(), float(row[1]), float(row[2]))
                outside = feed(row[3].strip(), float(row[4]), float(row[5]))
                amperes = float(row[6])
            except (IndexError, ValueError):
                raise Unreadable("%s line %d cannot be read: %s" % (csv_path, number, ",".join(row)))
            if (inside is None) == (outside is None):
                continue
            index = inside if inside is not None else outside
            taps[index] += abs(amperes) * 1000.0
            net_flow[index] += (amperes if inside is not None else -amperes) * 1000.0
    for index, tap in enumerate(taps):
        if tap == 0.0:
            raise Unreadable("no resistor of %s leaves feed box %d of %s" % (csv_path, index + 1, net))
        if abs(abs(net_flow[index]) - tap) > 1e-6 * tap + 1e-9:
            raise Unreadable("current flows both ways across feed box %d of %s, so its sum is not the feed current"
                             % (index + 1, net))
    return {"net": net, "power_mw": power_w * 1000.0, "supply": supply, "taps": taps,
            "boxes": boxes, "log": log_path}


# NOTE

def added_power(power, macros):
    """The power in mW that [power] macro_mw adds to the macros, which power/instances.tsv leaves out."""
    return sum(float(power.get("macro_mw", {}).get(cell, 0.0)) for _, cell, _ in macros)


def note_lines(arguments, report, power, ir_limit_pct, window, groups, macros, rails):
    name = arguments.run_name or arguments.run
    figures = report["figures"]
    power_mw = figures["power_mw"]
    supply = max(rail["supply"] for rail in rails)
    lines = ["Workload of the power, IR and electromigration figures", ""]
    lines.append("sign-off run   %s (%s, signoff %s, %s)" % (name, arguments.run, report.get("version"),
                                                            report.get("verdict")))
    lines.append("bench run      +test=%s, [power] workload \"%s\" of %s" % (window["test"], power.get("workload"),
                                                                          arguments.config))
    lines.append("window         %.3f to %.3f ns, %.1f ns or %.0f core_clk cycles of %.2f ns" % (
        window["from_ns"][1], window["to_ns"][1], figures["workload_ns"], figures["workload_ns"] / window["period_ns"],
        window["period_ns"]))
    lines.append("               The bench prints them as FIGURE %s and FIGURE %s. [power] from_ns and to_ns name "
                 "those figures," % (window["from_ns"][0], window["to_ns"][0]))
    lines.append("               and sign-off gave them to its activity run (activity/run.log.cmd: +so_from_ns=%s "
                 "+so_to_ns=%s)." % (window["given"]["from_ns"], window["given"]["to_ns"]))
    for item in report["checks"]["power"].get("items", []):
        if item.get("name") == "total":
            lines.append("power          %s" % item.get("text"))
    for note in report["checks"]["power"].get("notes", []):
        lines.append("               %s" % note)
    lines.append("")

    lines.append("SIGN-OFF'S FIGURES (mW)")
    for figure in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                   "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"):
        if figure not in figures:
            raise Unreadable("%s/report.json has no %s figure" % (arguments.run, figure))
        lines.append("%-24s %9.3f" % (figure, figures[figure]))
    lines.append("")

    total = sum(group["total"] for group in groups.values())
    lines.append("POWER BY GROUP (mW, from power/instances.tsv of the run)")
    lines.append("%-36s %9s %9s %9s %9s %9s %7s %9s" % ("group", "instances", "internal", "switching", "leakage",
                                                       "total", "share", "macros"))
    for key, group in sorted(groups.items(), key=lambda entry: (-entry[1]["total"], entry[0])):
        lines.append("%-36s %9d %9.3f %9.3f %9.4f %9.3f %6.2f%% %9.3f" % (
            key, group["instances"], group["internal"], group["switching"], group["leakage"], group["total"],
            100 * group["total"] / total, group["macros"]))
    lines.append("%-36s %9d %39s %9.3f" % ("total", sum(group["instances"] for group in groups.values()), "", total))
    lines.append("")
    added = added_power(power, macros)
    lines.append("The table is sign-off's own power of each instance, summed by the first part of its name, so it")
    lines.append("holds the run's activity, parasitics and corner. With the %.3f mW that [power] macro_mw adds to"
                 % added)
    lines.append("the macros, its total differs from power_mw by %.1e mW, which is rounding, and it is not an"
                 % abs(total + added - power_mw))
    lines.append("independent estimate. Cells that the flow added at the top level")
    lines.append("(clock tree, repair, hold and port buffers) are grouped by their name, not by the unit they serve.")
    lines.append("Clock gates and clock muxes stay in their units.")
    lines.append("")

    lines.append("MACROS (mW)")
    lines.append("%-40s %-34s %9s %9s" % ("instance", "cell", "own", "added"))
    for instance, cell, milliwatts in sorted(macros):
        lines.append("%-40s %-34s %9.3f %9.3f" % (instance, cell, milliwatts,
                                                  float(power.get("macro_mw", {}).get(cell, 0.0))))
    lines.append("%-75s %9.3f %9.3f   macro_power_mw %.3f" % ("total", sum(macro[2] for macro in macros), added,
                                                              figures["macro_power_mw"]))
    lines.append("")

    lines.append("POWER BY RAIL (from ir/NET.log and ir/NET.current.csv)")
    lines.append("%-5s %10s %8s %13s %15s   %s" % ("rail", "power mW", "factor", "current mA",
                                                  "x%.2f mA" % check_em.MARGIN, "feed currents mA, west to east"))
    for rail in rails:
        current = sum(rail["taps"])
        lines.append("%-5s %10.3g %8.3f %13.2f %15.2f   %s" % (
            rail["net"], rail["power_mw"], rail["power_mw"] / power_mw, current, current * check_em.MARGIN,
            " ".join("%.2f" % tap for tap in rail["taps"])))
    lines.append("")
    lines.append("Every rail carries the whole current, %.2f mW / %.2f V = %.2f mA at workload power. The feed"
                 % (power_mw, supply, power_mw / supply))
    lines.append("currents are the sums over the solver's resistors that leave each feed box. The log gives the")
    lines.append("rail's power to three digits.")
    lines.append("")

    ir_factor = rails[0]["power_mw"] / power_mw
    budget = ir_limit_pct / 100 * supply * 1000.0
    lines.append("MARGIN OF %.2f" % check_em.MARGIN)
    lines.append("IR             The solver ran at %.3f times power_mw (Total power in %s), so the IR check uses"
                 % (ir_factor, os.path.basename(rails[0]["log"])))
    lines.append("               workload power. The margin goes into its limit instead: ir_drop_pct %.2f of %.2f V"
                 % (ir_limit_pct, supply))
    lines.append("               is %.2f mV at workload power, or %.2f mV at %.2f times."
                 % (budget, budget * check_em.MARGIN, check_em.MARGIN))
    lines.append("EM             scripts/check_em.py multiplies every segment and via current by %.2f (MARGIN) and"
                 % check_em.MARGIN)
    lines.append("               holds it to %.0f%% of the LEF's DC limit (DERATE)." % (100 * check_em.DERATE))
    return lines


def excerpt_lines(arguments, report, window, groups, rails, added):
    name = arguments.run_name or arguments.run
    power_mw = report["figures"]["power_mw"]
    total = sum(group["total"] for group in groups.values())
    lines = [".. Generated by make reports (scripts/workload_note.py) from sign-off run %s. Do not edit." % name, ""]
    lines.append("Power of run %s, on the bench run ``+test=%s`` from %.3f to %.3f ns (%.0f ``core_clk`` cycles)."
                 % (name, window["test"], window["from_ns"][1], window["to_ns"][1],
                    report["figures"]["workload_ns"] / window["period_ns"]))
    lines.append("")
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    table = [("group", "instances", "power (mW)", "share", "of which macros (mW)")]
    others = {"count": 0, "instances": 0, "total": 0.0, "macros": 0.0}
    for key, group in sorted(groups.items(), key=lambda entry: (-entry[1]["total"], entry[0])):
        if group["total"] < SHARE_SHOWN * total:
            others["count"] += 1
            for field in ("instances", "total", "macros"):
                others[field] += group[field]
            continue
        table.append(("``%s``" % key if key.startswith("u_") else key, "{:,}".format(group["instances"]),
                      "%.2f" % group["total"], "%.1f%%" % (100 * group["total"] / total),
                      "%.2f" % group["macros"] if group["macro_count"] else ""))
    if others["count"]:
        table.append(("%d other groups" % others["count"], "{:,}".format(others["instances"]), "%.2f" % others["total"],
                      "%.1f%%" % (100 * others["total"] / total), "%.2f" % others["macros"] if others["macros"] else ""))
    if added:
        table.append(("added to the macros ([power] macro_mw)", "", "%.2f" % added, "", "%.2f" % added))
    table.append(("total", "{:,}".format(sum(group["instances"] for group in groups.values())), "%.2f" % (total + added),
                  "", "%.2f" % (sum(group["macros"] for group in groups.values()) + added)))
    for cells in table:
        lines.append("   * - %s" % cells[0])
        lines.extend(("     - %s" % cell).rstrip() for cell in cells[1:])
    lines.append("")
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    table = [("rail", "power (mW)", "current (mA)", "at %.2f times (mA)" % check_em.MARGIN,
              "feed currents, west to east (mA)")]
    for rail in rails:
        current = sum(rail["taps"])
        table.append((rail["net"], "%.3g" % rail["power_mw"], "%.2f" % current, "%.2f" % (current * check_em.MARGIN),
                      ", ".join("%.2f" % tap for tap in rail["taps"])))
    for cells in table:
        lines.append("   * - %s" % cells[0])
        lines.extend(("     - %s" % cell).rstrip() for cell in cells[1:])
    return lines


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Write the workload note of a sign-off run: bench run, window, "
                                                 "power by group and by rail, and the margin.")
    parser.add_argument("run", help="sign-off out folder with report.json, power/, ir/ and activity/")
    parser.add_argument("--config", default="signoff/bsync.toml", help="sign-off configuration of the run")
    parser.add_argument("--variant", help="variant of the run, where the configuration takes one")
    parser.add_argument("--run-name", default="", help="name of the sign-off run in the run records")
    parser.add_argument("--report", required=True)
    parser.add_argument("--excerpt", help="reStructuredText tables for the documents")
    arguments = parser.parse_args()
    for path in (arguments.report, arguments.excerpt):
        if path:
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
            if os.path.exists(path):
                os.remove(path)

    try:
        report = read_json(os.path.join(arguments.run, "report.json"))
        for check in ("power", "ir"):
            if report.get("checks", {}).get(check, {}).get("status") not in ("pass", "fail"):
                raise Unreadable("the %s check of %s did not run to the end" % (check, arguments.run))
        if "figures" not in report:
            raise Unreadable("%s/report.json has no figures" % arguments.run)
        power, ir_limit_pct = read_settings(arguments.config, arguments.variant)
        window = read_window(arguments.run, report, power)
        groups, macros = read_groups(arguments.run)
        total = sum(group["total"] for group in groups.values()) + added_power(power, macros)
        if abs(total - report["figures"]["power_mw"]) > 0.01:
            raise Unreadable("the instances of power/instances.tsv and [power] macro_mw sum to %.3f mW, and "
                             "power_mw is %.3f" % (total, report["figures"]["power_mw"]))
        sources = power.get("sources", {})
        if not sources:
            raise Unreadable("%s gives no [power] sources" % arguments.config)
        rails = [read_rail(arguments.run, net, points) for net, points in sorted(sources.items())]
        lines = note_lines(arguments, report, power, ir_limit_pct, window, groups, macros, rails)
        excerpt = excerpt_lines(arguments, report, window, groups, rails, added_power(power, macros))
    except Unreadable as error:
        message = "WORKLOAD NOTE ERROR: %s" % error
        with open(arguments.report, "w") as handle:
            handle.write(message + "\n")
        print(message, file=sys.stderr)
        return 2

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if arguments.excerpt:
        with open(arguments.excerpt, "w") as handle:
            handle.write("\n".join(excerpt) + "\n")
    print("power %.2f mW in %d groups and the added macro power, %s" % (
        sum(group["total"] for group in groups.values()) + added_power(power, macros), len(groups),
                                             ", ".join("%s %.2f mA" % (rail["net"], sum(rail["taps"])) for rail in rails)))
    print("report: %s" % arguments.report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
