#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
STATEMENT = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*?\);", re.S | re.M)


def fail(message):
    print("netlist_fault: " + message, file=sys.stderr)
    sys.exit(1)


class Netlist:
    def __init__(self, path):
        with open(path, encoding="utf-8", errors="replace") as handle:
            self.text = handle.read()
        self.statements = {}
        for match in STATEMENT.finditer(self.text):
            self.statements[match.group(2).lstrip("\\")] = [match.start(), match.end(), match.group(1)]
        if not self.statements:
            fail("no cell instances in %s" % path)
        self.new_nets = []

    def statement(self, name):
        if name not in self.statements:
            fail("instance %s not found" % name)
        start, end, _ = self.statements[name]
        return self.text[start:end]

    def replace_statement(self, name, new_text):
        start, end, master = self.statements[name]
        self.text = self.text[:start] + new_text + self.text[end:]
        shift = len(new_text) - (end - start)
        for entry in self.statements.values():
            if entry[0] > start:
                entry[0] += shift
                entry[1] += shift
        self.statements[name] = [start, start + len(new_text), master]

    def pin_net(self, name, pin):
        found = re.findall(r"\.%s\(([^()]*)\)" % re.escape(pin), self.statement(name))
        if len(found) != 1:
            fail("instance %s has %d connections of pin %s" % (name, len(found), pin))
        return found[0].strip()

    def connect(self, name, pin, net):
        text = self.statement(name)
        pattern = re.compile(r"\.%s\([^()]*\)" % re.escape(pin))
        if len(pattern.findall(text)) != 1:
            fail("instance %s has no single pin %s" % (name, pin))
        # An escaped identifier ends at white space.
        if net.startswith("\\"):
            net += " "
        self.replace_statement(name, pattern.sub(lambda _: ".%s(%s)" % (pin, net), text))

    def driver(self, net):
        pattern = re.compile(r"\.(%s)\(\s*%s\s*\)" % ("|".join(OUTPUT_PINS), re.escape(net)))
        drivers = []
        for name, (start, end, _) in self.statements.items():
            match = pattern.search(self.text, start, end)
            if match:
                drivers.append((name, match.group(1)))
        if len(drivers) != 1:
            fail("net %s has %d drivers" % (net, len(drivers)))
        return drivers[0]

    def new_net(self, name):
        self.new_nets.append(name)
        return name

    def write(self, path):
        text = self.text
        if self.new_nets:
            first = min(entry[0] for entry in self.statements.values())
            declarations = "".join(" wire %s;\n" % net for net in self.new_nets)
            text = text[:first] + declarations + text[first:]
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(text)


def read_chains(path):
    chains = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"^(\d+) (\S+)$", line.rstrip("\n"))
            if match:
                chains.setdefault(int(match.group(1)), []).append(match.group(2).replace("\\", ""))
    return chains


def chain_member(chains, spec):
    chain, index = (int(part) for part in spec.split(":"))
    members = chains.get(chain, [])
    if not 1 <= index < len(members):
        fail("chain %d has no flop %d with a flop before it" % (chain, index))
    return members[index], members[index - 1]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with faults put in on purpose, for the negative runs of the simulation checks.")
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--chains", help="chain order report, for the chain faults")
    parser.add_argument("--cut-chain", action="append", default=[], metavar="CHAIN:INDEX",
                        help="tie the scan input of that flop low")
    parser.add_argument("--skip-chain", action="append", default=[], metavar="CHAIN:INDEX",
                        help="feed that flop from the scan input of the flop before it, which leaves the chain one flop short")
    parser.add_argument("--tie", action="append", default=[], metavar="INSTANCE/PIN=VALUE")
    parser.add_argument("--unreset", action="append", default=[], metavar="PORT",
                        help="tie high the reset of the register behind the output port and its buffers")
    parser.add_argument("--undrive", action="append", default=[], metavar="PORT",
                        help="take the driver off the output port")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    chains = read_chains(arguments.chains) if arguments.chains else {}
    if (arguments.cut_chain or arguments.skip_chain) and not chains:
        fail("the chain faults need a chain report with --chains")

    for spec in arguments.cut_chain:
        flop, _ = chain_member(chains, spec)
        netlist.connect(flop, "SCD", "1'b0")
        print("chain %s: scan input of %s tied low" % (spec, flop))

    for spec in arguments.skip_chain:
        flop, before = chain_member(chains, spec)
        netlist.connect(flop, "SCD", netlist.pin_net(before, "SCD"))
        print("chain %s: %s skipped, %s fed from its scan input" % (spec, before, flop))

    for spec in arguments.tie:
        match = re.match(r"^(.+)/(\w+)=(.+)$", spec)
        if not match:
            fail("tie %r is not INSTANCE/PIN=VALUE" % spec)
        netlist.connect(match.group(1), match.group(2), match.group(3))
        print("%s/%s tied to %s" % match.groups())

    for port in arguments.unreset:
        name, _ = netlist.driver(port)
        while re.match(r"sg13g2_(buf|dlygate)", netlist.statements[name][2]):
            name, _ = netlist.driver(netlist.pin_net(name, "A"))
        netlist.connect(name, "RESET_B", "1'b1")
        print("%s: reset of register %s tied high" % (port, name))

    for port in arguments.undrive:
        name, pin = netlist.driver(port)
        netlist.connect(name, pin, netlist.new_net("%s_fault_cut" % port))
        print("%s: driver %s taken off the port" % (port, name))

    netlist.write(arguments.output)


if __name__ == "__main__":
    main()
