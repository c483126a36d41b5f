import argparse
import collections
import math
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
CELL_LEF = PDK / "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
CELL_SPICE = PDK / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
MODELS = PDK / "libs.tech/ngspice/models"
OSDI = PDK / "libs.tech/ngspice/osdi"
EXTRACT_RULES = PDK / "libs.tech/magic/ihp-sg13g2-extract.tech"

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
MAGIC_PLANES = {f"metal{index + 1}": name for index, name in enumerate(METALS)}
GDS_NWELL = (31, 0)
SUPPLY = 1.2
FREQUENCY = 100e6
SIDEWALL_REACH_UM = 40.0


def fail(message):
    sys.exit(f"supply_capacitance: {message}")


# PLACED CELLS
def count_masters(def_path):
    counts = collections.Counter()
    in_components = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                counts[match.group(1)] += 1
    if not counts:
        fail(f"no COMPONENTS in {def_path}")
    return counts


def input_pins(lef_path):
    pins = collections.defaultdict(list)
    macro = pin = None
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
            pins[macro].append(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return pins


def subcircuit_ports(spice_path):
    ports = {}
    for line in open(spice_path):
        if line.lower().startswith(".subckt"):
            words = line.split()
            ports[words[1]] = words[2:]
    return ports


# CELL CAPACITANCE
# Each cell is biased at the typical supply with every input low, and again with every input high,
# and its capacitance between VDD and VSS is read from the imaginary part of the supply current.
def cell_capacitance(masters, work, nwell_area_um2, nwell_perimeter_um):
    ports = subcircuit_ports(CELL_SPICE)
    inputs = input_pins(CELL_LEF)
    missing = [master for master in masters if master not in ports]
    if missing:
        fail(f"no subcircuit for {', '.join(missing)}")

    lines = [
        "* VDD to VSS capacitance of idle cells",
        f".lib {MODELS}/cornerMOSlv.lib mos_tt",
        f".include {MODELS}/diodes.lib",
        f".include {CELL_SPICE}",
        ".temp 25",
    ]
    probes = []
    for master in masters:
        for state in (0, 1):
            name = f"{master}_{state}"
            supply = f"vdd_{name}"
            nodes = []
            for port in ports[master]:
                if port == "VDD":
                    nodes.append(supply)
                elif port == "VSS":
                    nodes.append("0")
                elif port in inputs[master]:
                    nodes.append(supply if state else "0")
                else:
                    nodes.append(f"open_{name}_{port}")
            lines.append(f"X{name} {' '.join(nodes)} {master}")
            lines.append(f"V{name} {supply} 0 DC {SUPPLY} AC 1")
            probes.append((master, state, f"V{name}"))

    # The well takes its area and perimeter from the layout, in metres as the model expects.
    lines.append("Xnwell vdd_nwell 0 ddnwpsub w=1u l=1u "
                 f"ab={nwell_area_um2 * 1e-12:.6e} pb={nwell_perimeter_um * 1e-6:.6e}")
    lines.append(f"Vnwell vdd_nwell 0 DC {SUPPLY} AC 1")
    probes.append(("nwell", 0, "Vnwell"))

    lines += [
        ".control",
        f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}",
        "set noaskquit",
        "set width=256",
    ]
    lines += [f"print imag({probe}#branch)" for _, _, probe in probes]
    lines += ["quit", ".endc", ".end"]

    work.mkdir(parents=True, exist_ok=True)
    (work / ".spiceinit").write_text("".join(f"osdi '{OSDI}/{name}'\n" for name in ("psp103.osdi", "r3_cmc.osdi")))
    deck = work / "supply_capacitance.cir"
    deck.write_text("\n".join(lines) + "\n")
    run = subprocess.run(["ngspice", "-b", deck.name], cwd=work, capture_output=True, text=True)
    (work / "ngspice.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"ngspice exited with {run.returncode}, see {work / 'ngspice.log'}")

    currents = {}
    for match in re.finditer(r"^imag\((v\S+)#branch\)\s*=\s*(\S+)", run.stdout, re.M | re.I):
        currents[match.group(1).lower()] = float(match.group(2))
    capacitance = collections.defaultdict(dict)
    for master, state, probe in probes:
        if probe.lower() not in currents:
            fail(f"no AC current of {probe} in {work / 'ngspice.log'}")
        # The source current flows into its positive node, so a capacitive load reads negative.
        capacitance[master][state] = max(0.0, -currents[probe.lower()] / (2 * math.pi * FREQUENCY))
    return capacitance


# WELL
def nwell_geometry(gds_path):
    layout = db.Layout()
    layout.read(str(gds_path))
    top = layout.top_cell()
    layer = layout.find_layer(*GDS_NWELL)
    if layer is None:
        fail(f"no NWell layer in {gds_path}")
    shapes = top.begin_shapes_rec(layer)
    shapes.unselect_cells("RM_IHPSG13_*")
    region = db.Region(shapes).merged()
    scale = layout.dbu
    return region.area() * scale * scale, region.perimeter() * scale


# GRID
def supply_shapes(def_path):
    regions = {(net, layer): db.Region() for net in ("VDD", "VSS") for layer in METALS}
    in_special = False
    net = None
    units = None
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_special:
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
            if not match or net not in ("VDD", "VSS") or match.group(1) not in METALS:
                continue
            layer, width = match.group(1), int(match.group(2))
            if width == 0:
                continue
            x1, y1 = int(match.group(3)), int(match.group(4))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            y2 = y1 if match.group(6) == "*" else int(match.group(6))
            half = width // 2
            if y1 == y2:
                box = db.Box(min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = db.Box(x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            regions[(net, layer)].insert(box)
    if units is None:
        fail(f"no UNITS in {def_path}")
    for key in regions:
        regions[key].merge()
    if any(regions[(net, "Metal1")].is_empty() for net in ("VDD", "VSS")):
        fail(f"no Metal1 rails of VDD and VSS in {def_path}")
    return regions, 1.0 / units


def extraction_rules(path):
    overlap = {}
    sidewall = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 6 and words[0] == "defaultoverlap" and words[2] in MAGIC_PLANES and words[4] in MAGIC_PLANES:
            overlap[(MAGIC_PLANES[words[2]], MAGIC_PLANES[words[4]])] = float(words[5])
        elif len(words) >= 5 and words[0] == "defaultsidewall" and words[2] in MAGIC_PLANES:
            sidewall[MAGIC_PLANES[words[2]]] = (float(words[3]), float(words[4]))
    if not overlap or not sidewall:
        fail(f"no metal capacitance rules in {path}")
    return overlap, sidewall


# Overlap counts every VDD and VSS area crossing on two layers, with nothing between them taken
# as a shield. Sidewall counts facing edges of the two nets on one layer within the reach, at
# the rules' sidewall capacitance over the spacing plus the rules' offset.
def grid_capacitance(regions, scale, overlap, sidewall):
    rows = []
    for lower_index, lower in enumerate(METALS):
        for upper in METALS[lower_index + 1:]:
            if (upper, lower) not in overlap:
                fail(f"no overlap rule for {upper} over {lower}")
            area = 0.0
            for upper_net, lower_net in (("VDD", "VSS"), ("VSS", "VDD")):
                area += (regions[(upper_net, upper)] & regions[(lower_net, lower)]).area() * scale * scale
            if area > 0:
                rows.append((f"{upper} over {lower}", "overlap", area, "um2",
                             area * overlap[(upper, lower)] * 1e-18))
    for layer in METALS:
        vdd, vss = regions[("VDD", layer)], regions[("VSS", layer)]
        if vdd.is_empty() or vss.is_empty():
            continue
        coefficient, offset = sidewall[layer]
        pairs = vdd.separation_check(vss, int(SIDEWALL_REACH_UM / scale), False, db.Metrics.Projection)
        length = 0.0
        farads = 0.0
        for pair in pairs.each():
            facing = min(pair.first.length(), pair.second.length()) * scale
            spacing = pair.distance() * scale
            length += facing
            farads += facing * coefficient / (spacing + offset) * 1e-18
        if length > 0:
            rows.append((layer, "sidewall", length, "um", farads))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    counts = count_masters(arguments.def_path)
    cells = sorted(master for master in counts if master.startswith("sg13g2_"))
    for extra in ("sg13g2_decap_4", "sg13g2_decap_8"):
        if extra not in cells:
            cells.append(extra)
    well_area, well_perimeter = nwell_geometry(arguments.gds)
    capacitance = cell_capacitance(cells, Path(arguments.work), well_area, well_perimeter)
    regions, scale = supply_shapes(arguments.def_path)
    overlap, sidewall = extraction_rules(EXTRACT_RULES)
    grid = grid_capacitance(regions, scale, overlap, sidewall)

    report = [f"layout {arguments.def_path}", f"supply {SUPPLY} V, typical corner, {FREQUENCY / 1e6:g} MHz", ""]

    report.append("CELLS")
    report.append(f"{'cell':<24} {'count':>8} {'inputs low (fF)':>16} {'inputs high (fF)':>17} {'total, mean (pF)':>17}")
    logic_total = 0.0
    fill_total = 0.0
    for master in cells:
        low, high = capacitance[master][0], capacitance[master][1]
        total = counts[master] * (low + high) / 2
        if master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
            fill_total += total
        else:
            logic_total += total
        report.append(f"{master:<24} {counts[master]:>8} {low * 1e15:>16.3f} {high * 1e15:>17.3f} {total * 1e12:>17.2f}")
    report.append(f"logic cells, mean of both input states: {logic_total * 1e12:.1f} pF")
    report.append(f"fill and decap cells placed: {fill_total * 1e12:.1f} pF")
    report.append("")

    well = capacitance["nwell"][0]
    report.append("WELL")
    report.append(f"NWell outside the macros: {well_area:.0f} um2, perimeter {well_perimeter:.0f} um, {well * 1e12:.1f} pF")
    report.append("")

    report.append("GRID")
    grid_total = 0.0
    for name, kind, amount, unit, farads in grid:
        grid_total += farads
        report.append(f"{name:<24} {kind:<9} {amount:>14.0f} {unit:<4} {farads * 1e12:>8.2f} pF")
    report.append(f"grid: {grid_total * 1e12:.1f} pF")
    report.append("")

    report.append("TOTAL")
    report.append(f"logic cells, fill and decap, well and grid: {(logic_total + fill_total + well + grid_total) * 1e12:.0f} pF")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
