#!/usr/bin/env python3
"""Layers whose wiring differs between two routed DEFs of one layout, net by net."""
import argparse
import collections
import re
import sys

ROUTING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b")
VIA = re.compile(r"^(Via\w*|TopVia\w*|\w*_VIA\w*|via\w*)$", re.I)


def fail(message):
    print("eco_layers: " + message, file=sys.stderr)
    sys.exit(2)


def read_nets(path):
    """Each signal net's wiring as a set of (layer, segment) strings, via names counted as layers."""
    nets = {}
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    with handle:
        inside = False
        statement = []
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                name = text.split()[1]
                wiring = collections.defaultdict(set)
                match = ROUTING.search(text)
                if match:
                    for segment in re.split(r"\bNEW\b", text[match.end():].rstrip(" ;")):
                        words = segment.split()
                        if not words:
                            continue
                        layer = words[0]
                        wiring[layer].add(" ".join(words))
                        for word in words[1:]:
                            if VIA.match(word):
                                wiring[word.split("_")[0]].add(" ".join(words))
                nets[name] = wiring
    if not nets:
        fail("%s has no NETS section" % path)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    before, after = read_nets(args.before), read_nets(args.after)
    changed = collections.defaultdict(list)
    for name in sorted(set(before) | set(after)):
        old, new = before.get(name, {}), after.get(name, {})
        for layer in set(old) | set(new):
            if old.get(layer, set()) != new.get(layer, set()):
                changed[layer].append(name)

    lines = ["Wiring of %s against %s" % (args.after, args.before), ""]
    lines.append("nets: %d before, %d after, %d added, %d removed" % (
        len(before), len(after), len(set(after) - set(before)), len(set(before) - set(after))))
    lines.append("%-12s %6s  %s" % ("layer", "nets", "first nets"))
    for layer in sorted(changed):
        lines.append("%-12s %6d  %s" % (layer, len(changed[layer]), " ".join(changed[layer][:6])))
    lines.append("changed layers: %s" % (" ".join(sorted(changed)) or "none"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
