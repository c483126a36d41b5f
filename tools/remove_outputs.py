#!/usr/bin/env python3
import re
import sys


def remove_outputs(text, top, ports):
    header = re.compile(r"(module\s+\\?%s\s*\()(.*?)(\)\s*;)" % re.escape(top), re.S)
    match = header.search(text)
    if not match:
        sys.exit("no module %s" % top)
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("module %s has no port %s" % (top, ", ".join(missing)))
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:match.start(2)] + kept + text[match.end(2):]

    # The former port stays as a plain wire, so its drivers remain connected.
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, text, flags=re.M)
        if count != 1:
            sys.exit("no single output declaration of %s" % port)
    return text


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: remove_outputs.py NETLIST TOP PORT...")
    with open(sys.argv[1]) as netlist:
        sys.stdout.write(remove_outputs(netlist.read(), sys.argv[2], sys.argv[3:]))
