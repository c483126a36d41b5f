#!/usr/bin/env python3
import argparse
import re
import sys

import used_spares

CHAINS = 8
SCAN_MASTERS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
LOCKUP_MASTER = "sg13g2_dllrq_1"

REPORT_LINE = re.compile(r"^(\d+) (\S+)$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
LOCKUP_NAME = re.compile(r"^scan_lockup_(\d+)_(\d+)$")


def fail(message):
    print("scan_chains: " + message, file=sys.stderr)
    sys.exit(1)


# NETLIST
def read_instances(path):
    masters = {}
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                masters[match.group(2).lstrip("\\")] = match.group(1)
    if not masters:
        fail("no cell instances found in %s" % path)
    return masters


# CHAIN REPORT
def read_chains(path, masters):
    chains = [[] for _ in range(CHAINS)]
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = REPORT_LINE.match(line)
            if not match:
                fail("%s:%d: not a 'CHAIN INSTANCE' line: %r" % (path, number, line))
            chain = int(match.group(1))
            if chain >= CHAINS:
                fail("%s:%d: chain %d out of range" % (path, number, chain))
            name = match.group(2).replace("\\", "")
            master = masters.get(name)
            if master is None:
                fail("%s:%d: %s is not in the netlist" % (path, number, name))
            if master not in SCAN_MASTERS:
                fail("%s:%d: %s is a %s, not a scan flop" % (path, number, name, master))
            chains[chain].append(name)
    for chain, members in enumerate(chains):
        if not members:
            fail("chain %d has no flops in %s" % (chain, path))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Chain lengths from the chain order report, as plusargs for the scan shift testbench.")
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--spare-used", help="used-spare list of an ECO, whose registers are chained scan flops")
    arguments = parser.parse_args()

    masters = read_instances(arguments.netlist)
    chains = read_chains(arguments.report, masters)
    used = used_spares.read(arguments.spare_used)

    lockups = [0] * CHAINS
    for name, master in masters.items():
        match = LOCKUP_NAME.match(name)
        if match and master == LOCKUP_MASTER:
            lockups[int(match.group(1))] += 1

    # Spare registers stay off the chains until an ECO uses them
    on_chain = {name for members in chains for name in members}
    for name in sorted(used):
        if name not in masters:
            fail("used spare %s is not in the netlist" % name)
        if used_spares.is_register(masters[name]) and name not in on_chain:
            fail("used spare register %s is on no chain of the report" % name)
    chained = sum(1 for name, master in masters.items()
                  if master in SCAN_MASTERS and (not name.startswith("spare_") or name in used))
    unchained = chained - sum(len(members) for members in chains)
    if unchained:
        fail("%d scan flops of the netlist are on no chain of the report" % unchained)

    with open(arguments.output, "w") as handle:
        for chain in range(CHAINS):
            handle.write("+chain_length_%d=%d\n" % (chain, len(chains[chain])))
            handle.write("+chain_lockups_%d=%d\n" % (chain, lockups[chain]))
    for chain in range(CHAINS):
        print("chain %d: %d flops, %d lockup latches" % (chain, len(chains[chain]), lockups[chain]))


if __name__ == "__main__":
    main()
