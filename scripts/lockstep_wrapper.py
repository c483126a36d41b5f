#!/usr/bin/env python3
import argparse
import json
import re
import sys

PORT = re.compile(r'^\s*(input|output|inout)\s+(?:logic|wire)?\s*((?:\[[^\]]+\]\s*)*)(\w+)\s*,?\s*(?://.*)?$')
PARAMETER = re.compile(r'\bparameter\s+(?:\w+\s+)?(\w+)\s*=')


def header(path, module):
    text = open(path).read()
    start = re.search(r'^module\s+' + module + r'\b', text, re.M)
    if not start:
        sys.exit(f'error: no module {module} in {path}')
    end = text.index(');', start.start())
    return text[start.start():end + 2]


def ports(text):
    found = []
    for line in text.splitlines():
        match = PORT.match(line)
        if match:
            found.append((match.group(1), re.sub(r'\s+', '', match.group(2)), match.group(3)))
    return found


def parameters(text):
    return PARAMETER.findall(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--new', required=True, help='top of the head, before renaming')
    parser.add_argument('--new-module', required=True)
    parser.add_argument('--reference', required=True, help='top of the reference, before renaming')
    parser.add_argument('--reference-module', required=True)
    parser.add_argument('--design', required=True, help='design.json of the head')
    parser.add_argument('--registers', help='common register names, one path a line')
    parser.add_argument('--report-limit', type=int, default=20)
    parser.add_argument('--settle-ps', type=int, default=10)
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    new_header = header(args.new, args.top)
    reference_header = header(args.reference, args.top)
    new_ports = ports(new_header)
    reference_ports = ports(reference_header)
    if not new_ports:
        sys.exit(f'error: no ports read from {args.new}')
    if new_ports != reference_ports:
        missing = sorted(set(new_ports) ^ set(reference_ports))
        sys.exit(f'error: the ports of the two tops differ: {missing}')
    new_parameters = parameters(new_header)
    if new_parameters != parameters(reference_header):
        sys.exit(f'error: the parameters of the two tops differ: {new_parameters} and {parameters(reference_header)}')

    names = [name for _, _, name in new_ports]
    inputs = [name for direction, _, name in new_ports if direction == 'input']
    outputs = [(width, name) for direction, width, name in new_ports if direction == 'output']
    output_names = {name for _, name in outputs}
    if any(direction == 'inout' for direction, _, _ in new_ports):
        sys.exit('error: inout ports are not compared')
    clocks = [clock['port'] for clock in json.load(open(args.design))['clocks']]
    for clock in clocks:
        if clock not in inputs:
            sys.exit(f'error: clock {clock} is not an input of {args.top}')

    registers = []
    if args.registers:
        registers = [line.strip() for line in open(args.registers) if line.strip()]

    lines = ['// Reference and head RTL side by side, compared at the ports on every clock edge.']
    lines.append(new_header)
    lines.append('')
    lines.append('  timeunit 1ns;')
    lines.append('  timeprecision 1ps;')
    lines.append('')
    lines.append('  // REFERENCE OUTPUTS')
    for width, name in outputs:
        lines.append(f'  logic {width + " " if width else ""}reference_{name};')
    lines.append('')

    parameter_map = ', '.join(f'.{name}({name})' for name in new_parameters)
    for module, instance, prefix in ((args.new_module, 'u_new', ''), (args.reference_module, 'u_reference', 'reference_')):
        lines.append(f'  {module} #({parameter_map}) {instance} (' if parameter_map else f'  {module} {instance} (')
        connections = []
        for name in names:
            signal = prefix + name if name in output_names else name
            connections.append(f'    .{name} ({signal})')
        lines.append(',\n'.join(connections))
        lines.append('  );')
        lines.append('')

    lines.append('  // MISMATCH REPORT')
    lines.append(f'  localparam int REPORT_LIMIT = {args.report_limit};')
    lines.append('  int unsigned mismatches = 0;')
    lines.append('  int unsigned register_compares = 0;')
    for clock in clocks:
        lines.append(f'  int unsigned {clock}_cycles = 0;')
    lines.append('')
    lines.append('  bit reported [string];')
    lines.append('')
    lines.append('  // The first mismatch of each port or register is reported, once at an edge and once settled,')
    lines.append('  // for REPORT_LIMIT of them.')
    lines.append('  function automatic void mismatch(string rule, string name, string new_value, string reference_value);')
    lines.append('    string key;')
    lines.append('    key = {rule == "settled" ? "settled " : "edge ", name};')
    lines.append('    mismatches++;')
    lines.append('    if (!reported.exists(key) && reported.num() < REPORT_LIMIT) begin')
    lines.append('      reported[key] = 1\'b1;')
    lines.append('      $error("LOCKSTEP MISMATCH %0.3f ns, %s, %s: new %s, reference %s", $realtime, rule, name, new_value, reference_value);')
    lines.append('    end')
    lines.append('  endfunction')
    lines.append('')

    # Every edge compares the values sampled before it, so updates in the same time step cannot race.
    lines.append('  // PORTS AT EVERY CLOCK EDGE')
    for clock in clocks:
        lines.append(f'  always @(edge {clock}) begin')
        lines.append(f'    if ({clock})')
        lines.append(f'      {clock}_cycles++;')
        for _, name in outputs:
            lines.append(f'    if ($sampled({name}) !== $sampled(reference_{name}))')
            lines.append(f'      mismatch({clock} ? "{clock} rise" : "{clock} fall", "{name}", '
                         f'$sformatf("%h", $sampled({name})), $sformatf("%h", $sampled(reference_{name})));')
        lines.append('  end')
        lines.append('')

    lines.append('  // PORTS ON ANY CHANGE')
    lines.append(f'  // A difference must last {args.settle_ps} ps, which leaves the delta cycles of one time step to settle.')
    for width, name in outputs:
        lines.append(f'  wire differ_{name} = {name} !== reference_{name};')
        lines.append(f'  always @(posedge differ_{name}) begin')
        lines.append(f'    #{args.settle_ps}ps;')
        lines.append(f'    if (differ_{name})')
        lines.append(f'      mismatch("settled", "{name}", $sformatf("%h", {name}), $sformatf("%h", reference_{name}));')
        lines.append('  end')
        lines.append('')

    if registers:
        lines.append('  // COMMON REGISTERS AT EVERY CORE CLOCK RISE')
        lines.append(f'  always @(posedge {clocks[0]}) begin')
        lines.append(f'    register_compares += {len(registers)};')
        for path in registers:
            new_path = f'u_new.{path}'
            reference_path = f'u_reference.{path}'
            lines.append(f'    if ($sampled({new_path}) !== $sampled({reference_path}))')
            lines.append(f'      mismatch("{clocks[0]} rise", "{path}", $sformatf("%h", $sampled({new_path})), '
                         f'$sformatf("%h", $sampled({reference_path})));')
        lines.append('  end')
        lines.append('')

    lines.append('  // SUMMARY')
    lines.append('  final begin')
    cycles = ', '.join(f'{clock} %0d' for clock in clocks)
    lines.append(f'    $display("LOCKSTEP cycles {cycles}, registers {len(registers)}, register compares %0d, mismatches %0d",')
    lines.append(f'             {", ".join(clock + "_cycles" for clock in clocks)}, register_compares, mismatches);')
    lines.append('    if (mismatches == 0)')
    lines.append('      $display("LOCKSTEP PASS");')
    lines.append('    else')
    lines.append('      $error("LOCKSTEP FAIL");')
    lines.append('  end')
    lines.append('')
    lines.append('endmodule')
    open(args.output, 'w').write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
