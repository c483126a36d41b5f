#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def read_def_lengths(path):
    lengths = collections.Counter()
    units = None
    section = False
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            if not section:
                section = re.match(r"NETS\s+\d+", stripped) is not None
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                net = stripped.split()[1]
            if net is None or ("ROUTED" not in stripped and "NEW" not in stripped):
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", stripped)
            last = None
            for x_text, y_text in points:
                x = last[0] if x_text == "*" else float(x_text)
                y = last[1] if y_text == "*" else float(y_text)
                if last is not None:
                    lengths[net] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
    if units is None:
        sys.exit("%s has no UNITS DISTANCE MICRONS" % path)
    return {name: length / units for name, length in lengths.items()}


def read_spef(path):
    names = {}
    nets = {}
    c_unit = None
    r_unit = None
    current = None
    in_res = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif re.match(r"\*\d+ ", line) and current is None:
                index, name = line.split()[:2]
                names[index] = name
            elif line.startswith("*D_NET"):
                _, index, total = line.split()[:3]
                current = names.get(index, index).replace("\\", "")
                nets[current] = [float(total) * c_unit, 0.0]
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                in_res = False
            elif in_res and current is not None:
                words = line.split()
                if len(words) == 4:
                    nets[current][1] += float(words[3]) * r_unit
    return nets


def main():
    parser = argparse.ArgumentParser(description="Capacitance and resistance per micron of routed signal nets")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--min-length", type=float, default=200.0, help="um")
    args = parser.parse_args()

    lengths = {name.replace("\\", ""): length for name, length in read_def_lengths(args.def_path).items()}
    parasitics = read_spef(args.spef)
    rows = []
    for name, (capacitance, resistance) in parasitics.items():
        length = lengths.get(name, 0.0)
        if length >= args.min_length:
            rows.append((length, capacitance, resistance))
    if not rows:
        sys.exit("no net of %g um or more is both routed and extracted" % args.min_length)

    # Least squares through the origin, so long nets weigh most, as for the paths they set
    total_length_squared = sum(length * length for length, _, _ in rows)
    capacitance_per_um = sum(length * capacitance for length, capacitance, _ in rows) / total_length_squared
    resistance_per_um = sum(length * resistance for length, _, resistance in rows) / total_length_squared
    ratios = sorted(capacitance / length for length, capacitance, _ in rows)
    print("nets of %g um or more: %d, %.0f um in all" % (args.min_length, len(rows), sum(row[0] for row in rows)))
    print("capacitance %.4f fF/um (per net: median %.4f, 10%% %.4f, 90%% %.4f)" % (
        capacitance_per_um, ratios[len(ratios) // 2], ratios[len(ratios) // 10], ratios[9 * len(ratios) // 10]))
    print("resistance %.3f ohm/um" % resistance_per_um)
    print("set_wire_rc -signal -resistance %.5E -capacitance %.5E" % (resistance_per_um / 1e3, capacitance_per_um / 1e3))


if __name__ == "__main__":
    main()
