#!/usr/bin/env python3
"""Sort the endpoints of a sign-off run's timing by path class."""

import argparse
import pathlib
import re
import sys

# CLASSES
# The first class whose pattern matches the path's "startpoint -> endpoint" text takes it.
CLASSES = [
    ("SRAM reads", r"u_macro/A_DOUT\[\d+\] ->"),
    ("macro address and data pins", r"-> \S*u_macro/[AB]_\w+"),
    ("clock gate enables", r"-> \S*_gate\S*\.u_cell/GATE$"),
    ("ports", r"(^[a-z_]+(\[\d+\])? ->)|(-> [a-z_]+(\[\d+\])?$)"),
    ("buffer bank mux legs", r"^u_buffer\.\S* -> (u_buffer\.queue_q|u_refinement\.)"),
    ("trellis add-compare-select loop", r"^u_refinement\.\S* -> u_refinement\.u_trellis\."),
    ("correlator lane products", r"-> u_correlator\.g_lane\[\d+\]\.u_lane\.product_"),
    ("rest", r""),
]
CHECKS = {"max": {"setup", "latch setup", "output setup", "recovery"}, "min": {"hold", "output hold", "removal"}}


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def class_of(start, end):
    path = f"{start} -> {end}"
    for name, pattern in CLASSES:
        if re.search(pattern, path):
            return name
    return "rest"


def read_run(run):
    tables = sorted(pathlib.Path(run, "timing").glob("*/*/sta.tsv"))
    if not tables:
        fail(f"{run} has no timing/MODE/CORNER/sta.tsv")
    rows = []
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        count = 0
        for number, line in enumerate(table.read_text().splitlines(), 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 7 or fields[1] not in CHECKS or fields[2] not in CHECKS[fields[1]]:
                fail(f"{table}:{number}: unread slack line: {line}")
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{table}:{number}: slack is not a number: {line}")
            rows.append((fields[1], mode, corner, slack, fields[6], fields[5]))
            count += 1
        if count == 0:
            fail(f"{table} has no slack lines")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off output folder with timing/")
    parser.add_argument("--below", type=float, default=0.10, help="count endpoints under this slack (ns)")
    parser.add_argument("--band", type=float, default=0.50, help="a wider band, also counted (ns)")
    parser.add_argument("--list", type=int, default=10, help="worst endpoints listed a side")
    parser.add_argument("--run-name", default="")
    args = parser.parse_args()

    rows = read_run(args.run)
    print(f"Endpoints by path class{', run ' + args.run_name if args.run_name else ''}: worst over every mode"
          f" and corner; an endpoint counts once, at its worst")
    for side, title in (("max", "setup"), ("min", "hold")):
        worst = {}
        for row in rows:
            if row[0] != side:
                continue
            key = (row[4], row[5])
            if key not in worst or row[3] < worst[key][3]:
                worst[key] = row
        print()
        print(f"{title}: {len(worst)} endpoints")
        print(f"{'class':34s} {'< %.2f' % args.below:>7s} {'< %.2f' % args.band:>7s} {'worst ns':>9s}  mode/corner")
        for name, _ in CLASSES:
            members = [row for (start, end), row in worst.items() if class_of(start, end) == name]
            if not members:
                print(f"{name:34s} {0:7d} {0:7d} {'-':>9s}")
                continue
            low = min(members, key=lambda row: row[3])
            under = sum(row[3] < args.below for row in members)
            band = sum(row[3] < args.band for row in members)
            print(f"{name:34s} {under:7d} {band:7d} {low[3]:+9.3f}  {low[1]}/{low[2]}")
        print()
        print(f"worst {args.list} {title} endpoints:")
        for row in sorted(worst.values(), key=lambda row: row[3])[: args.list]:
            print(f"  {row[3]:+.3f} {row[1]}/{row[2]} [{class_of(row[4], row[5])}] {row[4]} -> {row[5]}")


if __name__ == "__main__":
    main()
