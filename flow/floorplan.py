#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# MACROS
BANK_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SMALL_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
BANK_COUNT = 8
SMALL_COUNT = 3

# OUTLINE RULES
# The outline was fixed at the RTL freeze of release 1.0 from that synthesis' cell area, and
# every later RTL is laid out in it. A netlist's own area only sets the outline of a trial.
FROZEN_CELL_AREA = 859800.6
ASPECT = 1.6
WEST_LANE_MIN = 60.0
EAST_MOUTH_MIN = 100.0
BANK_GAP = 4.8
HALO = 10.0
BANK_CHANNEL = 120.0
QUEUE_CHANNEL = 40.0

# VARIANTS
# base keeps the outline of the release 1.0 freeze. compact takes the same cell area in a die of at
# most 80% of base's, at the lowest starting utilization on a 0.5% step whose die fits. Its queue
# pair stands over the east end of the bank row, so the pair is lifted to leave a routing corridor
# above the banks. The west lane beside the north bank row is kept free of cells for the buses,
# and the TAP is fenced in the lane beside the south row, near its pins: placed with the MBIST
# further east, its reset ran there and back and missed its recovery budget.
VARIANTS = {
    "base": {"utilization": 0.53, "max_die_area": 3187000.0, "queue_gap": 2 * HALO, "west_lane_split": False},
    "compact": {"utilization": 0.665, "max_die_area": 2549000.0, "queue_gap": 60.0, "west_lane_split": True},
}

# Rows are cut 0.8 um clear of every macro. A pin edge that faces a channel
# is set 1.44 um off the row boundary, so that the row beside it is kept.
# At 0.84 um the router could not reach some pins past the grid's Metal2
# via pads on that row's rail.
RAIL_CLEARANCE = 1.44

# Die margin around the core, in sites and rows. There is no core ring, so
# the margin only has to give the pins room to be reached.
MARGIN_SITES = 20
MARGIN_ROWS = 3

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "endmodule"}


def default_paths():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
    sram = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return {
        "netlist": os.path.join(ROOT, "build", "synth", "bsync.v"),
        "liberty": os.path.join(platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
        "tech_lef": os.path.join(platform, "lef", "sg13g2_tech.lef"),
        "cell_lef": os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        "bank_lef": os.path.join(sram, BANK_MASTER + ".lef"),
        "small_lef": os.path.join(sram, SMALL_MASTER + ".lef"),
        "output": os.path.join(ROOT, "build", "floorplan", "bsync.mk"),
    }


# LIBRARY DATA

def read_text(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def liberty_areas(path):
    areas = {}
    text = read_text(path)
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        area = re.compile(r"\barea\s*:\s*([0-9.eE+-]+)").search(text, match.end())
        if area:
            areas[match.group(1)] = float(area.group(1))
    return areas


def macro_size(path, master):
    text = read_text(path)
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)" % re.escape(master), text, re.S)
    if not match:
        sys.exit("floorplan: no SIZE for %s in %s" % (master, path))
    return float(match.group(1)), float(match.group(2))


def site_size(path):
    match = re.search(r"SITE\s+CoreSite\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", read_text(path), re.S)
    if not match:
        sys.exit("floorplan: no CoreSite in %s" % path)
    return float(match.group(1)), float(match.group(2))


def manufacturing_grid(path):
    match = re.search(r"MANUFACTURINGGRID\s+([0-9.]+)", read_text(path))
    return float(match.group(1)) if match else 0.005


# NETLIST

def instance_counts(path, top):
    modules = {}
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        counts = {}
        for statement in match.group(2).split(";"):
            head = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
            if head and head.group(1) not in VERILOG_KEYWORDS:
                counts[head.group(1)] = counts.get(head.group(1), 0) + 1
        modules[match.group(1)] = counts
    if top not in modules:
        sys.exit("floorplan: module %s not found in %s" % (top, path))

    flat = {}

    def expand(module, factor):
        for master, count in modules[module].items():
            if master in modules:
                expand(master, factor * count)
            else:
                flat[master] = flat.get(master, 0) + factor * count

    expand(top, 1)
    return flat


def cell_area(counts, areas):
    total = 0.0
    missing = []
    for master, count in counts.items():
        if master in (BANK_MASTER, SMALL_MASTER):
            continue
        if master not in areas:
            missing.append(master)
            continue
        total += areas[master] * count
    if missing:
        sys.exit("floorplan: cells without Liberty area: %s" % " ".join(sorted(missing)))
    return total


# GRID SNAPPING

def snap(value, step):
    return round(round(value / step) * step, 6)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 6)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 6)


def derive(cell, paths, variant="base"):
    utilization = VARIANTS[variant]["utilization"]
    site_w, row_h = site_size(paths["cell_lef"])
    grid = manufacturing_grid(paths["tech_lef"])
    bank_w, bank_h = macro_size(paths["bank_lef"], BANK_MASTER)
    small_w, small_h = macro_size(paths["small_lef"], SMALL_MASTER)
    for value in (site_w, row_h):
        if abs(value / grid - round(value / grid)) > 1e-6:
            sys.exit("floorplan: site %.3f is off the manufacturing grid" % value)

    macro_area = BANK_COUNT * bank_w * bank_h + SMALL_COUNT * small_w * small_h
    core_area = (macro_area + cell) / utilization

    # Outline
    row_floor = WEST_LANE_MIN + 4 * bank_w + 3 * BANK_GAP + EAST_MOUTH_MIN
    west_lane = snap_up(WEST_LANE_MIN + HALO, site_w)
    bank_pitch = snap_up(bank_w + BANK_GAP, site_w)
    bank_row = 3 * bank_pitch + bank_w
    width = max(math.sqrt(core_area * ASPECT), row_floor, west_lane + bank_row + EAST_MOUTH_MIN)
    width = snap(width, site_w)
    height = snap(core_area / width, row_h)

    # Bank field
    south_y = 0.0
    north_y = snap(bank_h + BANK_CHANNEL, row_h) + RAIL_CLEARANCE
    field_top = north_y + bank_h
    banks = []
    for index in range(BANK_COUNT):
        column = index % 4
        x = west_lane + column * bank_pitch
        banks.append((x, north_y if index < 4 else south_y))
    east_mouth = width - (west_lane + bank_row)

    # Output queue pair above the field's east end
    queue_x = snap_down(width - small_w, site_w)
    lower_y = snap_up(field_top + VARIANTS[variant]["queue_gap"], row_h)
    upper_y = snap(lower_y + small_h + QUEUE_CHANNEL, row_h) + RAIL_CLEARANCE
    queue_top = upper_y + small_h

    # Reference store in the north-west corner
    reference = (0.0, snap_down(height - small_h, row_h))

    if reference[1] < field_top + 2 * HALO:
        sys.exit("floorplan: height %.2f leaves no band for the reference store" % height)
    if queue_top + 2 * HALO > height:
        sys.exit("floorplan: height %.2f cannot hold the output queue pair" % height)
    if east_mouth < EAST_MOUTH_MIN:
        sys.exit("floorplan: east mouth %.2f is under %.0f um" % (east_mouth, EAST_MOUTH_MIN))

    margin_x = MARGIN_SITES * site_w
    margin_y = MARGIN_ROWS * row_h
    die = (0.0, 0.0, width + 2 * margin_x, height + 2 * margin_y)
    if die[2] * die[3] > VARIANTS[variant]["max_die_area"]:
        sys.exit("floorplan: die %.2f x %.2f is %.1f um2, over the %s bound of %.1f um2"
                 % (die[2], die[3], die[2] * die[3], variant, VARIANTS[variant]["max_die_area"]))
    core = (margin_x, margin_y, margin_x + width, margin_y + height)

    def place(point):
        return (round(point[0] + margin_x, 6), round(point[1] + margin_y, 6))

    # West lane: the part beside the north bank row is blocked, and the TAP is fenced in the rest
    lane_blockage = tap_region = None
    if VARIANTS[variant]["west_lane_split"]:
        lane_blockage = place((0.0, north_y)) + place((west_lane - HALO, field_top + HALO))
        tap_region = place((0.0, 0.0)) + place((west_lane - HALO, north_y))

    return {
        "site": (site_w, row_h),
        "macro_area": macro_area,
        "cell_area": cell,
        "core_area": width * height,
        "row_floor": row_floor,
        "width": width,
        "height": height,
        "die": die,
        "core": core,
        "west_lane": west_lane,
        "east_mouth": east_mouth,
        "channel": north_y - bank_h,
        "queue_channel": upper_y - lower_y - small_h,
        "banks": [place(bank) for bank in banks],
        "reference": place(reference),
        "queues": [place((queue_x, lower_y)), place((queue_x, upper_y))],
        "west_pins": (round(margin_y + field_top + HALO, 3), round(margin_y + reference[1] - HALO, 3)),
        "east_pins": (round(margin_y + lower_y + small_h, 3), round(margin_y + upper_y, 3)),
        "south_pins": (round(margin_x, 3), round(margin_x + west_lane - HALO, 3)),
        "lane_blockage": lane_blockage,
        "tap_region": tap_region,
    }


def numbers(values):
    return " ".join("%.3f" % value for value in values)


def write_fragment(path, plan, netlist):
    lines = [
        "# Written by flow/floorplan.py from %s" % netlist,
        "export DIE_AREA = %s" % numbers(plan["die"]),
        "export CORE_AREA = %s" % numbers(plan["core"]),
        "export FLOORPLAN_BANKS = %s" % numbers(v for bank in plan["banks"] for v in bank),
        "export FLOORPLAN_REFERENCE = %s" % numbers(plan["reference"]),
        "export FLOORPLAN_QUEUES = %s" % numbers(v for queue in plan["queues"] for v in queue),
        "export FLOORPLAN_HALO = %.3f" % HALO,
        "export FLOORPLAN_WEST_PINS = %s" % numbers(plan["west_pins"]),
        "export FLOORPLAN_EAST_PINS = %s" % numbers(plan["east_pins"]),
        "export FLOORPLAN_SOUTH_PINS = %s" % numbers(plan["south_pins"]),
        "export FLOORPLAN_CELL_AREA = %.1f" % plan["cell_area"],
    ]
    if plan["tap_region"]:
        lines.append("export FLOORPLAN_TAP_REGION = %s" % numbers(plan["tap_region"]))
    if plan["lane_blockage"]:
        lines.append("export FLOORPLAN_LANE_BLOCKAGE = %s" % numbers(plan["lane_blockage"]))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def report(plan, counts, areas):
    flops = sum(count for master, count in counts.items() if master in SCAN_TWINS)
    scan_growth = sum(count * (areas.get(SCAN_TWINS[master], 0.0) - areas[master])
                      for master, count in counts.items() if master in SCAN_TWINS)
    used = plan["macro_area"] + plan["cell_area"]
    print("cell area        %12.1f um2" % plan["cell_area"])
    print("macro area       %12.1f um2" % plan["macro_area"])
    print("core             %8.2f x %.2f um (aspect %.3f)" % (plan["width"], plan["height"], plan["width"] / plan["height"]))
    print("utilization      %12.1f %%" % (100.0 * used / plan["core_area"]))
    print("scan flops       %12d (+%.1f um2, %.1f %% after the swap)" %
          (flops, scan_growth, 100.0 * (used + scan_growth) / plan["core_area"]))
    print("bank row floor   %12.2f um" % plan["row_floor"])
    print("west lane        %12.2f um" % plan["west_lane"])
    print("east mouth       %12.2f um" % plan["east_mouth"])
    print("bank channel     %12.2f um" % plan["channel"])
    print("queue channel    %12.2f um" % plan["queue_channel"])
    print("die              %s (%.1f um2)" % (numbers(plan["die"]), plan["die"][2] * plan["die"][3]))
    print("core area        %s" % numbers(plan["core"]))
    for index, bank in enumerate(plan["banks"]):
        print("bank %d           %s" % (index, numbers(bank)))
    print("reference        %s" % numbers(plan["reference"]))
    for index, queue in enumerate(plan["queues"]):
        print("queue %d          %s" % (index, numbers(queue)))


def main():
    paths = default_paths()
    parser = argparse.ArgumentParser(description="Derive the bsync floorplan from the synthesized netlist.")
    parser.add_argument("--netlist", default=paths["netlist"])
    parser.add_argument("--liberty", default=paths["liberty"])
    parser.add_argument("--cell-area", type=float, default=FROZEN_CELL_AREA,
                        help="standard-cell area in um2 that sets the outline (default: the frozen one)")
    parser.add_argument("--top", default="bsync")
    parser.add_argument("--variant", default="base", choices=sorted(VARIANTS))
    parser.add_argument("-o", "--output", default=paths["output"])
    args = parser.parse_args()
    paths.update(liberty=args.liberty)

    areas = liberty_areas(args.liberty)
    counts = instance_counts(args.netlist, args.top)
    found = (counts.get(BANK_MASTER, 0), counts.get(SMALL_MASTER, 0))
    if found != (BANK_COUNT, SMALL_COUNT):
        sys.exit("floorplan: netlist has %d + %d macros, expected %d + %d" % (found + (BANK_COUNT, SMALL_COUNT)))

    plan = derive(args.cell_area, paths, args.variant)
    write_fragment(args.output, plan, args.netlist)
    report(plan, counts, areas)
    netlist_area = cell_area(counts, areas)
    print("netlist cells    %12.1f um2, %.1f %% of the core with the macros"
          % (netlist_area, 100.0 * (plan["macro_area"] + netlist_area) / plan["core_area"]))


if __name__ == "__main__":
    main()
