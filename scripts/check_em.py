#!/usr/bin/env python3
import argparse
import collections
import csv
import glob
import heapq
import json
import math
import os
import re
import sys

import signoff_config

MARGIN = 1.25                      # workload power to the power that the limit applies at
DERATE = 0.5                       # fraction of the LEF's DC limit
WORST = 10
TOLERANCE = 0.005                  # um, one manufacturing grid step
VIA_REACH = 5.0                    # um from a via's shapes to the nearer node of its resistor
BIN = 20.0                         # um, spatial index

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


# TECHNOLOGY LEF

def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', re.sub(r"#[^\n]*", "", text))
    try:
        return parse_lef(tokens, path)
    except (IndexError, ValueError):
        raise Unreadable("%s cannot be read" % path)


def parse_lef(tokens, path):
    layers = collections.OrderedDict()
    vias = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    def block_ends(name):
        nonlocal position
        if tokens[position].upper() == "END" and tokens[position + 1] == name:
            position += 2
            return True
        return False

    while position < len(tokens):
        keyword = tokens[position].upper()
        if keyword == "LAYER":
            name = tokens[position + 1]
            position += 2
            layer = {"type": None, "density": None}
            while not block_ends(name):
                words = statement()
                if words and words[0].upper() == "TYPE":
                    layer["type"] = words[1].upper()
                elif words and words[0].upper() == "DCCURRENTDENSITY":
                    layer["density"] = dc_density(path, name, words, statement)
            layers[name] = layer
        elif keyword == "VIA":
            name = tokens[position + 1]
            position += 2
            if tokens[position].upper() == "DEFAULT":
                position += 1
            rects = []
            current = None
            while not block_ends(name):
                words = statement()
                if words and words[0].upper() == "LAYER":
                    current = words[1]
                elif words and words[0].upper() == "RECT":
                    values = words[1:]
                    if values[0].upper() == "MASK":
                        values = values[2:]
                    rects.append((current,) + tuple(float(value) for value in values))
                elif words and words[0].upper() == "POLYGON":
                    raise Unreadable("%s: via %s has a polygon, which this check does not read" % (path, name))
            vias[name] = rects
        elif keyword in ("VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"):
            name = tokens[position + 1]
            position += 2
            while not block_ends(name):
                position += 1
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            position += 1
            while not block_ends(keyword):
                position += 1
        elif keyword == "END":
            position += 2
        else:
            statement()
    return layers, vias


def dc_density(path, layer, words, statement):
    # DCCURRENTDENSITY AVERAGE value
    # DCCURRENTDENSITY AVERAGE WIDTH w ... ; TABLEENTRIES v ...
    # DCCURRENTDENSITY AVERAGE CUTAREA a ... ; TABLEENTRIES v ...
    try:
        if len(words) < 3 or words[1].upper() != "AVERAGE":
            raise ValueError
        if words[2].upper() in ("WIDTH", "CUTAREA"):
            keys = [float(word) for word in words[3:]]
            entries = statement()
            if not entries or entries[0].upper() != "TABLEENTRIES":
                raise ValueError
            values = [float(word) for word in entries[1:]]
            if len(keys) != len(values) or not keys:
                raise ValueError
            return (words[2].upper(), list(zip(keys, values)))
        if len(words) != 3:
            raise ValueError
        return ("VALUE", float(words[2]))
    except ValueError:
        raise Unreadable("%s: layer %s has a DCCURRENTDENSITY that this check cannot read: %s"
                         % (path, layer, " ".join(words)))


def density_at(density, size):
    kind, table = density
    if kind == "VALUE":
        return table
    # Between two keys the lower of their entries holds, outside the table the nearest entry.
    if size <= table[0][0]:
        return table[0][1]
    for (key, entry), (next_key, next_entry) in zip(table, table[1:]):
        if size <= next_key:
            return entry if size == key else min(entry, next_entry)
    return table[-1][1]


def density_text(density, unit):
    kind, table = density
    if kind == "VALUE":
        return "%g %s" % (table, unit)
    entries = [entry for _, entry in table]
    return "%g to %g %s" % (min(entries), max(entries), unit)


# DEF

def def_sections(path, nets):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    units = None
    via_text = []
    net_text = {net: [] for net in nets}
    section = None
    current = None
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif re.match(r"VIAS\s+\d+", stripped):
                    section = "VIAS"
                elif re.match(r"SPECIALNETS\s+\d+", stripped):
                    section = "SPECIALNETS"
                continue
            if stripped.startswith("END " + section):
                section = None
                current = None
            elif section == "VIAS":
                via_text.append(stripped)
            else:
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    current = name if name in net_text else None
                if current is not None:
                    net_text[current].append(stripped)
    if units is None:
        raise Unreadable("%s has no UNITS DISTANCE MICRONS" % path)
    return units, " ".join(via_text), {net: " ".join(text) for net, text in net_text.items()}


def def_vias(text, units, path):
    vias = {}
    for statement in text.split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unreadable("%s: cannot read the via definition %s" % (path, statement.strip()))
        name = words[1]
        options = {}
        rects = []
        index = 2
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise Unreadable("%s: cannot read via %s at %s" % (path, name, words[index]))
            key = words[index + 1]
            index += 2
            values = []
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            if key == "RECT":
                if values[1] == "MASK":
                    values = values[:1] + values[3:]
                rects.append((values[0],) + tuple(float(value) / units for value in values[1:5]))
            elif key == "POLYGON":
                raise Unreadable("%s: via %s has a polygon, which this check does not read" % (path, name))
            else:
                options[key] = values
        if "VIARULE" in options:
            rects = rule_via(name, options, units, path)
        vias[name] = rects
    return vias


def rule_via(name, options, units, path):
    if "PATTERN" in options:
        raise Unreadable("%s: via %s has a cut PATTERN, which this check does not read" % (path, name))
    try:
        cut_width, cut_height = (float(value) / units for value in options["CUTSIZE"])
        bottom, cut, top = options["LAYERS"]
        spacing_x, spacing_y = (float(value) / units for value in options["CUTSPACING"])
        enclosure = [float(value) / units for value in options["ENCLOSURE"]]
        rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
        origin = [float(value) / units for value in options.get("ORIGIN", ["0", "0"])]
        offset = [float(value) / units for value in options.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError):
        raise Unreadable("%s: cannot read the via rule parameters of %s" % (path, name))
    array_x = columns * cut_width + (columns - 1) * spacing_x
    array_y = rows * cut_height + (rows - 1) * spacing_y
    x0 = origin[0] - array_x / 2
    y0 = origin[1] - array_y / 2
    rects = []
    for row in range(rows):
        for column in range(columns):
            left = x0 + column * (cut_width + spacing_x)
            low = y0 + row * (cut_height + spacing_y)
            rects.append((cut, left, low, left + cut_width, low + cut_height))
    for layer, (x_enclosure, y_enclosure), (x_offset, y_offset) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        rects.append((layer, x0 - x_enclosure + x_offset, y0 - y_enclosure + y_offset,
                      x0 + array_x + x_enclosure + x_offset, y0 + array_y + y_enclosure + y_offset))
    return rects


def def_special_net(text, units, path, net):
    try:
        return parse_special_net(text.replace("(", " ( ").replace(")", " ) ").split(), units, path, net)
    except (IndexError, ValueError):
        raise Unreadable("%s: cannot read the special wiring of %s" % (path, net))


def parse_special_net(words, units, path, net):
    # Returns the wire rectangles (layer, box, kind) and the vias (name, x, y, orientation).
    shapes = []
    vias = []
    index = words.index("+") if "+" in words else len(words)
    routing = False
    layer = None
    width = 0.0
    last = None
    while index < len(words) and words[index] != ";":
        word = words[index]
        if word == "+":
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    index += 1
                layer, width = words[index], float(words[index + 1]) / units
                index += 2
                last = None
                routing = True
            elif key in ("SHAPE", "STYLE", "MASK"):
                index += 1
            elif key == "RECT":
                numbers = [float(value) / units for value in words[index + 1:index + 9] if value not in ("(", ")")]
                box = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                shapes.append((words[index], box, "wire"))
                index += 9
                routing = False
            elif key in ("POLYGON", "VIA"):
                raise Unreadable("%s: net %s has + %s, which this check does not read" % (path, net, key))
            else:
                routing = False
                while index < len(words) and words[index] not in ("+", ";"):
                    index += 1
        elif word == "NEW":
            layer, width = words[index + 1], float(words[index + 2]) / units
            index += 3
            last = None
            routing = True
        elif not routing:
            index += 1
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            extension = float(values[2]) / units if len(values) > 2 else 0.0
            point = (x, y, extension)
            if last is not None:
                shapes.append((layer, wire_box(last, point, width, path, net, layer), "wire"))
            last = point
            index = close + 1
        elif word == "MASK":
            index += 2
        else:
            if last is None:
                raise Unreadable("%s: net %s places via %s before any point" % (path, net, word))
            orientation = "N"
            index += 1
            if index < len(words) and words[index] in ORIENTATIONS:
                orientation = words[index]
                index += 1
            vias.append((word, last[0], last[1], orientation))
    return shapes, vias


def wire_box(start, end, width, path, net, layer):
    half = width / 2
    if abs(start[1] - end[1]) < 1e-9:
        left, right = sorted((start, end))
        return (left[0] - left[2], start[1] - half, right[0] + right[2], start[1] + half)
    if abs(start[0] - end[0]) < 1e-9:
        low, high = sorted((start, end), key=lambda point: point[1])
        return (start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2])
    raise Unreadable("%s: net %s has a wire on %s that is not straight" % (path, net, layer))


# GEOMETRY

class Index:
    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, key, box, item):
        for column in range(math.floor(box[0] / BIN), math.floor(box[2] / BIN) + 1):
            for row in range(math.floor(box[1] / BIN), math.floor(box[3] / BIN) + 1):
                self.bins[(key, column, row)].append(item)

    def near(self, key, x, y, reach=0.0):
        found = []
        for column in range(math.floor((x - reach) / BIN), math.floor((x + reach) / BIN) + 1):
            for row in range(math.floor((y - reach) / BIN), math.floor((y + reach) / BIN) + 1):
                found.extend(self.bins.get((key, column, row), ()))
        return found


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def place(rect, x, y, orientation):
    layer, x0, y0, x1, y1 = rect
    turn = ORIENTATIONS[orientation]
    (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
    return layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def across(box, x0, y0, x1, y1):
    # Width of the box across the segment. A slanted segment, which the solver draws inside a
    # wide shape, takes the narrower side.
    if abs(y0 - y1) < 1e-9 and abs(x0 - x1) >= 1e-9:
        return box[3] - box[1]
    if abs(x0 - x1) < 1e-9 and abs(y0 - y1) >= 1e-9:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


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
    nets = sorted(item["name"].split("/", 1)[1] for item in checks["ir"].get("items", [])
                  if item.get("name", "").startswith("drop/"))
    if not nets:
        raise Unreadable("%s/report.json names no supply net under ir" % run)
    try:
        settings = signoff_config.load(config, variant)
    except signoff_config.ConfigError as error:
        raise Unreadable(str(error))
    if "power" not in settings:
        raise Unreadable("%s has no [power] table" % config)
    return report, nets, settings["power"]


def read_currents(path, layers):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != CURRENT_COLUMNS:
            raise Unreadable("%s: unexpected columns %s" % (path, header))
        count = 0
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                values = (row[0].strip(), float(row[1]), float(row[2]),
                          row[3].strip(), float(row[4]), float(row[5]), float(row[6]))
                if not all(math.isfinite(value) for value in values[1:3] + values[4:]):
                    raise ValueError
            except ValueError:
                raise Unreadable("%s line %d cannot be read: %s" % (path, number, ",".join(row)))
            for layer in (values[0], values[3]):
                if layer not in layers:
                    raise Unreadable("%s line %d: unknown layer %s" % (path, number, layer))
                if layers[layer]["type"] != "ROUTING":
                    raise Unreadable("%s line %d: %s is not a routing layer" % (path, number, layer))
            count += 1
            yield number, values
        if count == 0:
            raise Unreadable("%s holds no resistor" % path)


# JUDGING

class Tally:
    def __init__(self):
        self.judged = 0
        self.over = []
        self.worst = []

    def add(self, utilization, text):
        self.judged += 1
        if utilization >= 1.0:
            self.over.append((utilization, text))
        if len(self.worst) < WORST:
            heapq.heappush(self.worst, (utilization, text))
        elif utilization > self.worst[0][0]:
            heapq.heapreplace(self.worst, (utilization, text))


class Grid:
    def __init__(self, net, shapes, placed, via_shapes, layers, def_path):
        self.net = net
        self.wires = Index()
        self.pads = Index()
        self.cuts = Index()
        self.vias = []
        for layer, box, _ in shapes:
            self.wires.add(layer, box, box)
        for name, x, y, orientation in placed:
            if name not in via_shapes:
                raise Unreadable("%s: net %s uses via %s, which neither the DEF nor the LEF defines"
                                 % (def_path, net, name))
            rects = [place(rect, x, y, orientation) for rect in via_shapes[name]]
            for layer, _ in rects:
                if layer not in layers:
                    raise Unreadable("%s: via %s is on layer %s, which the LEF does not define" % (def_path, name, layer))
            cut_boxes = [box for layer, box in rects if layers[layer]["type"] == "CUT"]
            cut_layers = set(layer for layer, _ in rects if layers[layer]["type"] == "CUT")
            if len(cut_layers) != 1:
                raise Unreadable("%s: via %s has cuts on %d layers" % (def_path, name, len(cut_layers)))
            for layer, box in rects:
                if layers[layer]["type"] == "ROUTING":
                    self.pads.add(layer, box, box)
            via = {"name": name, "x": x, "y": y, "layer": cut_layers.pop(), "cuts": len(cut_boxes),
                   "area": min((box[2] - box[0]) * (box[3] - box[1]) for box in cut_boxes),
                   "box": (min(box[0] for _, box in rects), min(box[1] for _, box in rects),
                           max(box[2] for _, box in rects), max(box[3] for _, box in rects)),
                   "current": 0.0, "resistors": 0}
            self.vias.append(via)
            self.cuts.add(via["layer"], via["box"], via)

    def width(self, layer, x0, y0, x1, y1):
        for index in (self.wires, self.pads):
            widths = [across(box, x0, y0, x1, y1) for box in index.near(layer, (x0 + x1) / 2, (y0 + y1) / 2)
                      if inside(box, x0, y0) and inside(box, x1, y1)]
            if widths:
                return min(widths)
        return None

    def via(self, cut_layer, x0, y0, x1, y1):
        best = None
        for x, y in ((x0, y0), (x1, y1)):
            for via in self.cuts.near(cut_layer, x, y, VIA_REACH):
                gap = distance(via["box"], x, y)
                if gap <= VIA_REACH and (best is None or gap < best[0]):
                    best = (gap, via)
        return best


class Check:
    def __init__(self, layers, lef_path):
        self.layers = layers
        self.lef_path = lef_path
        names = list(layers)
        self.routing = [name for name in names if layers[name]["type"] == "ROUTING"]
        self.cut_between = {}
        for lower, upper in zip(self.routing, self.routing[1:]):
            between = [name for name in names[names.index(lower) + 1:names.index(upper)]
                       if layers[name]["type"] == "CUT"]
            if len(between) == 1:
                self.cut_between[(lower, upper)] = between[0]
        self.wires = collections.defaultdict(Tally)
        self.vias = collections.defaultdict(Tally)
        self.outside = collections.Counter()
        self.outside_largest = collections.defaultdict(float)
        self.idle = collections.Counter()
        self.reach = collections.defaultdict(float)

    def limit_density(self, layer):
        density = self.layers[layer]["density"]
        if density is None:
            raise Unreadable("layer %s has no DCCURRENTDENSITY in %s" % (layer, self.lef_path))
        return density

    def net(self, grid, csv_path):
        for number, (layer0, x0, y0, layer1, x1, y1, amperes) in read_currents(csv_path, self.layers):
            milliamps = abs(amperes) * 1000.0 * MARGIN
            if layer0 == layer1:
                self.segment(grid, layer0, x0, y0, x1, y1, milliamps)
                continue
            lower, upper = sorted((layer0, layer1), key=self.routing.index)
            cut_layer = self.cut_between.get((lower, upper))
            if cut_layer is None:
                raise Unreadable("%s line %d joins %s and %s, which no single cut layer connects"
                                 % (csv_path, number, layer0, layer1))
            found = grid.via(cut_layer, x0, y0, x1, y1)
            if found is None:
                raise Unreadable("%s line %d: no %s via of %s within %g um of (%.3f, %.3f) or (%.3f, %.3f)"
                                 % (csv_path, number, cut_layer, grid.net, VIA_REACH, x0, y0, x1, y1))
            gap, via = found
            via["current"] += milliamps
            via["resistors"] += 1
            self.reach[cut_layer] = max(self.reach[cut_layer], gap)

        for via in grid.vias:
            if via["resistors"] == 0:
                self.idle[via["layer"]] += 1
                continue
            per_cut = via["current"] / via["cuts"]
            limit = DERATE * density_at(self.limit_density(via["layer"]), via["area"]) * via["area"]
            utilization = per_cut / limit
            self.vias[via["layer"]].add(utilization, (
                "%-4s %-9s %s at (%.3f, %.3f)  %d cuts  %.4f mA, %.5f mA a cut of %.5f mA  %6.1f%%"
                % (grid.net, via["layer"], via["name"], via["x"], via["y"], via["cuts"], via["current"],
                   per_cut, limit, 100 * utilization)))

    def segment(self, grid, layer, x0, y0, x1, y1, milliamps):
        width = grid.width(layer, x0, y0, x1, y1)
        if width is None:
            self.outside[(grid.net, layer)] += 1
            self.outside_largest[(grid.net, layer)] = max(self.outside_largest[(grid.net, layer)], milliamps)
            return
        limit = DERATE * density_at(self.limit_density(layer), width) * width
        utilization = milliamps / limit
        self.wires[layer].add(utilization, (
            "%-4s %-9s (%.3f, %.3f) to (%.3f, %.3f)  width %.3f um  %.4f mA of %.4f mA  %6.1f%%"
            % (grid.net, layer, x0, y0, x1, y1, width, milliamps, limit, 100 * utilization)))


# REPORT

def report_lines(check, run, def_path, arguments, report, power, over_path):
    lines = ["Electromigration of the supply grid", ""]
    lines.append("sign-off run   %s (signoff %s, %s)" % (run, report.get("version"), report.get("verdict")))
    lines.append("layout         %s" % def_path)
    if arguments.currents:
        lines.append("currents       %s, not the run's own solution" % arguments.currents)
    lines.append("technology     %s" % arguments.lef)
    lines.append("workload       %s from %s to %s ([power] of %s)" % (
        power.get("workload", "the default run"), power.get("from_ns", "its start"),
        power.get("to_ns", "its end"), arguments.config))
    for item in report["checks"]["power"].get("items", []):
        if item.get("name") == "total":
            lines.append("power          %s" % item.get("text"))
    for note in report["checks"]["power"].get("notes", []):
        lines.append("               %s" % note)
    figures = report["figures"]
    lines.append("power_mw       %.2f at workload, %.2f at %.2f times" % (
        figures["power_mw"], figures["power_mw"] * MARGIN, MARGIN))
    if "workload_ns" in figures:
        lines.append("workload_ns    %.1f" % figures["workload_ns"])
    for item in report["checks"]["ir"].get("items", []):
        lines.append("ir             %s: %s" % (item.get("name"), item.get("text")))
    lines.append("rule           each current times %.2f, under %.0f%% of the layer's DCCURRENTDENSITY, which is "
                 "in mA/um of width for wires and mA/um2 of cut area for vias" % (MARGIN, 100 * DERATE))
    lines.append("               A via carries the sum of its resistors in the csv, shared evenly by its cuts.")
    lines.append("")

    lines.append("%-10s %-5s %-12s %9s %7s %8s" % ("layer", "kind", "LEF limit", "judged", "over", "worst"))
    for name, layer in check.layers.items():
        for kind, tallies, unit in (("wire", check.wires, "mA/um"), ("via", check.vias, "mA/um2")):
            if name in tallies:
                tally = tallies[name]
                lines.append("%-10s %-5s %-12s %9d %7d %7.1f%%" % (
                    name, kind, density_text(layer["density"], unit), tally.judged, len(tally.over),
                    100 * max(tally.worst)[0]))
    lines.append("")

    for name in check.layers:
        for kind, tallies in (("SEGMENTS", check.wires), ("VIAS", check.vias)):
            if name in tallies:
                lines.append("WORST %s %s" % (name.upper(), kind))
                lines.extend(text for _, text in sorted(tallies[name].worst, reverse=True))
                lines.append("")

    lines.append("NOT JUDGED")
    lines.append("Segments on no wire or via of the net's special wiring lie inside cell and macro supply pins, "
                 "which the cell and macro views own.")
    for (net, layer), count in sorted(check.outside.items()):
        lines.append("%-4s %-9s %7d segments, largest %.4f mA" % (net, layer, count,
                                                                  check.outside_largest[(net, layer)]))
    for layer, count in sorted(check.idle.items()):
        lines.append("%-14s %7d vias that no resistor of the csv reaches" % (layer, count))
    lines.append("")
    lines.append("Each via resistor went to the nearest via of its cut layer, at most this far from one of its nodes:")
    for name in check.layers:
        if name in check.reach:
            lines.append("%-14s %.3f um" % (name, check.reach[name]))
    lines.append("")

    tallies = list(check.wires.values()) + list(check.vias.values())
    judged = sum(tally.judged for tally in tallies)
    over = sum(len(tally.over) for tally in tallies)
    worst = max((max(tally.worst)[0] for tally in tallies if tally.worst), default=0.0)
    lines.append("goal           worst item %.1f%% of the limit, goal at most %.1f%%"
                 % (100 * worst, arguments.goal_percent))
    lines.append("")
    if over:
        lines.append("Every item over the limit is listed in %s." % over_path)
        lines.append("")
        lines.append("EM FAIL: %d of %d segments and vias over the limit" % (over, judged))
    elif judged and 100 * worst > arguments.goal_percent:
        lines.append("EM FAIL: worst item %.1f%% of the limit, above the goal of %.1f%%"
                     % (100 * worst, arguments.goal_percent))
    elif judged:
        lines.append("EM PASS: %d segments and vias under the limit" % judged)
    else:
        raise Unreadable("no segment or via of %s lies on the grid" % run)
    return lines


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Hold the supply segment and via currents of a sign-off run "
                                                 "to half of the technology LEF's DC current density.")
    parser.add_argument("run", help="sign-off out folder with report.json and ir/NET.current.csv")
    parser.add_argument("--config", default="signoff/bsync.toml", help="sign-off configuration of the run")
    parser.add_argument("--variant", help="variant of the run, where the configuration takes one")
    parser.add_argument("--def", dest="def_path", help="layout of the run (default: RUN/layout/final.def)")
    parser.add_argument("--currents", help="folder of NET.current.csv from another solution of the run's grid "
                                           "(default: RUN/ir)")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--goal-percent", type=float, default=100.0,
                        help="fail also when the worst item exceeds this share of the limit (default 100)")
    parser.add_argument("--report", default="build/checks/em/report.txt",
                        help="report; the items over the limit go to REPORT.over beside it")
    arguments = parser.parse_args()
    base, extension = os.path.splitext(arguments.report)
    over_path = base + ".over" + extension
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    for path in (arguments.report, over_path):
        if os.path.exists(path):
            os.remove(path)

    try:
        lines, over = run_check(arguments, over_path)
    except Unreadable as error:
        message = "EM ERROR: %s" % error
        with open(arguments.report, "w") as handle:
            handle.write(message + "\n")
        print(message, file=sys.stderr)
        return 2
    with open(over_path, "w") as handle:
        handle.write("".join(text + "\n" for _, text in sorted(over, reverse=True)))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    print("report: %s" % arguments.report)
    return 0 if lines[-1].startswith("EM PASS") else 1


def run_check(arguments, over_path):
    check, report, power, def_path = measure(arguments)
    lines = report_lines(check, arguments.run, def_path, arguments, report, power, over_path)
    over = [item for tally in list(check.wires.values()) + list(check.vias.values()) for item in tally.over]
    return lines, over


def measure(arguments):
    run = arguments.run
    def_path = arguments.def_path or os.path.join(run, "layout", "final.def")
    report, nets, power = read_run(run, arguments.config, arguments.variant)
    layers, lef_vias = read_lef(arguments.lef)

    currents = arguments.currents or os.path.join(run, "ir")
    csv_paths = {}
    for net in nets:
        csv_paths[net] = os.path.join(currents, "%s.current.csv" % net)
        if not os.path.isfile(csv_paths[net]):
            raise Unreadable("%s is missing" % csv_paths[net])
    found = set(os.path.basename(path)[:-len(".current.csv")]
                for path in glob.glob(os.path.join(currents, "*.current.csv")))
    if found - set(nets):
        raise Unreadable("%s has currents of nets that the report does not name: %s"
                         % (currents, ", ".join(sorted(found - set(nets)))))

    units, via_text, net_text = def_sections(def_path, nets)
    via_shapes = dict(lef_vias)
    try:
        via_shapes.update(def_vias(via_text, units, def_path))
    except (IndexError, ValueError):
        raise Unreadable("%s: cannot read the VIAS section" % def_path)
    check = Check(layers, arguments.lef)
    for net in nets:
        if not net_text[net]:
            raise Unreadable("%s has no special net %s" % (def_path, net))
        shapes, placed = def_special_net(net_text[net], units, def_path, net)
        grid = Grid(net, shapes, placed, via_shapes, layers, def_path)
        check.net(grid, csv_paths[net])
    return check, report, power, def_path


if __name__ == "__main__":
    sys.exit(main())
