import argparse
import re
import sys

GATE_LINE = re.compile(r"^GATE (\S+) window (\S+) (\S+) edges (\d+) enabled (\d+) tested (\d+) unknown (\d+) pulses (\d+)$")


def read_gates(log_path, prefix):
    gates = {}
    window = (0.0, 0.0)
    bench_passed = False
    errors = []
    with open(log_path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                bench_passed = True
            if line.startswith("ERROR") or "BENCH FAIL" in line or "%Error" in line or "Assertion" in line:
                errors.append(line)
            match = GATE_LINE.match(line)
            if not match:
                continue
            name = match.group(1)
            name = name[len(prefix):] if name.startswith(prefix) else name
            name = re.sub(r"\.u_duty$", "", name)
            window = (float(match.group(2)), float(match.group(3)))
            gates[name] = [int(value) for value in match.groups()[3:]]
    return gates, window, bench_passed, errors


def main():
    parser = argparse.ArgumentParser(description="Enable duty of every clock gate in the overlap window")
    parser.add_argument("log")
    parser.add_argument("--status", required=True, help="file holding the simulator's exit status")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--prefix", default="bsync_tb.dut.")
    parser.add_argument("--title", required=True, help="first line of the report")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    with open(arguments.status) as status_file:
        status = status_file.read().strip()
    gates, (start_ns, end_ns), bench_passed, errors = read_gates(arguments.log, arguments.prefix)

    # Checks
    faults = []
    if status != "0" or not bench_passed or errors:
        first = f", first: {errors[0]}" if errors else ""
        faults.append(f"bench failed: simulator status {status}, {len(errors)} error lines, "
                      f"BENCH PASS {'seen' if bench_passed else 'missing'}{first}")
    if not gates:
        faults.append("no gate counts in the log")
    elif start_ns <= 0.0 or end_ns <= start_ns:
        faults.append(f"empty window: {start_ns:.3f} to {end_ns:.3f} ns")
    for name in sorted(gates):
        edges, enabled, tested, unknown, pulses = gates[name]
        if edges == 0:
            faults.append(f"no clock edges in the window: {name}")
        if unknown:
            faults.append(f"enable unknown at {unknown} edges in the window: {name}")
        if tested == 0 and pulses != enabled:
            faults.append(f"{pulses} gated clock pulses against {enabled} enabled edges: {name}")

    # Report
    cycles = (end_ns - start_ns) / arguments.period_ns
    rows = []
    for name in sorted(gates):
        edges, enabled, tested, unknown, pulses = gates[name]
        duty = 100.0 * enabled / edges if edges else 0.0
        rows.append((name, edges, enabled, duty, tested))
    width = max([len("instance")] + [len(row[0]) for row in rows])
    with open(arguments.report, "w") as report:
        report.write(arguments.title + "\n")
        report.write(f"window {start_ns:.3f} to {end_ns:.3f} ns, {cycles:.1f} core cycles, "
                     f"edges counted for from < t <= to\n")
        report.write(f"{'instance':<{width}}  {'edges':>6}  {'enabled':>7}  {'duty %':>6}  {'test_enable':>11}\n")
        for name, edges, enabled, duty, tested in rows:
            report.write(f"{name:<{width}}  {edges:>6}  {enabled:>7}  {duty:>6.1f}  {tested:>11}\n")
        mean = sum(row[3] for row in rows) / len(rows) if rows else 0.0
        report.write(f"gates {len(rows)}, mean duty {mean:.1f}%\n")
        for fault in faults:
            report.write(f"FAULT {fault}\n")

    for fault in faults:
        print(f"gate duty: {fault}", file=sys.stderr)
    if faults:
        return 1
    print(f"gate duty: {len(rows)} gates, mean duty {mean:.1f}%, window {cycles:.1f} core cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
