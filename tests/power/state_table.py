#!/usr/bin/env python3
"""Workload clocks by sequencer state and clock gate"""

import argparse
import json
import re
import sys

STATE_LINE = re.compile(r"- power: clocks (\S+) (\d+)$")
GATE_LINE = re.compile(r"- power: gate (\S+) period_ns ([\d.]+) edges (\d+) open (\d+)$")
STRETCH_LINE = re.compile(r"- power: stretch (\S+) from_ns ([\d.]+)$")
END_LINE = re.compile(r"- power: end_ns ([\d.]+)$")


def fail(message):
    print(f"state_table: ERROR {message}", file=sys.stderr)
    sys.exit(2)


def table(rows, header, rst):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]

    def line(row):
        return "  ".join(str(value).ljust(widths[index]) if index == 0 else str(value).rjust(widths[index])
                         for index, value in enumerate(row)).rstrip()

    rule = "  ".join("=" * width for width in widths) if rst else "-" * len(line(header))
    if rst:
        return "\n".join([rule, line(header), rule] + [line(row) for row in rows[:-1]] + [rule, line(rows[-1]), rule])
    return "\n".join([line(header), rule] + [line(row) for row in rows[:-1]] + [rule, line(rows[-1])])


parser = argparse.ArgumentParser(description="Clocks of the workload by sequencer state and clock gate")
parser.add_argument("log", help="bench log of +test=workload with tests/power/state_monitor.sv bound in")
parser.add_argument("design", help="design description with the clock periods of the grade")
parser.add_argument("--rst", action="store_true", help="print reStructuredText tables, gates grouped by name")
parser.add_argument("--windows", help="write the stretches of the first acquisition after reset (IDLE, WAIT, "
                    "POST, READOUT) to this JSON file, as power windows")
arguments = parser.parse_args()

# Clock names by period
try:
    clocks = json.load(open(arguments.design))["clocks"]
    periods = {clock["port"]: float(clock["period_ns"]) for clock in clocks}
except (OSError, KeyError, ValueError, TypeError) as error:
    fail(f"{arguments.design}: no clock periods ({error})")

# Monitor lines
try:
    lines = open(arguments.log).read().splitlines()
except OSError as error:
    fail(f"{arguments.log}: {error.strerror}")
if "BENCH PASS" not in lines:
    fail(f"{arguments.log}: the run did not pass")
states = {}
gates = {}
stretches = []
end_ns = None
for number, line in enumerate(lines, start=1):
    if not line.startswith("- power:"):
        continue
    match = STATE_LINE.match(line)
    if match:
        states[match.group(1)] = int(match.group(2))
        continue
    match = STRETCH_LINE.match(line)
    if match:
        stretches.append((match.group(1), float(match.group(2))))
        continue
    match = END_LINE.match(line)
    if match:
        end_ns = float(match.group(1))
        continue
    match = GATE_LINE.match(line)
    if match:
        name = re.sub(r"^[^.]+\.dut\.|\.u_gate_count$", "", match.group(1))
        period = float(match.group(2))
        clock = min(periods, key=lambda port: abs(periods[port] - period))
        if abs(periods[clock] - period) > 0.01 * periods[clock]:
            fail(f"{arguments.log}:{number}: gate {name} runs at {period} ns, no clock of {arguments.design}")
        gates[name] = (clock, int(match.group(3)), int(match.group(4)))
        continue
    fail(f"{arguments.log}:{number}: unparsed monitor line {line!r}")
if not states:
    fail(f"{arguments.log}: no sequencer state counts, so the monitor was not bound")
if not gates:
    fail(f"{arguments.log}: no clock gate counts, so the monitor was not bound")
if not stretches or end_ns is None:
    fail(f"{arguments.log}: no state stretches or end time, so the monitor is an older one")

# Sequencer states
total = sum(states.values())
print(f"Workload clk_sample clocks by sequencer state, {total} in all")
rows = [[state, count, f"{100 * count / total:.1f}"] for state, count in states.items()]
rows.append(["total", total, "100.0"])
print(table(rows, ["state", "clocks", "share %"], arguments.rst))
print()

# Stretches of one state, and the first acquisition after reset as power windows
print(f"Stretches of one state: {len(stretches)}, the run ends at {end_ns:.3f} ns")
for state in states:
    count = sum(1 for name, _ in stretches if name == state)
    print(f"  {state}: {count} stretches")
order = ["IDLE", "WAIT", "POST", "READOUT", "IDLE"]
names = [name for name, _ in stretches]
first = next((index for index in range(len(names) - 4) if names[index:index + 5] == order), None)
if first is None:
    fail(f"{arguments.log}: no IDLE, WAIT, POST, READOUT, IDLE sequence in the stretches")
windows = [{"state": stretches[first + step][0], "from_ns": stretches[first + step][1],
            "to_ns": stretches[first + step + 1][1]} for step in range(4)]
print("First acquisition after reset:")
for window in windows:
    print(f"  {window['state']:8s} {window['from_ns']:10.3f} to {window['to_ns']:10.3f} ns "
          f"({window['to_ns'] - window['from_ns']:.3f} ns)")
print()
if arguments.windows:
    with open(arguments.windows, "w") as handle:
        json.dump({"log": arguments.log, "end_ns": end_ns, "windows": windows}, handle, indent=1)

# Clock gates
print(f"Clocks with each gate's enable or test_enable high, {len(gates)} gates")
if arguments.rst:
    groups = {}
    for name, (clock, edges, opened) in gates.items():
        pattern = re.sub(r"\[\d+\]", "[*]", name)
        groups.setdefault((pattern, clock, edges), []).append(opened)
    rows = []
    for (pattern, clock, edges), counts in groups.items():
        spread = f"{min(counts)}" if min(counts) == max(counts) else f"{min(counts)} to {max(counts)}"
        rows.append([pattern, len(counts), clock, edges, spread, f"{100 * max(counts) / edges:.1f}"])
    rows.append(["total", len(gates), "", "", "", ""])
    print(table(rows, ["gates", "count", "clock", "clocks", "open", "% open, most"], True))
else:
    rows = [[name, clock, edges, opened, f"{100 * opened / edges:.1f}"] for name, (clock, edges, opened) in gates.items()]
    rows.append([f"total, {len(gates)} gates", "", "", "", ""])
    print(table(rows, ["gate", "clock", "clocks", "open", "open %"], False))
