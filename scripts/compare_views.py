#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# PORT GROUPS
# Interfaces of the integration notes, in their order.
PORT_GROUPS = [
    ("sample input", r"s_axis_t(data|valid|last|ready)(\[\d+\])?"),
    ("output", r"m_axis_t(data|valid|last|user|ready)(\[\d+\])?"),
    ("ring", r"ring_(in|out)_(data|valid)(\[\d+\])?"),
    ("test access port", r"tap_(tms|tdi|tdo)"),
    ("resets", r"core_rst_n|ring_rst_n|tap_trst_n"),
    ("scan", r"scan_(in|out)\[\d+\]"),
    ("test controls", r"test_mode|scan_en"),
    ("clocks", r"core_clk|ring_clk|test_clk"),
]

SKIPPED_REASONS = {
    "clock port": "a clock port outside its own mode",
    "case analysis": "held by case analysis",
}

FIGURES = {
    "setup": "input",
    "hold": "input",
    "clock to output, late": "output",
    "clock to output, early": "output",
}


class ViewError(Exception):
    pass


def port_group(port):
    for group, pattern in PORT_GROUPS:
        if re.fullmatch(pattern, port):
            return group
    raise ViewError(f"port {port} is in no port group")


# LIBERTY
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]!\']+|[(){}:;,]', text)


def parse_liberty(text):
    """Groups as {'type', 'args', 'attributes', 'groups'}."""
    tokens = liberty_tokens(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError("Liberty ends inside a group")
        position += 1
        return tokens[position - 1]

    def arguments():
        values = []
        while True:
            token = take()
            if token == ")":
                return values
            if token != ",":
                values.append(token.strip('"'))

    def group(kind, args):
        node = {"type": kind, "args": args, "attributes": {}, "groups": []}
        while True:
            token = take()
            if token == "}":
                return node
            following = take()
            if following == ":":
                value = take().strip('"')
                if take() != ";":
                    raise ViewError(f"Liberty attribute {token} is not closed")
                node["attributes"][token] = value
            elif following == "(":
                values = arguments()
                after = take()
                if after == "{":
                    node["groups"].append(group(token, values))
                elif after == ";":
                    node["attributes"][token] = values
                else:
                    raise ViewError(f"Liberty statement {token} is not closed")
            else:
                raise ViewError(f"cannot read Liberty near {token} {following}")

    kind = take()
    if take() != "(":
        raise ViewError("Liberty does not begin with a group")
    args = arguments()
    if take() != "{":
        raise ViewError("Liberty does not begin with a group")
    return group(kind, args)


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


class Table:
    def __init__(self, node, templates):
        self.name = node["type"]
        template = node["args"][0] if node["args"] else "scalar"
        values = numbers(node["attributes"].get("values", []))
        if template == "scalar":
            self.variables, self.indices, self.values = [], [], values
            return
        if template not in templates:
            raise ViewError(f"Liberty table template {template} is not defined")
        self.variables = []
        self.indices = []
        for position in (1, 2):
            variable = templates[template]["attributes"].get(f"variable_{position}")
            if variable is None:
                break
            index = node["attributes"].get(f"index_{position}", templates[template]["attributes"].get(f"index_{position}"))
            self.variables.append(variable)
            self.indices.append(numbers(index))
        self.values = values
        size = 1
        for index in self.indices:
            size *= len(index)
        if size != len(values):
            raise ViewError(f"Liberty table {self.name} has {len(values)} values for {size} places")

    def at(self, **point):
        if not self.variables:
            return self.values[0]
        places = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise ViewError(f"no value given for the table variable {variable}")
            places.append(bracket(index, point[variable]))
        if len(places) == 1:
            (low, high, weight), = places
            return self.values[low] * (1 - weight) + self.values[high] * weight
        (low1, high1, weight1), (low2, high2, weight2) = places
        width = len(self.indices[1])

        def value(row, column):
            return self.values[row * width + column]

        return ((value(low1, low2) * (1 - weight2) + value(low1, high2) * weight2) * (1 - weight1)
                + (value(high1, low2) * (1 - weight2) + value(high1, high2) * weight2) * weight1)


def bracket(index, value):
    """Neighbouring places and weight; outside the index the end segment is extended."""
    if len(index) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(index) - 1 and index[upper] < value:
        upper += 1
    lower = upper - 1
    return lower, upper, (value - index[lower]) / (index[upper] - index[lower])


def read_model(path):
    library = parse_liberty(Path(path).read_text())
    templates = {node["args"][0]: node for node in library["groups"] if node["type"] == "lu_table_template"}
    cells = [node for node in library["groups"] if node["type"] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path} holds {len(cells)} cells, not one")
    pins = {}

    def collect(node):
        for child in node["groups"]:
            if child["type"] == "pin":
                arcs = []
                for timing in child["groups"]:
                    if timing["type"] != "timing":
                        continue
                    tables = {table["type"]: Table(table, templates) for table in timing["groups"]}
                    arcs.append({"type": timing["attributes"].get("timing_type", "combinational"),
                                 "related": timing["attributes"].get("related_pin", ""),
                                 "tables": tables})
                pins[child["args"][0]] = {"capacitance": float(child["attributes"].get("capacitance", 0.0)),
                                          "arcs": arcs}
            elif child["type"] == "bus":
                collect(child)

    collect(cells[0])
    return pins


# MODEL FIGURES
CHECK_TYPES = {"setup": ("setup_rising", "setup_falling"), "hold": ("hold_rising", "hold_falling")}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall", "setup_rising": "rise", "setup_falling": "fall",
              "hold_rising": "rise", "hold_falling": "fall"}


def model_figure(pins, port, figure, slews, load, clock_edge=None):
    """The model's figure for one port, and the clock that it is related to. With clock_edge, only the
    arcs of that edge of the clock count: the capture edge of a check, the launch edge of an output."""
    if port not in pins:
        raise ViewError(f"the model has no pin {port}")
    results = []
    if figure in CHECK_TYPES:
        side = "max" if figure == "setup" else "min"
        for arc in pins[port]["arcs"]:
            if arc["type"] not in CHECK_TYPES[figure] or clock_edge not in (None, EDGE_TYPES[arc["type"]]):
                continue
            clock_slew = slews[arc["related"]][side][EDGE_TYPES[arc["type"]]]
            for edge, name in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
                if name in arc["tables"]:
                    point = {"related_pin_transition": clock_slew,
                             "constrained_pin_transition": slews[port][side][edge]}
                    results.append((arc["tables"][name].at(**point), arc["related"]))
        pick = max
    else:
        # A timer takes every arc of a pin, so the late figure is the largest of them and the early one
        # the smallest, whichever group holds it.
        side = "max" if figure.endswith("late") else "min"
        # The load axis of the tables counts the pin's own capacitance.
        total = load + pins[port]["capacitance"]
        for arc in pins[port]["arcs"]:
            if arc["type"] not in ("rising_edge", "falling_edge") or clock_edge not in (None, EDGE_TYPES[arc["type"]]):
                continue
            clock_slew = slews[arc["related"]][side][EDGE_TYPES[arc["type"]]]
            for name in ("cell_rise", "cell_fall"):
                if name in arc["tables"]:
                    point = {"input_net_transition": clock_slew, "total_output_net_capacitance": total}
                    results.append((arc["tables"][name].at(**point), arc["related"]))
        pick = max if side == "max" else min
    if not results:
        return None
    value = pick(value for value, _ in results)
    clocks = sorted({clock for _, clock in results})
    return value, clocks


# BLOCK FIGURES
def read_report(path):
    text = path.read_text()
    start = text.find('{"checks"')
    if start < 0:
        raise ViewError(f"{path} holds no timing report")
    try:
        return json.loads(text[start:])["checks"]
    except json.JSONDecodeError as error:
        raise ViewError(f"cannot read {path}: {error}")


def port_arrival(points, port):
    if not points or points[0]["pin"] != port:
        raise ViewError(f"a path does not begin at port {port}")
    return points[0]["arrival"]


def block_figures(folder, port, direction):
    """{(figure, clock edge): (seconds, clock)} from the worst paths through one port; paths without a clock
    check are skipped. The edge is the capture edge of a check and the launch edge of an output."""
    report = folder / ("from" if direction == "input" else "to") / f"{port}.json"
    if not report.exists():
        raise ViewError(f"{report} is missing")
    found = {}
    skipped = {"max": [], "min": []}
    for check in read_report(report):
        side = check["path_type"]
        if direction == "input":
            if check["type"] != "check" or "target_clock_path" not in check:
                skipped[side].append(check["type"])
                continue
            clock = check["target_clock_path"]
            data = check["source_path"]
            clock_delay = clock[-1]["arrival"] - port_arrival(clock, clock[0]["pin"])
            data_delay = data[-1]["arrival"] - port_arrival(data, port)
            if side == "max":
                figure, value = "setup", data_delay - clock_delay + check["margin"]
            else:
                figure, value = "hold", clock_delay - data_delay + check["margin"]
            related = check["target_clock"]
            edge = check["target_clock_edge"]
        else:
            if "source_clock_path" not in check:
                skipped[side].append(check["type"])
                continue
            clock = check["source_clock_path"]
            value = check["source_path"][-1]["arrival"] - port_arrival(clock, clock[0]["pin"])
            figure = "clock to output, late" if side == "max" else "clock to output, early"
            related = check["source_clock"]
            edge = check["source_clock_edge"]
        if (figure, edge) in found:
            worse = max if figure in ("setup", "hold", "clock to output, late") else min
            value = worse(value, found[figure, edge][0])
        found[figure, edge] = (value, related)
    return found, skipped


def read_slews(path):
    slews = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            raise ViewError(f"cannot read the slew line '{line}' of {path}")
        name, direction = fields[:2]
        values = [float(value) for value in fields[2:]]
        slews[name] = {"direction": direction, "max": {"rise": values[0], "fall": values[1]},
                       "min": {"rise": values[2], "fall": values[3]}}
    if not slews:
        raise ViewError(f"{path} lists no ports")
    return slews


def read_periods(path):
    periods = {}
    for line in path.read_text().splitlines():
        match = re.match(r"create_clock -name (\S+) -period ([0-9.eE+-]+) ", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
    if not periods:
        raise ViewError(f"{path} creates no clock")
    return periods


def read_loads(path):
    loads = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set_load -pin_load ([0-9.eE+-]+) \[get_ports \{([^}]+)\}\]", line)
        if match:
            for port in match.group(2).split():
                loads[port] = float(match.group(1))
    return loads


# COMPARISON
def compare_corner(corner, folder, model_path, tolerance_ps, period_share):
    """Rows per port and the ports left out, with the reason."""
    slews = read_slews(folder / "slews.tsv")
    loads = read_loads(folder / "constraints.sdc")
    periods = read_periods(folder / "constraints.sdc")
    pins = read_model(model_path)
    clocks = {port for port in slews if any(arc["type"].endswith("clock_tree_path")
                                             for arc in pins.get(port, {"arcs": []})["arcs"])}
    if not clocks:
        raise ViewError(f"{model_path} has no clock pin with an insertion delay")
    skipped_ports = {}
    for line in (folder / "skipped.txt").read_text().splitlines():
        port, _, kind = line.partition("\t")
        if kind not in SKIPPED_REASONS:
            raise ViewError(f"cannot read the skipped port line '{line}' of {folder / 'skipped.txt'}")
        skipped_ports[port] = SKIPPED_REASONS[kind]
    rows = []
    left_out = []
    for port, entry in sorted(slews.items()):
        if port in clocks:
            continue
        if port in skipped_ports:
            left_out.append((port_group(port), port, "any", skipped_ports[port]))
            continue
        direction = entry["direction"]
        group = port_group(port)
        block, skipped = block_figures(folder, port, direction)
        for figure, kind in FIGURES.items():
            if kind != direction:
                continue
            if direction == "output" and port not in loads:
                raise ViewError(f"the constraints give output {port} no load")
            measured = {edge: entry for (name, edge), entry in block.items() if name == figure}
            if not measured:
                model = model_figure(pins, port, figure, slews, loads.get(port, 0.0))
                side = "max" if figure in ("setup", "clock to output, late") else "min"
                kinds = sorted({"max delay" if kind == "path_delay" else kind.replace("_", " ") for kind in skipped[side]})
                reason = "only " + " and ".join(kinds) + " paths" if kinds else "no constrained path"
                if model is not None:
                    reason += ", an arc in the model"
                left_out.append((group, port, figure, reason))
                continue
            for edge, (seconds, clock) in sorted(measured.items()):
                model = model_figure(pins, port, figure, slews, loads.get(port, 0.0), edge)
                if model is None:
                    rows.append((group, corner, figure, port, seconds * 1e9, None, f"block only, {edge} edge", 0.0))
                    continue
                note = "" if model[1] == [clock] else f"model clocks {model[1]}, block {clock}"
                rows.append((group, corner, figure, port, seconds * 1e9, model[0], note, periods[clock]))
    failures = []
    for group, corner_name, figure, port, block, model, note, period in rows:
        if block is None or model is None or note:
            failures.append(f"{corner_name} {figure} {port}: {note}")
            continue
        allowed = max(tolerance_ps / 1000.0, period_share * period)
        if abs(model - block) > allowed:
            failures.append(f"{corner_name} {figure} {port}: block {block:.4f} ns, model {model:.4f} ns, "
                            f"difference {model - block:+.4f} ns")
    return rows, left_out, failures


def worst_rows(rows):
    """One row per group, corner and figure: the worst block and model figures, and the largest difference."""
    summary = {}
    for group, corner, figure, port, block, model, note, _ in rows:
        if block is None or model is None:
            continue
        key = (group, corner, figure)
        worse = min if figure.endswith("early") else max
        entry = summary.setdefault(key, {"block": block, "model": model, "difference": model - block, "port": port})
        entry["block"] = worse(entry["block"], block)
        entry["model"] = worse(entry["model"], model)
        if abs(model - block) > abs(entry["difference"]):
            entry["difference"] = model - block
            entry["port"] = port
    order = {group: position for position, (group, _) in enumerate(PORT_GROUPS)}
    corners = list(dict.fromkeys(row[1] for row in rows))
    figures = list(FIGURES)
    return [(key, summary[key]) for key in sorted(
        summary, key=lambda key: (order[key[0]], corners.index(key[1]), figures.index(key[2])))]


def rst_table(rows, left_out, tolerance_ps, period_share):
    lines = ["Each figure is the worst of the group's ports, in ns at the block's pins, with nominal delays. The block's",
             "own comes from the final DEF with the sign-off SPEF, the view constraints and the input slews of the",
             "sign-off constraints. The model's comes from its Liberty tables at the same slews and loads.",
             "", ".. list-table::", "   :header-rows: 1", ""]
    header = ["port group", "corner", "figure", "block (ns)", "model (ns)", "largest difference (ns)", "at port"]
    lines.append("   * - " + header[0])
    lines += [f"     - {cell}" for cell in header[1:]]
    for (group, corner, figure), entry in worst_rows(rows):
        cells = [group, corner, figure, f"{entry['block']:.3f}", f"{entry['model']:.3f}",
                 f"{entry['difference']:+.4f}", f"``{entry['port']}``"]
        lines.append("   * - " + cells[0])
        lines += [f"     - {cell}" for cell in cells[1:]]
    lines.append("")
    lines.append(f"Tolerance: {tolerance_ps:g} ps or {period_share * 100:g}% of the period of the port's clock, "
                 "whichever is larger, at every port.")
    if left_out:
        lines.append("")
        lines.append("Not compared:")
        lines.append("")
        grouped = {}
        for group, port, figure, reason in left_out:
            grouped.setdefault((group, figure, reason), []).append(port)
        for (group, figure, reason), ports in sorted(grouped.items()):
            lines.append(f"- {group}, {figure}: {len(ports)} ports ({reason})")
    return "\n".join(lines) + "\n"


# ABSTRACT
def lef_check(lef_path, pins_path, layers):
    """Pins of the LEF against the layout's own pin shapes, and obstructions over the die on each layer."""
    text = Path(lef_path).read_text()
    problems = []
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        raise ViewError(f"{lef_path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    lef_pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        use = re.search(r"USE (\w+)", match.group(2))
        lef_pins[match.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    layout_pins = {}
    for line in Path(pins_path).read_text().splitlines():
        name, use, layer, *box = line.split("\t")
        layout_pins.setdefault(name, {"use": use, "shapes": []})["shapes"].append(
            (layer, tuple(round(float(value), 3) for value in box)))
    if not layout_pins:
        raise ViewError(f"{pins_path} lists no pins")
    for name, pin in sorted(layout_pins.items()):
        if name not in lef_pins:
            problems.append(f"pin {name} is missing")
            continue
        if sorted(pin["shapes"]) != lef_pins[name]["shapes"]:
            problems.append(f"pin {name}: LEF {lef_pins[name]['shapes']}, layout {sorted(pin['shapes'])}")
        if pin["use"] in ("POWER", "GROUND") and {layer for layer, _ in pin["shapes"]} != {"TopMetal1"}:
            problems.append(f"supply pin {name} is not on TopMetal1 alone")
    for name in sorted(set(lef_pins) - set(layout_pins)):
        problems.append(f"pin {name} is not in the layout")
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    covered = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                covered.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    for layer in layers:
        boxes = covered.get(layer, [])
        if not any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height for box in boxes):
            problems.append(f"no obstruction over the whole die on {layer}")
    for layer in sorted(set(covered) - set(layers)):
        problems.append(f"obstruction on {layer}, which the block leaves to the chip")
    summary = {"pins": len(lef_pins), "signal": sum(pin["use"] == "SIGNAL" for pin in lef_pins.values()),
               "layers": sorted(covered), "size": (width, height)}
    return summary, problems


def shift_arc(model, pin, timing_type, shift, output):
    """A copy of the model in which every table of one timing group of one pin is moved by shift."""
    lines = Path(model).read_text().split("\n")
    start = next((number for number, line in enumerate(lines) if re.match(rf'\s*pin\("{re.escape(pin)}"\)', line)), None)
    if start is None:
        raise ViewError(f"{model} has no pin {pin}")
    typed = next((number for number in range(start, len(lines))
                  if re.match(rf"\s*timing_type : {timing_type};", lines[number])), None)
    if typed is None:
        raise ViewError(f"pin {pin} has no {timing_type} arc")
    depth = 0
    changed = 0
    for number in range(typed, len(lines)):
        line = lines[number]
        if depth == 0 and line.strip() == "}":
            break
        depth += line.count("{") - line.count("}")
        if re.match(r'\s*values\("', line) or (changed and line.lstrip().startswith('"')):
            lines[number] = re.sub(r"-?\d+\.?\d*(e[-+]?\d+)?", lambda match: f"{float(match.group(0)) + shift:.5f}", line)
            changed += 1
    if not changed:
        raise ViewError(f"the {timing_type} arc of pin {pin} has no tables")
    Path(output).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "BLOCK_DIR", "MODEL"), required=True)
    timing.add_argument("--tolerance-ps", type=float, default=10.0)
    timing.add_argument("--tolerance-period-share", type=float, default=0.001)
    timing.add_argument("--rst", required=True)
    shift = commands.add_parser("shift-arc")
    shift.add_argument("model")
    shift.add_argument("--pin", required=True)
    shift.add_argument("--type", required=True)
    shift.add_argument("--ns", type=float, required=True)
    shift.add_argument("-o", "--output", required=True)
    abstract = commands.add_parser("lef")
    abstract.add_argument("lef")
    abstract.add_argument("--pins", required=True)
    abstract.add_argument("--layers", nargs="+", required=True)
    args = parser.parse_args()

    try:
        if args.command == "lef":
            summary, problems = lef_check(args.lef, args.pins, args.layers)
            print(f"{args.lef}: {summary['pins']} pins, {summary['signal']} signal, die {summary['size'][0]} x "
                  f"{summary['size'][1]} um, obstructions on {' '.join(summary['layers'])}")
            for problem in problems:
                print(f"FAIL {problem}")
            print("LEF CHECK " + ("FAIL" if problems else "PASS"))
            return 1 if problems else 0

        if args.command == "shift-arc":
            shift_arc(args.model, args.pin, args.type, args.ns, args.output)
            return 0

        rows = []
        left_out = []
        failures = []
        for name, folder, model in args.corner:
            corner_rows, corner_left_out, corner_failures = compare_corner(
                name, Path(folder), model, args.tolerance_ps, args.tolerance_period_share)
            rows += corner_rows
            left_out += [entry for entry in corner_left_out if entry not in left_out]
            failures += corner_failures
        table = rst_table(rows, left_out, args.tolerance_ps, args.tolerance_period_share)
        Path(args.rst).write_text(table)
        print(table)
        print(f"ports compared {len({row[3] for row in rows})}, figures {len(rows)}")
        for failure in failures:
            print(f"FAIL {failure}")
        print("VIEW COMPARE " + ("FAIL" if failures else "PASS"))
        return 1 if failures else 0
    except (ViewError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("VIEW COMPARE ERROR")
        return 2


if __name__ == "__main__":
    sys.exit(main())
