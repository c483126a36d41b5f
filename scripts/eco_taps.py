#!/usr/bin/env python3
"""Find the nets that the release 1.2 ECO taps in a routed netlist, by their logic function."""
import argparse
import collections
import random
import re
import sys

STATEMENT = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
CELL = re.compile(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
PIN = re.compile(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', re.S)
FUNCTION = re.compile(r'function\s*:\s*"([^"]*)"')
STATE_OUTPUTS = ("Q", "Q_N", "GCLK", "L_HI", "L_LO")


def fail(message):
    print("eco_taps: " + message, file=sys.stderr)
    sys.exit(1)


def liberty_functions(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    functions = {}
    starts = [match for match in CELL.finditer(text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        for pin in PIN.finditer(text[match.end():end]):
            body = pin.group(2)
            found = FUNCTION.search(body)
            # Registers and latches compute from their internal state, so they end a cone.
            if found and re.search(r"direction\s*:\s*\"?output", body) and "IQ" not in found.group(1):
                expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(match.group(1), {})[pin.group(1)] = expression
    if not functions:
        fail("no cell functions in %s" % path)
    return functions


class Netlist:
    def __init__(self, path, functions):
        text = open(path, encoding="utf-8", errors="replace").read()
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for match in STATEMENT.finditer(text):
            master, name = match.group(1), match.group(2).lstrip("\\")
            pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(match.group(3))}
            self.cells[name] = (master, pins)
            outputs = set(functions.get(master, {})) | set(STATE_OUTPUTS)
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs or pin.startswith(("A_DOUT", "B_DOUT")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            fail("no cells in %s" % path)
        self.functions = functions

    def combinational(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return None
        master = self.cells[driver[0]][0]
        if master in ("sg13g2_tielo", "sg13g2_tiehi"):
            return None
        return self.functions.get(master, {}).get(driver[1])

    def register_q(self, pattern):
        found = [name for name, (master, pins) in self.cells.items() if "CLK" in pins and re.fullmatch(pattern, name)]
        if len(found) != 1:
            fail("%d registers match %s" % (len(found), pattern))
        return self.cells[found[0]][1]["Q"]

    def cone(self, nets):
        order, state = [], {}
        for start in nets:
            stack = [start]
            while stack:
                net = stack[-1]
                if state.get(net) == "done":
                    stack.pop()
                    continue
                if self.combinational(net) is None:
                    state[net] = "done"
                    order.append(net)
                    stack.pop()
                    continue
                name, output = self.driver[net]
                sources = [source for pin, source in self.cells[name][1].items() if pin != output and source]
                pending = [source for source in sources if state.get(source) != "done"]
                if state.get(net) == "open" or not pending:
                    state[net] = "done"
                    order.append(net)
                    stack.pop()
                    continue
                state[net] = "open"
                stack.extend(pending)
        return order

    def simulate(self, order, values, mask):
        values = dict(values)
        for net in order:
            if net in values:
                continue
            driver = self.driver.get(net)
            master = self.cells[driver[0]][0] if driver else None
            if master == "sg13g2_tielo":
                values[net] = 0
                continue
            if master == "sg13g2_tiehi":
                values[net] = mask
                continue
            expression = self.combinational(net)
            if expression is None:
                fail("net %s has no value" % net)
            pins = self.cells[driver[0]][1]
            inputs = {pin: values[source] for pin, source in pins.items() if pin != driver[1] and source in values}
            values[net] = eval(re.sub(r"([A-Za-z_]\w*)", lambda found: "inputs['%s']" % found.group(1), expression)) & mask
        return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, liberty_functions(args.liberty))

    # CONTROL INPUTS
    # Every combination of these is applied, the other leaves of the cones are random.
    address = [netlist.register_q(r"u_registers\.captured_address\[%d\]\$\w+" % bit) for bit in range(8)]
    state = [netlist.register_q(r"u_registers\.state_q\[%d\]\$\w+" % bit) for bit in range(2)]
    write = netlist.register_q(r"u_registers\.captured_write\$\w+")
    ring_ready = netlist.register_q(r"u_ring_ready\.stage2_q\$\w+")
    abandon = netlist.register_q(r"u_registers\.abandon_q\$\w+")
    ready = netlist.register_q(r"u_input\.ready_q\$\w+")
    if len(netlist.loads.get("s_axis_tvalid", [])) != 1:
        fail("s_axis_tvalid does not have exactly one load")
    port_buffer = netlist.loads["s_axis_tvalid"][0][0]
    valid = netlist.cells[port_buffer][1].get("X")
    if netlist.cells[port_buffer][0].split("_")[1][:3] != "buf" or not valid:
        fail("s_axis_tvalid does not enter through a buffer")
    controls = address + state + [write, ring_ready, abandon, valid, ready]

    width = 1 << len(controls)
    mask = (1 << width) - 1
    values = {}
    for bit, net in enumerate(controls):
        period = 1 << bit
        pattern = ((1 << period) - 1) << period
        word = 0
        for start in range(0, width, 2 * period):
            word |= pattern << start
        values[net] = word & mask

    registers = [name for name, (master, pins) in netlist.cells.items()
                 if name.startswith(("u_registers.", "u_input.")) and "D" in pins and "CLK" in pins]
    order = netlist.cone([netlist.cells[name][1]["D"] for name in registers])
    generator = random.Random(1)
    for net in order:
        if net not in values and netlist.combinational(net) is None:
            values[net] = generator.getrandbits(width)
    for net in controls:
        if net not in order:
            fail("control %s is not in the register file's cones" % net)
    values = netlist.simulate(order, values, mask)

    # TARGET FUNCTIONS
    def inverse(word):
        return ~word & mask

    def address_is(value):
        word = mask
        for bit in range(8):
            word &= values[address[bit]] if (value >> bit) & 1 else inverse(values[address[bit]])
        return word

    execute = values[state[0]] & inverse(values[state[1]])
    quiet = values[abandon] | inverse(values[ring_ready])
    read = execute & inverse(values[write]) & inverse(quiet)
    targets = {
        "exec_write": execute & values[write],
        "status_address": address_is(2),
        "status_read": read & address_is(2),
        "id_read": read & address_is(0),
        "accept_n": inverse(values[valid] & values[ready]),
    }

    # Each function is also looked for inverted, as ROLE_n, so that a gate can take either.
    lines = ["# Generated by scripts/eco_taps.py from %s" % args.netlist]
    for role, word in targets.items():
        for name, wanted in ((role, word), (role + "_n", inverse(word))):
            found = sorted(net for net in order if values.get(net) == wanted and netlist.driver.get(net))
            if not found and name == role:
                fail("no net computes %s" % role)
            lines.append("dict set eco_taps %s {%s}" % (name, " ".join("{%s}" % net for net in found)))
            print("%-15s %s" % (name, " ".join(found)))

    # NAMED NETS
    named = {
        "valid": valid,
        "status_data": netlist.register_q(r"u_registers\.captured_data\[4\]\$\w+"),
    }
    for bit in (0, 1, 4):
        found = [name for name in registers if re.fullmatch(r"u_registers\.response_data\[%d\]\$\w+" % bit, name)]
        if len(found) != 1:
            fail("%d registers hold response_data[%d]" % (len(found), bit))
        named["response_%d" % bit] = found[0]
    for role, net in named.items():
        lines.append("dict set eco_taps %s {{%s}}" % (role, net))
        print("%-15s %s" % (role, net))

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
