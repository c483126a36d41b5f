#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import floorplan
import used_spares

# TARGETS
# Each variant's outline is frozen where the specification derives it (Frozen outline, Compact
# outline), and its starting utilization is taken at the cell area of the release 1.0 freeze.
OUTLINES = {
    "base": {"utilization": 53.0, "die": (0.0, 0.0, 2248.32, 1417.50), "core": (9.60, 11.34, 2238.72, 1406.16),
             "max_die_area": 3187000.0},
    "compact": {"utilization": 66.5, "die": (0.0, 0.0, 2009.28, 1266.30), "core": (9.60, 11.34, 1999.68, 1254.96),
                "max_die_area": 2549000.0},
}
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
HALO = 10.0
HALO_TOLERANCE = 1.0
CHANNEL = (110.0, 130.0)
QUEUE_CHANNEL_MAX = 60.0
BANK_GAP_MAX = 10.0
WEST_LANE_MIN = 60.0
EAST_MOUTH_MIN = 100.0
CHAINS = 8
CHAIN_SPREAD = 0.05
FEED_FRACTIONS = (0.1, 0.3, 0.5, 0.7, 0.9)

PIN_SIDES = [
    (r"s_axis_", "west"),
    (r"ring_", "west"),
    (r"m_axis_", "east"),
    (r"(core_clk|core_rst_n|test_clk|test_mode|scan_en|scan_in|scan_out|tap_)", "south"),
]

FIRST_STAGE = re.compile(r"(^|[./])stage1_q($|[$_\[])")
TAP = re.compile(r"^u_tap[./]")
SPARE = re.compile(r"^spare_")
TAP_FLOPS = 48

MACRO_ROLES = [
    (re.compile(r"(^|[./])u_buffer[./]g_bank(?:\[|_)(\d+)\]?_?[./]u_sram[./]u_macro$"), "bank"),
    (re.compile(r"(^|[./])u_correlator[./]u_reference[./]u_macro$"), "reference"),
    (re.compile(r"(^|[./])u_output[./]g_queue(?:\[|_)(\d+)\]?_?[./]u_sram[./]u_macro$"), "queue"),
]


# DEF READING

def statements(text, section):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    design = {"text": text}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    design["scale"] = scale
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, (y + max(count_y - 1, 0) * step_y) / scale))
    design["rows"] = rows

    components = {}
    for statement in statements(text, "COMPONENTS"):
        head = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        components[head.group(1)] = {
            "master": head.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    keepouts = {}
    for statement in statements(text, "BLOCKAGES"):
        match = re.search(r"PLACEMENT.*?\+\s+COMPONENT\s+(\S+).*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement, re.S)
        if match:
            keepouts[match.group(1)] = tuple(int(value) / scale for value in match.groups()[1:])
    design["keepouts"] = keepouts

    pins = {}
    for statement in statements(text, "PINS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        ports = []
        for port in re.finditer(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                r"\s*\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            layer = port.group(1)
            x1, y1, x2, y2, x, y = (int(value) / scale for value in port.groups()[1:])
            ports.append((layer, x + x1, y + y1, x + x2, y + y2))
        pins[name] = {"net": re.search(r"\+\s+NET\s+(\S+)", statement).group(1),
                      "special": "+ SPECIAL" in statement, "ports": ports}
    design["pins"] = pins

    nets = {}
    clock_nets = set()
    for statement in statements(text, "NETS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        head = statement.split(" + ", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if re.search(r"\+\s+USE\s+CLOCK\b", statement):
            clock_nets.add(name)
    design["nets"] = nets
    design["clock_nets"] = clock_nets
    return design


def plain(name):
    return name.replace("\\", "")


# CHECKS

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def core_box(design):
    rows = design["rows"]
    site_h = design["row_height"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows) + site_h)


def check_outline(design, report, args):
    core = core_box(design)
    width, height = core[2] - core[0], core[3] - core[1]
    report.check("aspect", abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                 "core %.2f x %.2f um, %.3f:1" % (width, height, width / height))

    paths = floorplan.default_paths()
    bank = floorplan.macro_size(paths["bank_lef"], floorplan.BANK_MASTER)
    small = floorplan.macro_size(paths["small_lef"], floorplan.SMALL_MASTER)
    sizes = {floorplan.BANK_MASTER: bank, floorplan.SMALL_MASTER: small}
    design["sizes"] = sizes
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                     for c in design["components"].values() if c["master"] in sizes)
    areas = floorplan.liberty_areas(args.liberty)
    counts = floorplan.instance_counts(args.netlist, "bsync")
    outline = OUTLINES[args.variant]
    frozen = all(abs(a - b) < 0.005 for a, b in zip(design["die"] + core, outline["die"] + outline["core"]))
    report.check("frozen outline", frozen, "die %s, core %s (%s)" % (
        " ".join("%.2f" % value for value in design["die"]), " ".join("%.2f" % value for value in core), args.variant))
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    report.check("die area", die_area <= outline["max_die_area"],
                 "%.1f um2, at most %.1f um2 (%s)" % (die_area, outline["max_die_area"], args.variant))
    start = 100.0 * (macro_area + floorplan.FROZEN_CELL_AREA) / (width * height)
    report.check("utilization", abs(start - outline["utilization"]) <= UTILIZATION_TOLERANCE,
                 "%.1f %% at the RTL freeze that fixed the outline (its cells and the macros over the core)" % start)
    netlist = 100.0 * (macro_area + floorplan.cell_area(counts, areas)) / (width * height)
    print("INFO utilization of this netlist %.1f %% at the start" % netlist)

    placed = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master in sizes:
            placed += sizes[master][0] * sizes[master][1]
        elif master in areas and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            placed += areas[master]
    print("INFO utilization now %.1f %%" % (100.0 * placed / (width * height)))
    return core


def find_macros(design, report):
    macros = {}
    for name, component in design["components"].items():
        if component["master"] not in design["sizes"]:
            continue
        role = None
        for pattern, kind in MACRO_ROLES:
            match = pattern.search(plain(name))
            if match:
                role = kind + (match.group(2) if kind != "reference" else "")
        if role is None or role in macros:
            report.check("macro names", False, "%s has no single role in the floorplan" % name)
            continue
        width, height = design["sizes"][component["master"]]
        macros[role] = dict(component, name=name, width=width, height=height)
    expected = ["bank%d" % index for index in range(8)] + ["reference", "queue0", "queue1"]
    missing = [role for role in expected if role not in macros]
    report.check("macros found", not missing, "missing %s" % missing if missing else "all 11 by name")
    return macros


def check_macros(design, macros, core, report):
    banks = [macros.get("bank%d" % index) for index in range(8)]
    if None in banks:
        return
    north, south = banks[:4], banks[4:]
    report.check("bank orientation",
                 all(bank["orient"] == "N" for bank in north) and all(bank["orient"] == "FS" for bank in south),
                 "north row %s, south row %s" % ([b["orient"] for b in north], [b["orient"] for b in south]))
    report.check("bank rows", len({b["y"] for b in north}) == 1 and len({b["y"] for b in south}) == 1
                 and abs(south[0]["y"] - core[1]) < 0.01,
                 "north row at y %s, south row at y %s on the core edge %.2f"
                 % (sorted({b["y"] for b in north}), sorted({b["y"] for b in south}), core[1]))
    channel = north[0]["y"] - (south[0]["y"] + south[0]["height"])
    report.check("bank channel", CHANNEL[0] <= channel <= CHANNEL[1], "%.2f um" % channel)
    columns = all(abs(north[i]["x"] - south[i]["x"]) < 0.01 for i in range(4))
    order = all(north[i]["x"] < north[i + 1]["x"] for i in range(3))
    gaps = [north[i + 1]["x"] - north[i]["x"] - north[i]["width"] for i in range(3)]
    report.check("bank columns", columns and order and all(0 <= gap <= BANK_GAP_MAX for gap in gaps),
                 "banks 0 to 3 west to east over 4 to 7, gaps %s um" % ["%.2f" % gap for gap in gaps])
    lane = north[0]["x"] - core[0]
    mouth = core[2] - (north[3]["x"] + north[3]["width"])
    report.check("west lane", lane >= WEST_LANE_MIN, "%.2f um" % lane)
    report.check("east mouth", mouth >= EAST_MOUTH_MIN, "%.2f um" % mouth)

    reference = macros["reference"]
    field_top = north[0]["y"] + north[0]["height"]
    report.check("reference store", reference["orient"] == "N" and reference["y"] >= field_top
                 and reference["x"] - core[0] <= HALO and core[3] - (reference["y"] + reference["height"]) <= HALO,
                 "%s at %.2f %.2f, north-west corner" % (reference["orient"], reference["x"], reference["y"]))

    lower, upper = sorted((macros["queue0"], macros["queue1"]), key=lambda queue: queue["y"])
    facing = upper["y"] - (lower["y"] + lower["height"])
    report.check("output queues", lower["orient"] == "FS" and upper["orient"] == "N"
                 and abs(lower["x"] - upper["x"]) < 0.01 and lower["y"] >= field_top
                 and lower["x"] + lower["width"] > north[3]["x"] and core[2] - (lower["x"] + lower["width"]) <= HALO
                 and 0 < facing <= QUEUE_CHANNEL_MAX,
                 "%s below %s, facing across %.2f um at the east edge" % (lower["orient"], upper["orient"], facing))

    # Keep-outs: none on the sides that face a channel, and clipped by the core edge
    channel_side = {"N": 1, "FS": 3}
    bad = []
    for role, macro in sorted(macros.items()):
        keepout = design["keepouts"].get(macro["name"])
        if keepout is None:
            bad.append("%s has none" % role)
            continue
        box = (macro["x"], macro["y"], macro["x"] + macro["width"], macro["y"] + macro["height"])
        sides = (box[0] - keepout[0], box[1] - keepout[1], keepout[2] - box[2], keepout[3] - box[3])
        room = (box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        free = channel_side.get(macro["orient"]) if role != "reference" else None
        for side, value in enumerate(sides):
            target = 0.0 if side == free else min(HALO, room[side])
            if abs(value - target) > HALO_TOLERANCE:
                bad.append("%s side %d is %.1f" % (role, side, value))
    report.check("keep-outs", not bad, "; ".join(bad) if bad else "%.0f um, none on the channel sides" % HALO)


def check_pins(design, core, report):
    die = design["die"]
    lane_end = min((c["x"] for c in design["components"].values()
                    if c["master"] == floorplan.BANK_MASTER and c["x"] is not None), default=core[0])
    wrong = []
    south_x = {}
    for name, pin in design["pins"].items():
        if pin["special"] or pin["net"] in ("VDD", "VSS"):
            continue
        if not pin["ports"]:
            wrong.append("%s unplaced" % name)
            continue
        _, x1, y1, x2, y2 = pin["ports"][0]
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        side = ("west" if x1 <= die[0] + 0.01 else "east" if x2 >= die[2] - 0.01 else
                "south" if y1 <= die[1] + 0.01 else "north" if y2 >= die[3] - 0.01 else "inside")
        rule = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, name)), None)
        if rule is None:
            wrong.append("%s has no side rule" % name)
        elif side != rule:
            wrong.append("%s on the %s edge" % (name, side))
        elif side == "south":
            south_x[name] = x
            if x > lane_end:
                wrong.append("%s east of the west lane" % name)
    report.check("pin sides", not wrong, "; ".join(wrong[:6]) if wrong else "all signal pins on their edges")
    if south_x:
        clock = south_x.get("core_clk")
        report.check("clock pin", clock is not None and clock == min(south_x.values()) and clock - core[0] <= HALO,
                     "core_clk at x %s, first on the south edge" % ("%.2f" % clock if clock is not None else "none"))

    width = core[2] - core[0]
    for net in ("VDD", "VSS"):
        ports = [port for pin in design["pins"].values() if pin["net"] == net for port in pin["ports"]]
        centres = sorted((p[1] + p[3]) / 2 for p in ports if p[0] == "TopMetal1" and p[4] >= die[3] - 0.01)
        offsets = [min(abs(c - (core[0] + f * width)) for c in centres) for f in FEED_FRACTIONS] if centres else [math.inf]
        report.check("%s feed pins" % net, len(ports) == 5 and len(centres) == 5 and max(offsets) <= width / 20,
                     "%d pins, %d on TopMetal1 at the north edge, at most %.1f um from their points"
                     % (len(ports), len(centres), max(offsets)))
        check_feed_straps(design, net, [p for p in ports if p[0] == "TopMetal1"], report)


def supply_stripes(design, net, layer):
    # (width, x1, y1, x2, y2) of each stripe of the net on the layer, from its SPECIALNETS entry
    section = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", design["text"], re.S | re.M)
    entry = re.search(r"^\s*- %s\b.*?;" % re.escape(net), section.group(0), re.S | re.M) if section else None
    if entry is None:
        return []
    scale = design["scale"]
    stripes = []
    for match in re.finditer(r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) (?:-?\d+ )?\) "
                             r"\( (-?\d+|\*) (-?\d+|\*)" % re.escape(layer), entry.group(0)):
        width, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        stripes.append((int(width) / scale, int(x1) / scale, int(y1) / scale, int(x2) / scale, int(y2) / scale))
    return stripes


def check_feed_straps(design, net, pins, report):
    # The grid generator can leave out a strap without a warning, and a pin then stands on a
    # narrow strap. Each rail must have five TopMetal1 straps wider than the others, up to the
    # north edge, and each feed pin must lie on one of them and be as wide.
    die = design["die"]
    stripes = [s for s in supply_stripes(design, net, "TopMetal1") if s[1] == s[3] and max(s[2], s[4]) >= die[3] - 0.01]
    widths = sorted({round(s[0], 3) for s in stripes})
    wide = [s for s in stripes if widths and round(s[0], 3) == widths[-1] and len(widths) > 1]
    unfed = []
    for _, x1, _, x2, _ in pins:
        if not any(abs(s[1] - (x1 + x2) / 2) < 0.01 and abs(s[0] - (x2 - x1)) < 0.01 for s in wide):
            unfed.append("%.2f" % ((x1 + x2) / 2))
    report.check("%s feed straps" % net, len(wide) == 5 and not unfed,
                 "%d TopMetal1 straps to the north edge, widths %s um, %d at %s um%s"
                 % (len(stripes), widths, len(wide), widths[-1] if widths else "-",
                    ", pins off them at x %s" % unfed if unfed else ", one under each pin"))


def check_chains(design, report, used, chain_report):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    def successor(net, port):
        found = []
        queue, seen = [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if pin == port:
                        found.append(("port", pin))
                    continue
                master = components.get(inst, {}).get("master", "")
                if master.startswith("sg13g2_sdf") and pin == "SCD":
                    found.append(("flop", inst))
                elif master.startswith("sg13g2_dllrq") and pin == "D":
                    found.append(("latch", inst))
                elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pin == "A" and (inst, "X") in pin_net:
                    queue.append(pin_net[(inst, "X")])
                elif master.startswith("sg13g2_inv_") and pin == "A" and (inst, "Y") in pin_net:
                    queue.append(pin_net[(inst, "Y")])
        return found

    lengths = []
    ends = []
    problems = []
    on_chain = set()
    for chain in range(CHAINS):
        port_in, port_out = "scan_in[%d]" % chain, "scan_out[%d]" % chain
        net = pin_net.get(("PIN", port_in))
        count, last = 0, None
        while net is not None:
            found = successor(net, port_out)
            if len(found) != 1:
                problems.append("chain %d breaks after %d flops (%d successors)" % (chain, count, len(found)))
                break
            kind, inst = found[0]
            if kind == "port":
                break
            if inst in on_chain:
                problems.append("chain %d loops at %s" % (chain, inst))
                break
            on_chain.add(inst)
            if kind == "flop":
                count += 1
                last = inst
            net = pin_net.get((inst, "Q"))
        lengths.append(count)
        ends.append(last)

    # Spare registers are scan flops on no chain, whose clock pin a tie cell holds
    def tied(inst, pin):
        net = pin_net.get((inst, pin))
        return any(components.get(other, {}).get("master", "").startswith("sg13g2_tie")
                   for other, _ in nets.get(net, []))

    spares, spare_faults = set(), []
    for name, component in sorted(components.items()):
        master = component["master"]
        if not SPARE.search(plain(name)) or not master.startswith(("sg13g2_sdf", "sg13g2_df")) or plain(name) in used:
            continue
        faults = []
        if not master.startswith("sg13g2_sdf"):
            faults.append("is a plain flop")
        if name in on_chain:
            faults.append("is on a chain")
        if not tied(name, "CLK"):
            faults.append("has no tie cell on its clock pin")
        if faults:
            spare_faults.append("%s %s" % (plain(name), " and ".join(faults)))
        else:
            spares.add(name)
    report.check("spare registers", bool(spares) and not spare_faults,
                 "; ".join(spare_faults[:4]) if spare_faults else
                 "%d scan flops off the chains, each clock pin held by a tie cell" % len(spares))

    # A spare register that an ECO used is an ordinary scan flop, on a chain, with its clock,
    # reset, scan data and scan enable driven
    if used:
        by_name = {plain(name): name for name in components}
        chained = read_chain_report(chain_report) if chain_report else None
        used_registers, used_faults = 0, []
        for name, entry in sorted(used.items()):
            if name not in by_name:
                used_faults.append("%s is not in the DEF" % name)
                continue
            inst = by_name[name]
            master = components[inst]["master"]
            if master != entry["master"]:
                used_faults.append("%s is a %s, listed as %s" % (name, master, entry["master"]))
            if not used_spares.is_register(master) and not used_spares.is_register(entry["master"]):
                continue
            used_registers += 1
            faults = []
            if not master.startswith("sg13g2_sdf"):
                faults.append("is a plain flop")
            if inst not in on_chain:
                faults.append("is on no chain of the DEF")
            if chained is not None and name not in chained:
                faults.append("is not in the chain report")
            if pin_net.get((inst, "CLK")) not in design["clock_nets"]:
                faults.append("has its clock pin off the clock nets")
            for pin in ("CLK", "RESET_B", "SCD", "SCE"):
                if pin_net.get((inst, pin)) is None:
                    faults.append("has %s unconnected" % pin)
                elif tied(inst, pin):
                    faults.append("has a tie cell on %s" % pin)
            if faults:
                used_faults.append("%s %s" % (name, " and ".join(faults)))
        report.check("used spare registers", not used_faults,
                     "; ".join(used_faults[:4]) if used_faults else
                     "%d of %d listed spares, each a chained scan flop with clock, reset and scan pins driven"
                     % (used_registers, len(used)))

    scan_flops = sorted(name for name, c in components.items() if c["master"].startswith("sg13g2_sdf"))
    longest, shortest = max(lengths), min(lengths)
    spread = (longest - shortest) / longest if longest else 1.0
    report.check("scan chains", not problems and shortest > 0 and spread <= CHAIN_SPREAD,
                 "; ".join(problems) if problems else
                 "%d chains of %d to %d flops (%.1f %% apart)" % (CHAINS, shortest, longest, 100 * spread))
    stray = [plain(name) for name in scan_flops if name not in on_chain and name not in spares]
    report.check("scan flops off the chains", not stray,
                 "%d: %s" % (len(stray), stray[:4]) if stray else
                 "all %d scan flops but the spare registers are on a chain" % (len(scan_flops) - len(spares)))
    first_stages = [plain(end) for end in ends if end and FIRST_STAGE.search(plain(end))]
    report.check("chain ends", not first_stages,
                 "end on a synchronizer's first stage: %s" % first_stages if first_stages else "no chain ends on a synchronizer's first stage")

    # Plain flops are the TAP's alone
    tap, stray = 0, []
    for name, component in sorted(components.items()):
        if not component["master"].startswith("sg13g2_df"):
            continue
        if TAP.search(plain(name)):
            tap += 1
        else:
            stray.append(plain(name))
    report.check("plain flops", not stray and tap == TAP_FLOPS,
                 "%d TAP flops%s" % (tap, ", and %d others: %s" % (len(stray), stray[:4]) if stray else ""))


def read_chain_report(path):
    names = set()
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.match(r"^\d+ (\S+)$", line.strip())
            if not match:
                raise SystemExit("%s:%d: not a 'CHAIN INSTANCE' line: %r" % (path, number, line))
            names.add(plain(match.group(1)))
    return names


def check_layers(design, config, report):
    text = design["text"]
    top_vias = set()
    for statement in statements(text, "VIAS"):
        if re.search(r"TopMetal2|TopVia2", statement):
            top_vias.add(re.match(r"-\s+(\S+)", statement).group(1))
    used = []
    for section in ("PINS", "SPECIALNETS", "NETS"):
        for statement in statements(text, section):
            if "TopMetal2" in statement or "TopVia2" in statement or any(" %s " % via in statement for via in top_vias):
                used.append("%s %s" % (section, statement.split()[1]))
    report.check("TopMetal2", not used, "used by %s" % used[:4] if used else "no signal or supply shape")
    supply_top = bool(re.search(r"TopMetal1", "\n".join(statements(text, "SPECIALNETS"))))
    report.check("supply layer", supply_top, "supply straps on TopMetal1" if supply_top else "no TopMetal1 straps")

    settings = {}
    with open(config, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    top = settings.get("MAX_ROUTING_LAYER")
    report.check("top signal layer", top == "TopMetal1", "MAX_ROUTING_LAYER = %s in %s" % (top, os.path.relpath(config, ROOT)))


def main():
    paths = floorplan.default_paths()
    parser = argparse.ArgumentParser(description="Hold a placed bsync DEF to the floorplan and scan targets.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"))
    parser.add_argument("--variant", default="base", choices=sorted(OUTLINES))
    parser.add_argument("--netlist", default=paths["netlist"])
    parser.add_argument("--liberty", default=paths["liberty"])
    parser.add_argument("--spare-used", help="used-spare list of an ECO, whose registers are held as chained scan flops")
    parser.add_argument("--scan-chains", help="chain report that must name every used spare register")
    args = parser.parse_args()

    design = read_def(args.def_file)
    design["row_height"] = floorplan.site_size(paths["cell_lef"])[1]
    report = Report()
    core = check_outline(design, report, args)
    macros = find_macros(design, report)
    check_macros(design, macros, core, report)
    check_pins(design, core, report)
    check_chains(design, report, used_spares.read(args.spare_used), args.scan_chains)
    check_layers(design, args.config, report)
    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
