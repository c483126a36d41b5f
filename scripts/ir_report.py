#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import os
import re
import struct
import sys
import zlib

import check_em
import signoff_config

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN = 10.0                         # um, map resolution
LEVELS = 12
STEP_CHOICES = [0.05, 0.1, 0.2, 0.25, 0.5, 1.0, 2.0, 2.5, 5.0]   # mV a colour level
MAP_WIDTH = 1400                   # pixels

# Blue to red through pale yellow, interpolated to LEVELS colours
COLOUR_ANCHORS = [(49, 54, 149), (69, 117, 180), (116, 173, 209), (171, 217, 233), (224, 243, 248),
                  (254, 224, 144), (253, 174, 97), (244, 109, 67), (215, 48, 39), (165, 0, 38)]


class Unreadable(Exception):
    pass


# SIGN-OFF RUN

def read_run(run, config, variant):
    try:
        report = json.load(open(os.path.join(run, "report.json")))
    except (OSError, ValueError) as error:
        raise Unreadable("cannot read the sign-off report of %s: %s" % (run, error))
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks:
            raise Unreadable("%s/report.json has no %s check" % (run, name))
        if checks[name].get("status") not in ("pass", "fail"):
            raise Unreadable("the %s check of %s did not run to the end (%s)" % (name, run, checks[name].get("status")))
    if "power_mw" not in report.get("figures", {}):
        raise Unreadable("%s/report.json has no power_mw figure" % run)
    items = {item["name"].split("/", 1)[1]: item.get("text", "") for item in checks["ir"].get("items", [])
             if item.get("name", "").startswith("drop/")}
    if not items:
        raise Unreadable("%s/report.json names no supply net under ir" % run)
    try:
        settings = signoff_config.load(config, variant)
    except signoff_config.ConfigError as error:
        raise Unreadable(str(error))
    sources = settings.get("power", {}).get("sources", {})
    for net in items:
        if not sources.get(net):
            raise Unreadable("%s gives no [power] sources for %s" % (config, net))
    return report, items, sources


def read_supply(run, net):
    # The solver's own log states the voltage that it held the feed points at.
    path = os.path.join(run, "ir", "%s.log" % net)
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    found = re.findall(r"^Supply voltage\s*:\s*(\S+)\s*V", text, re.MULTILINE)
    if len(found) != 1:
        raise Unreadable("%s has %d 'Supply voltage' lines, expected one" % (path, len(found)))
    return float(found[0])


def read_voltages(path, supply):
    # Worst terminal of each instance, as the drop below the supply (VDD) or the rise above it (VSS)
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    worst = {}
    total = 0.0
    count = 0
    highest = -math.inf
    lowest = math.inf
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != VOLTAGE_COLUMNS:
            raise Unreadable("%s: unexpected columns %s" % (path, header))
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 6 or not row[0]:
                    raise ValueError
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
            except ValueError:
                raise Unreadable("%s line %d cannot be read: %s" % (path, number, ",".join(row)))
            highest = max(highest, volts)
            lowest = min(lowest, volts)
            drop = abs(supply - volts) * 1000.0
            total += drop
            count += 1
            instance = row[0].replace("\\", "")
            if instance not in worst or drop > worst[instance][0]:
                worst[instance] = (drop, x, y, row[2].strip(), row[1].strip())
    if count == 0:
        raise Unreadable("%s holds no terminal" % path)
    # Every terminal must lie on one side of the supply, or the file was solved for another voltage.
    if supply > 0 and highest > supply:
        raise Unreadable("%s has a terminal at %.6f V, above the %.3f V supply" % (path, highest, supply))
    if supply == 0 and lowest < 0:
        raise Unreadable("%s has a terminal at %.6f V, below 0 V" % (path, lowest))
    return worst, total / count, count, highest, lowest


def read_drawing(run):
    # Fill and other cells without power are left out of the worst instances, though the map shows them.
    path = os.path.join(run, "power", "instances.tsv")
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    drawing = set()
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or header[:1] != ["instance"] or "total_w" not in header:
            raise Unreadable("%s: unexpected columns %s" % (path, header))
        column = header.index("total_w")
        for number, row in enumerate(reader, start=2):
            try:
                if float(row[column]) > 0:
                    drawing.add(row[0])
            except (IndexError, ValueError):
                raise Unreadable("%s line %d cannot be read: %s" % (path, number, "\t".join(row)))
    if not drawing:
        raise Unreadable("%s gives no instance any power" % path)
    return drawing


# LAYOUT

def read_layout(def_path, lef_paths):
    blocks = {}
    for path in lef_paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable("cannot read %s: %s" % (path, error))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.MULTILINE | re.DOTALL):
            kind = re.search(r"^\s*CLASS\s+(\S+)", body, re.MULTILINE)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.MULTILINE)
            if kind and kind.group(1) == "BLOCK" and size:
                blocks[name] = (float(size.group(1)), float(size.group(2)))
    if not blocks:
        raise Unreadable("no LEF of %s holds a macro of class BLOCK" % " ".join(lef_paths))

    units = die = None
    macros = []
    section = False
    try:
        handle = open(def_path)
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (def_path, error))
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                if len(numbers) != 4 or units is None:
                    raise Unreadable("%s: cannot read the DIEAREA %s" % (def_path, line.strip()))
                die = tuple(number / units for number in numbers)
            elif words[0] == "COMPONENTS":
                section = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section and words[0] == "-" and len(words) > 2 and words[2] in blocks:
                match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", line)
                if not match:
                    raise Unreadable("%s: macro %s is not placed" % (def_path, words[1]))
                width, height = blocks[words[2]]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(match.group(1)) / units, float(match.group(2)) / units
                macros.append((words[1].replace("\\", ""), (x, y, x + width, y + height)))
    if die is None:
        raise Unreadable("%s has no DIEAREA" % def_path)
    if not macros:
        raise Unreadable("%s places none of the macros %s" % (def_path, ", ".join(sorted(blocks))))
    return die, macros


# REPORT

def budget_text(arguments):
    at_workload = arguments.budget_mv / check_em.MARGIN
    return at_workload, "%.2f mV a rail at %.2f times workload power, %.2f mV at workload power" % (
        arguments.budget_mv, check_em.MARGIN, at_workload)


def report_lines(arguments, report, items, rails, map_path):
    at_workload, budget = budget_text(arguments)
    figures = report["figures"]
    lines = ["Static IR drop of the supply grid", ""]
    lines.append("sign-off run   %s (%s, signoff %s, %s)" % (arguments.run_name or arguments.run, arguments.run,
                                                            report.get("version"), report.get("verdict")))
    lines.append("voltages       %s" % ", ".join(rail["path"] for rail in rails))
    lines.append("power          %.2f mW at workload power, which the IR run used (factor 1.0)" % figures["power_mw"])
    lines.append("budget         %s" % budget)
    for rail in rails:
        lines.append("nominal        %s %.3f V, the solver's supply voltage in ir/%s.log. Its terminals lie "
                     "from %.6f to %.6f V, so the file was solved for it."
                     % (rail["net"], rail["supply"], rail["net"], rail["lowest"], rail["highest"]))
    lines.append("")

    lines.append("%-5s %-12s %10s %10s %10s %12s %9s" % ("rail", "measure", "terminals", "mean mV", "worst mV",
                                                         "x%.2f mV" % check_em.MARGIN, "budget"))
    for rail in rails:
        lines.append("%-5s %-12s %10d %10.3f %10.3f %12.3f %8.1f%%" % (
            rail["net"], rail["measure"], rail["count"], rail["mean"], rail["worst"][0],
            rail["worst"][0] * check_em.MARGIN, 100 * rail["worst"][0] / at_workload))
    lines.append("")

    lines.append("WORST INSTANCES THAT DRAW POWER")
    for rail in rails:
        for name, (drop, x, y, layer, terminal) in rail["ranked"][:arguments.worst]:
            lines.append("%-4s %7.3f mV  %-48s %-9s %-9s (%.3f, %.3f)" % (rail["net"], drop, name, terminal, layer, x, y))
        lines.append("")

    lines.append("SIGN-OFF'S OWN ITEMS (not judged here)")
    for net, text in sorted(items.items()):
        lines.append("drop/%-4s %s" % (net, text))
    lines.append("")
    lines.append("map            %s (worst instance per %g um square, macros outlined, feed points black)"
                 % (map_path, BIN))
    return lines


def excerpt_lines(arguments, report, rails):
    at_workload, _ = budget_text(arguments)
    name = arguments.run_name or arguments.run
    lines = [".. Generated by make reports (scripts/ir_report.py) from sign-off run %s. Do not edit." % name, ""]
    lines.append("Static drop in run %s at %.2f mW, the workload power. The budget of %.1f mV a rail at "
                 "%.2f times that power is %.2f mV at workload power." % (
                     name, report["figures"]["power_mw"], arguments.budget_mv, check_em.MARGIN, at_workload))
    lines.append("")
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    for cells in [("rail", "measure", "worst (mV)", "at %.2f times (mV)" % check_em.MARGIN, "of the budget",
                   "worst instance", "location (um)")] + [
            (rail["net"], "%s %g V" % ("drop below" if rail["measure"] == "drop" else "rise above", rail["supply"]),
             "%.2f" % rail["worst"][0],
             "%.2f" % (rail["worst"][0] * check_em.MARGIN), "%.1f%%" % (100 * rail["worst"][0] / at_workload),
             "``%s``" % rail["ranked"][0][0], "%.1f, %.1f" % rail["ranked"][0][1][1:3]) for rail in rails]:
        lines.append("   * - %s" % cells[0])
        lines.extend(("     - %s" % cell).rstrip() for cell in cells[1:])
    return lines


# MAP

def colours():
    result = []
    for level in range(LEVELS):
        position = level / (LEVELS - 1) * (len(COLOUR_ANCHORS) - 1)
        low = min(int(position), len(COLOUR_ANCHORS) - 2)
        fraction = position - low
        channels = [round(a + (b - a) * fraction) for a, b in zip(COLOUR_ANCHORS[low], COLOUR_ANCHORS[low + 1])]
        result.append((channels[0] << 16) | (channels[1] << 8) | channels[2])
    return result


def draw_map(path, arguments, die, macros, sources, rails, power_mw):
    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError as error:
        raise Unreadable("the map needs the klayout module in this python (%s); run it with $PYTHON_EXE" % error)

    worst = max(rail["worst"][0] for rail in rails)
    step = next((choice for choice in STEP_CHOICES if choice * LEVELS >= worst), None)
    if step is None:
        raise Unreadable("a drop of %.3f mV is beyond the map's scale" % worst)
    palette = colours()
    width = die[2] - die[0]
    height = die[3] - die[1]
    gap = 0.22 * height
    text_size = 0.018 * width

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("IR_MAP")
    level_layers = [layout.layer(100 + level, 0) for level in range(LEVELS)]
    outline = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    marks = layout.layer(3, 0)
    labels = layout.layer(4, 0)

    def text(string, x, y):
        top.shapes(labels).insert(db.DText(string, db.DTrans(x, y), text_size, 0))

    for panel, rail in enumerate(rails):
        dy = -panel * (height + gap)
        bins = {}
        for drop, x, y, _, _ in rail["every"].values():
            key = (math.floor((x - die[0]) / BIN), math.floor((y - die[1]) / BIN))
            bins[key] = max(bins.get(key, 0.0), drop)
        for (column, row), drop in bins.items():
            level = min(int(drop / step), LEVELS - 1)
            x0 = die[0] + column * BIN
            y0 = die[1] + row * BIN + dy
            top.shapes(level_layers[level]).insert(db.DBox(x0, y0, min(x0 + BIN, die[2]), min(y0 + BIN, die[3] + dy)))
        top.shapes(outline).insert(db.DPath([db.DPoint(die[0], die[1] + dy), db.DPoint(die[2], die[1] + dy),
                                             db.DPoint(die[2], die[3] + dy), db.DPoint(die[0], die[3] + dy),
                                             db.DPoint(die[0], die[1] + dy)], 3.0))
        for name, box in macros:
            top.shapes(macro_layer).insert(db.DBox(box[0], box[1] + dy, box[2], box[3] + dy))
            top.shapes(labels).insert(db.DText(re.sub(r"(\.u_sram)?\.u_macro$", "", name).split(".")[-1],
                                               db.DTrans(box[0] + 8, box[3] + dy - 2.2 * text_size),
                                               text_size, 0))
        for _, x, y in sources[rail["net"]]:
            top.shapes(marks).insert(db.DBox(x - 15, y - 20 + dy, x + 15, y + 5 + dy))
        drop, x, y = rail["worst"][0], rail["worst"][1], rail["worst"][2]
        top.shapes(marks).insert(db.DBox(x - 6, y - 6 + dy, x + 6, y + 6 + dy))
        text("worst %.2f mV" % drop, x + 12, y + dy)
        text("%s %s %g V, run %s, %.2f mW, %g um squares" % (
            rail["net"], "drop below" if rail["measure"] == "drop" else "rise above", rail["supply"],
            arguments.run_name or "unnamed", power_mw, BIN), die[0], die[3] + dy + 0.6 * text_size)

    # Legend
    legend_x = die[2] + 0.03 * width
    box_height = (2 * height + gap) / (LEVELS + 2)
    for level in range(LEVELS):
        y0 = die[3] - (level + 2) * box_height
        top.shapes(level_layers[LEVELS - 1 - level]).insert(db.DBox(legend_x, y0, legend_x + 0.05 * width,
                                                                    y0 + box_height))
        low = (LEVELS - 1 - level) * step
        text("%.2f to %.2f" % (low, low + step), legend_x + 0.06 * width, y0 + 0.3 * box_height)
    text("mV", legend_x, die[3] - 0.7 * box_height)

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.clear_layers()
    styles = [(layer, colour, colour, 0) for layer, colour in zip(level_layers, palette)]
    styles += [(macro_layer, 0xe0e0e0, 0x404040, 0), (outline, 0x000000, 0x000000, 0),
               (marks, 0x000000, 0x000000, 0), (labels, 0x000000, 0x000000, 0)]
    for layer, fill, frame, pattern in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "0")
    view.max_hier()
    extent = db.DBox(die[0] - 0.02 * width, die[1] - len(rails) * (height + gap) + height + gap - 0.05 * height,
                     die[2] + 0.28 * width, die[3] + 0.08 * height)
    view.zoom_box(extent)
    pixels_high = round(MAP_WIDTH * extent.height() / extent.width())
    view.save_image(path, MAP_WIDTH, pixels_high)
    note_png(path, "Generated by make reports (scripts/ir_report.py) from sign-off run %s"
             % (arguments.run_name or arguments.run))


def note_png(path, comment):
    # A tEXt chunk after IHDR says what made the picture.
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        raise Unreadable("%s is not a PNG file" % path)
    end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    body = b"Comment\x00" + comment.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(path, "wb") as handle:
        handle.write(data[:end] + chunk + data[end:])


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Report the static drop of each supply rail of a sign-off run "
                                                 "and draw it as a map.")
    parser.add_argument("run", help="sign-off out folder with report.json, ir/NET.voltage.csv and ir/NET.log")
    parser.add_argument("--config", default="signoff/bsync.toml", help="sign-off configuration of the run")
    parser.add_argument("--variant", help="variant of the run, where the configuration takes one")
    parser.add_argument("--def", dest="def_path", help="layout of the run (default: RUN/layout/final.def)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--budget-mv", type=float, required=True,
                        help="drop allowed a rail at the margin of scripts/check_em.py times workload power")
    parser.add_argument("--run-name", default="", help="name of the sign-off run in the run records")
    parser.add_argument("--worst", type=int, default=10, help="instances listed a rail")
    parser.add_argument("--report", required=True)
    parser.add_argument("--excerpt", help="reStructuredText table for the documents")
    parser.add_argument("--map", dest="map_path", required=True, help="PNG heat map")
    arguments = parser.parse_args()
    for path in (arguments.report, arguments.excerpt, arguments.map_path):
        if path:
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
            if os.path.exists(path):
                os.remove(path)

    try:
        report, items, sources = read_run(arguments.run, arguments.config, arguments.variant)
        drawing = read_drawing(arguments.run)
        rails = []
        for net in sorted(items):
            supply = read_supply(arguments.run, net)
            path = os.path.join(arguments.run, "ir", "%s.voltage.csv" % net)
            worst, mean, count, highest, lowest = read_voltages(path, supply)
            ranked = sorted(((name, entry) for name, entry in worst.items() if name in drawing),
                            key=lambda item: (-item[1][0], item[0]))
            if not ranked:
                raise Unreadable("%s names no instance that draws power" % path)
            rails.append({"net": net, "supply": supply, "path": path, "mean": mean, "count": count,
                          "highest": highest, "lowest": lowest, "every": worst, "ranked": ranked,
                          "worst": ranked[0][1],
                          "measure": "drop" if supply > 0 else "rise"})
        die, macros = read_layout(arguments.def_path or os.path.join(arguments.run, "layout", "final.def"),
                                  arguments.lef)
        draw_map(arguments.map_path, arguments, die, macros, sources, rails, report["figures"]["power_mw"])
        lines = report_lines(arguments, report, items, rails, arguments.map_path)
    except Unreadable as error:
        message = "IR REPORT ERROR: %s" % error
        with open(arguments.report, "w") as handle:
            handle.write(message + "\n")
        print(message, file=sys.stderr)
        return 2

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if arguments.excerpt:
        with open(arguments.excerpt, "w") as handle:
            handle.write("\n".join(excerpt_lines(arguments, report, rails)) + "\n")
    for rail in rails:
        print("%s worst %s %.3f mV at %s" % (rail["net"], rail["measure"], rail["worst"][0], rail["ranked"][0][0]))
    print("report: %s" % arguments.report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
