#!/usr/bin/env python3
import argparse
import heapq
import re
import sys
from collections import defaultdict

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIA_BOTTOM = [(re.compile(r"^[Vv]ia(\d)"), lambda match: int(match.group(1)) - 1),
              (re.compile(r"^TopVia1"), lambda match: 4),
              (re.compile(r"^TopVia2"), lambda match: 5)]
SPARE_ROW_UM = 3.78                 # a folded cluster spans two rows


class Unreadable(Exception):
    pass


# PATH REPORT

def read_report(path):
    """Launch clock, data and capture clock points of report_checks -format full_clock_expanded."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    point = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) ([v^]) (\S+) \((\S+)\)\s*$")
    sections = [[]]
    figures = {}
    for line in lines:
        match = point.match(line)
        if match:
            fanout, cap, slew, delay, time, edge, pin, master = match.groups()
            sections[-1].append({"pin": pin, "master": master, "edge": edge, "slew": float(slew),
                                 "delay": float(delay), "time": float(time),
                                 "fanout": int(fanout) if fanout else None,
                                 "cap_ff": 1000 * float(cap) if cap else None})
        elif "data arrival time" in line and sections[-1]:
            sections.append([])
        for name in ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "slack"):
            found = re.match(r"^\s*(-?[\d.]+)\s+(?:-?[\d.]+\s+)?%s" % name, line)
            if found and name not in figures:
                figures[name] = float(found.group(1))
    if len(sections) < 2 or not sections[0] or not sections[1] or "slack" not in figures:
        raise Unreadable("%s holds no expanded path with its slack" % path)
    arrival, required = sections[0], sections[1]
    launch = next((index for index, item in enumerate(arrival) if item["pin"].endswith("/CLK")), None)
    if launch is None:
        raise Unreadable("%s: no launch clock pin" % path)
    return arrival[:launch + 1], arrival[launch + 1:], required, figures


# LAYOUT FACTS OF THE PATH

def read_facts(path):
    facts = {"inst": {}, "terms": defaultdict(list), "spares": [], "slack": None}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    for line in lines:
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack":
            facts["slack"] = float(fields[1])
        elif kind == "inst":
            facts["inst"][unescape(fields[1])] = (box(fields[2:6]), fields[6])
        elif kind in ("driver", "load"):
            facts["terms"][fields[6]].append((kind, unescape(fields[1]), box(fields[2:6])))
        elif kind == "spare":
            facts["spares"].append((fields[1], box(fields[2:6])))
        elif kind not in ("die", "net"):
            raise Unreadable("%s: unexpected line %r" % (path, line))
    if facts["slack"] is None or not facts["inst"]:
        raise Unreadable("%s holds no path" % path)
    return facts


def unescape(name):
    return name.replace("\\", "")


def box(fields):
    return tuple(float(value) for value in fields)


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ROUTED WIRES
# Each net of the path becomes a graph of its routed segments and vias, split wherever another
# point of the net lies on a segment, and the wire from the driver to a load is the shortest way
# through it between the nodes that lie on the two pins.

def read_wires(path, names):
    wanted = set(names)
    wires = {}
    scale = None
    in_nets = False
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = unescape(stripped.split()[1])
                current = name if name in wanted else None
                text = []
            if current is not None:
                text.append(stripped)
                if stripped.endswith(";"):
                    wires[current] = parse_routing(" ".join(text), scale)
                    current = None
    missing = wanted - set(wires)
    if scale is None or missing:
        raise Unreadable("%s: no routing for %s" % (path, ", ".join(sorted(missing)) or "any net"))
    return wires


def parse_routing(text, scale):
    segments, vias = [], []
    routed = text.find("+ ROUTED")
    if routed < 0:
        return segments, vias
    body = re.split(r"\s\+\s(?!ROUTED)", text[routed + 2:])[0].rstrip(" ;")
    for element in re.split(r"\b(?:ROUTED|NEW)\s+", body)[1:]:
        element = re.sub(r"RECT\s*\([^)]*\)", "", element)
        tokens = re.findall(r"\([^)]*\)|\S+", element)
        layer = ROUTING_LAYERS.index(tokens[0])
        last = None
        for token in tokens[1:]:
            if token.startswith("("):
                values = token.strip("()").split()
                x = last[0] if values[0] == "*" else float(values[0]) / scale
                y = last[1] if values[1] == "*" else float(values[1]) / scale
                if last is not None:
                    segments.append((layer, last, (x, y)))
                last = (x, y)
            elif token.startswith("MASK") or re.fullmatch(r"\d+", token):
                continue
            else:
                for pattern, bottom in VIA_BOTTOM:
                    match = pattern.match(token)
                    if match:
                        vias.append((bottom(match), last))
                        break
                else:
                    raise Unreadable("unknown via %s" % token)
        if last is not None and not any(segment[0] == layer and last in segment[1:] for segment in segments):
            segments.append((layer, last, last))
    return segments, vias


def wire_graph(segments, vias):
    points = defaultdict(set)
    for layer, start, end in segments:
        points[layer].update((start, end))
    for bottom, point in vias:
        points[bottom].add(point)
        points[bottom + 1].add(point)
    edges = defaultdict(list)
    length = 0.0
    for layer, start, end in segments:
        length += manhattan(start, end)
        low_x, high_x = sorted((start[0], end[0]))
        low_y, high_y = sorted((start[1], end[1]))
        inside = sorted((point for point in points[layer]
                         if low_x <= point[0] <= high_x and low_y <= point[1] <= high_y),
                        key=lambda point: manhattan(start, point))
        for first, second in zip(inside, inside[1:]):
            distance = manhattan(first, second)
            edges[(layer, first)].append(((layer, second), distance))
            edges[(layer, second)].append(((layer, first), distance))
    for bottom, point in vias:
        edges[(bottom, point)].append(((bottom + 1, point), 0.0))
        edges[(bottom + 1, point)].append(((bottom, point), 0.0))
    return edges, length


def pin_nodes(edges, rect):
    """Nodes on the lowest routing layer that reaches into the pin's box."""
    found = defaultdict(list)
    for node in edges:
        layer, (x, y) = node
        if rect[0] - 0.01 <= x <= rect[2] + 0.01 and rect[1] - 0.01 <= y <= rect[3] + 0.01:
            found[layer].append(node)
    return found[min(found)] if found else []


def routed_distance(edges, sources, targets):
    targets = set(targets)
    best = {node: 0.0 for node in sources}
    queue = [(0.0, node) for node in sources]
    while queue:
        distance, node = heapq.heappop(queue)
        if node in targets:
            return distance
        if distance > best.get(node, float("inf")):
            continue
        for neighbour, step in edges[node]:
            if distance + step < best.get(neighbour, float("inf")):
                best[neighbour] = distance + step
                heapq.heappush(queue, (distance + step, neighbour))
    return None


# SPARE CLUSTERS

def clusters(spares):
    boxes = defaultdict(list)
    for name, rect in spares:
        match = re.match(r"^spare_(x\d+y\d+)_", name)
        if match:
            boxes[match.group(1)].append(rect)
    return {name: (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
            for name, rects in boxes.items()}


def clusters_between(cluster_boxes, first, second, margin):
    """Clusters whose box meets the box of a stage, widened by margin in y."""
    low_x, high_x = sorted((first[0], second[0]))
    low_y, high_y = sorted((first[1], second[1]))
    return sorted(name for name, rect in cluster_boxes.items()
                  if rect[2] >= low_x and rect[0] <= high_x and rect[3] >= low_y - margin and rect[1] <= high_y + margin)


def nearest_cluster(cluster_boxes, point):
    def gap(rect):
        return max(rect[0] - point[0], 0, point[0] - rect[2]) + max(rect[1] - point[1], 0, point[1] - rect[3])
    name = min(cluster_boxes, key=lambda name: gap(cluster_boxes[name]))
    return name, gap(cluster_boxes[name])


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Stages of one timing path with their wires and the spare clusters around them")
    parser.add_argument("report", help="report_checks -format full_clock_expanded of the path")
    parser.add_argument("facts", help="the layout facts that scripts/path_stages.tcl wrote beside it")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--run-name", default="unnamed")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        launch_clock, data, capture_clock, figures = read_report(arguments.report)
        facts = read_facts(arguments.facts)
        if abs(figures["slack"] - facts["slack"]) > 0.00015:
            raise Unreadable("the report's slack %.4f is not the session's %.4f" % (figures["slack"], facts["slack"]))
        net_of = {}
        for net, terms in facts["terms"].items():
            for kind, name, rect in terms:
                net_of[name] = net
        stages = []
        for driver, load in zip([launch_clock[-1]] + data[:-1], data):
            if load["pin"].split("/")[0] == driver["pin"].split("/")[0]:
                continue
            stages.append((driver, load))
        data_nets = [net_of[load["pin"]] for driver, load in stages if load["pin"] in net_of]
        if len(data_nets) != len(stages):
            raise Unreadable("%s lacks the net of a data pin" % arguments.facts)
        wires = read_wires(arguments.def_file, data_nets)
        cluster_boxes = clusters(facts["spares"])
    except Unreadable as error:
        print("error: %s" % error, file=sys.stderr)
        return 2

    lines = ["Path %s to %s, run %s" % (launch_clock[-1]["pin"].rsplit("/", 1)[0], data[-1]["pin"].rsplit("/", 1)[0],
                                        arguments.run_name),
             "",
             "%-58s %-16s %7s %7s %7s %6s %8s %8s %8s %7s  %s" % (
                 "driver -> load", "driver cell", "cell ns", "wire ns", "slew", "cap fF", "dist um", "wire um",
                 "net um", "detour", "clusters in the stage's box")]
    totals = defaultdict(float)
    terms_of = facts["terms"]
    for driver, load in stages:
        net = net_of[load["pin"]]
        driver_rect = next(rect for kind, name, rect in terms_of[net] if name == driver["pin"])
        load_rect = next(rect for kind, name, rect in terms_of[net] if name == load["pin"])
        edges, net_length = wire_graph(*wires[net])
        routed = routed_distance(edges, pin_nodes(edges, driver_rect), pin_nodes(edges, load_rect))
        if routed is None:
            print("error: the wire of %s does not join %s to %s" % (net, driver["pin"], load["pin"]), file=sys.stderr)
            return 2
        distance = manhattan(centre(driver_rect), centre(load_rect))
        near = clusters_between(cluster_boxes, centre(driver_rect), centre(load_rect), SPARE_ROW_UM)
        cell = driver["delay"]
        lines.append("%-58s %-16s %7.3f %7.3f %7.3f %6.1f %8.1f %8.1f %8.1f %7.2f  %s" % (
            shorten(driver["pin"]) + " -> " + shorten(load["pin"]), driver["master"], cell, load["delay"],
            load["slew"], driver.get("cap_ff") or 0.0, distance, routed, net_length,
            routed / distance if distance > 0 else 1.0, " ".join(near) or "-"))
        totals["cell"] += cell
        totals["wire"] += load["delay"]
        totals["distance"] += distance
        totals["routed"] += routed
    lines.append("%-58s %-16s %7.3f %7.3f %7s %6s %8.1f %8.1f %8s %7.2f" % (
        "total", "", totals["cell"], totals["wire"], "", "", totals["distance"], totals["routed"], "",
        totals["routed"] / totals["distance"]))

    lines += ["", "Cells of the path and their nearest spare cluster (um, gap between boxes)"]
    for item in [launch_clock[-1]] + data[1::2]:
        inst = item["pin"].rsplit("/", 1)[0]
        rect, master = facts["inst"][inst]
        nearest = "%s %.1f" % nearest_cluster(cluster_boxes, centre(rect)) if cluster_boxes else "none in the layout"
        lines.append("  %-44s %-16s at %8.2f %8.2f   %s" % (inst, master, *centre(rect), nearest))

    launch_edge = launch_clock[0]["time"] - launch_clock[0]["delay"]
    capture_edge = capture_clock[0]["time"] - capture_clock[0]["delay"]
    launch_latency = launch_clock[-1]["time"] - launch_edge
    capture_latency = capture_clock[-1]["time"] - capture_edge
    lines += ["",
              "launch clock latency %.4f ns, %d cells" % (launch_latency, len(launch_clock) // 2),
              "capture clock latency %.4f ns, %d cells" % (capture_latency, len(capture_clock) // 2),
              "capture less launch %.4f ns" % (capture_latency - launch_latency),
              "clock to Q %.4f ns, then cells %.4f ns and wires %.4f ns" % (
                  data[0]["delay"], totals["cell"] - data[0]["delay"], totals["wire"]),
              "uncertainty %.4f, pessimism removed %.4f, setup %.4f ns" % (
                  figures.get("clock uncertainty", 0), figures.get("clock reconvergence pessimism", 0),
                  figures.get("library setup time", 0)),
              "slack %.4f ns" % figures["slack"]]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def shorten(pin):
    return re.sub(r"\$_[A-Z0-9_]+_/", "/", pin)


if __name__ == "__main__":
    sys.exit(main())
