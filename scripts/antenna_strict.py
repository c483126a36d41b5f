#!/usr/bin/env python3
"""Helpers of make antenna-strict (mk/drc.mk).

count LYRDB LOG     Count the markers of the stricter antenna deck's report by rule. The deck's
                    log must show that the run reached its end. Exit 0 with no marker, 1 with
                    markers, 2 when the report or the log cannot be read.
strip GDS DEF LEF OUT
                    Write a copy of the GDS without the antenna diodes that the router's repair
                    inserted (the DEF's ANTENNA_* instances); the spare clusters' diodes stay.
                    The copy is the check's faulty input.
"""
import re
import sys
import xml.etree.ElementTree as ET


def count(lyrdb, log):
    try:
        text = open(log, encoding="utf-8", errors="replace").read()
    except OSError as err:
        print(f"FAIL cannot read the deck's log: {err}")
        return 2
    # The deck's last rule is Ant.i; a run that stopped earlier has not logged it.
    if "Executing rule Ant.i" not in text:
        print(f"FAIL the deck's log {log} does not show the run's end")
        return 2
    if re.search(r"^\s*ERROR", text, re.MULTILINE):
        print(f"FAIL the deck's log {log} holds an error")
        return 2
    try:
        root = ET.parse(lyrdb).getroot()
    except (OSError, ET.ParseError) as err:
        print(f"FAIL cannot read the report: {err}")
        return 2
    rules = [c.findtext("name") for c in root.iter("category")]
    if not rules:
        print(f"FAIL the report {lyrdb} names no rule")
        return 2
    markers = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        markers[rule] = markers.get(rule, 0) + 1
    print(f"{len(rules)} rules in the report")
    for rule in sorted(markers):
        print(f"{markers[rule]:8d}  {rule}")
    total = sum(markers.values())
    print(f"{total} markers")
    return 1 if total else 0


def lef_sizes(lef):
    """Each macro's SIZE in microns."""
    sizes, macro = {}, None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def strip(gds, def_path, lef, out):
    import klayout.db as kdb

    units = None
    diodes = []
    place = re.compile(r"^\s*-\s+(ANTENNA_\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            m = place.match(line)
            if m:
                diodes.append((m.group(1), m.group(2), int(m.group(3)), int(m.group(4))))
    if units is None or not diodes:
        print(f"FAIL {def_path}: no units or no ANTENNA_* instance")
        return 2
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    sizes = lef_sizes(lef)
    wanted = {}
    for name, master, x, y in diodes:
        # DEF places a cell by the lower-left corner of its LEF box, whatever its orientation.
        wanted[(master, round(x * 1000 / units), round(y * 1000 / units))] = name
    nm = 1000 * layout.dbu  # nanometres per database unit
    removed = []
    for inst in list(top.each_inst()):
        master = layout.cell(inst.cell_index).name
        if master not in sizes:
            continue
        width, height = sizes[master]
        box = kdb.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)).transformed(inst.trans)
        key = (master, round(box.left * nm), round(box.bottom * nm))
        if key in wanted:
            removed.append(wanted.pop(key))
            inst.delete()
    if wanted:
        print(f"FAIL {len(wanted)} diodes of the DEF not found in the GDS: {sorted(wanted.values())[:5]}")
        return 2
    layout.write(out)
    print(f"removed {len(removed)} repair diodes: {', '.join(sorted(removed))}")
    return 0


def main(argv):
    if len(argv) == 4 and argv[1] == "count":
        return count(argv[2], argv[3])
    if len(argv) == 6 and argv[1] == "strip":
        return strip(argv[2], argv[3], argv[4], argv[5])
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
