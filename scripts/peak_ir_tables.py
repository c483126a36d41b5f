#!/usr/bin/env python3
import argparse
import os
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACRO_COLUMNS = ["instance", "cell", "edges", "reads", "writes", "traced_w"]


class Unreadable(Exception):
    pass


def read_table(path, columns):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    rows = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Unreadable("%s: unexpected columns %s" % (path, header))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Unreadable("%s: cannot read line %d" % (path, number))
            try:
                rows[fields[0]] = [fields[1]] + [float(field) for field in fields[2:]]
            except ValueError:
                raise Unreadable("%s: cannot read line %d" % (path, number))
    if not rows:
        raise Unreadable("%s has no row" % path)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Instance power of a window for the grid solution, with each macro "
                                                 "charged at least its traced power.")
    parser.add_argument("power", help="instance power of the window")
    parser.add_argument("--macros", required=True, help="traced macro accesses of the window")
    parser.add_argument("--added", nargs="+", required=True, metavar="MASTER=MW",
                        help="power added to every instance of a macro master, as sign-off adds it")
    parser.add_argument("--scales", nargs="+", type=float, required=True)
    parser.add_argument("--out", required=True, help="prefix of the tables written")
    arguments = parser.parse_args()

    try:
        added = {}
        for text in arguments.added:
            master, _, milliwatts = text.partition("=")
            try:
                added[master] = float(milliwatts) * 1e-3
            except ValueError:
                raise Unreadable("cannot read the added power %r" % text)
        power = read_table(arguments.power, COLUMNS)
        macros = read_table(arguments.macros, MACRO_COLUMNS)
        placed = {name for name, row in power.items() if row[0] in added}
        if placed != set(macros):
            raise Unreadable("macros of the power table and of the traced accesses differ: %s"
                             % ", ".join(sorted(placed ^ set(macros))))
    except Unreadable as error:
        print("PEAK IR ERROR: %s" % error, file=sys.stderr)
        return 2

    # Each macro takes its own figure with the added power, or its traced power where that is higher.
    charged = {name: row[4] for name, row in power.items()}
    lines = ["instance\tcell\town_w\tadded_w\ttraced_w\tcharged_w"]
    for name in sorted(macros):
        cell = power[name][0]
        own = power[name][4]
        traced = macros[name][4]
        charged[name] = max(own + added[cell], traced)
        lines.append("%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" % (name, cell, own, added[cell], traced, charged[name]))
    with open(arguments.out + ".macros.tsv", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for scale in arguments.scales:
        with open("%s.x%.2f.tsv" % (arguments.out, scale), "w") as handle:
            for name, watts in charged.items():
                handle.write("%s\t%.6e\n" % (name, watts * scale))
    print("%s: %.3f mW of cells and macros, %.3f mW charged" % (
        arguments.power, sum(row[4] for row in power.values()) * 1e3, sum(charged.values()) * 1e3))
    return 0


if __name__ == "__main__":
    sys.exit(main())
