#!/usr/bin/env python3
"""Power breakdown by group, kind and unit"""

import argparse
import json
import math
import pathlib
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["internal", "switching", "leakage"]
GROUPS = ["clock", "sequential", "combinational", "macro", "pad"]
CATEGORIES = ["flops", "clock tree", "combinational", "macros", "fill/antenna"]
TOLERANCE = 0.001

RULE = ("A cell without a hierarchical name belongs to the unit of the registers that its output "
        "reaches, walking forward through cells that are not registers to the first flop, clock "
        "gate, macro or output port. It takes the unit that holds more than half of those "
        "registers, and 'shared' otherwise. A clock-tree cell reaches the clock pins below it. "
        "Registers named at the top module form the unit 'top', cells without outputs (fill, "
        "antenna) form 'physical', and cells that reach no register form 'unreached'.")


class Malformed(Exception):
    pass


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


# Liberty: pin directions, clock pins and the kind of each cell
LIBERTY_TOKEN = re.compile(r"""
    (?P<group>[A-Za-z_][\w.]*)\s*\((?P<group_args>[^)]*)\)\s*\{
  | (?P<close>\})
  | (?P<attribute>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;
  | (?P<complex>[A-Za-z_][\w.]*)\s*\([^)]*\)\s*;
""", re.VERBOSE)


def unquote(text):
    return text.strip().strip('"').strip()


def read_liberty(path, cells):
    try:
        text = pathlib.Path(path).read_text(errors="replace")
    except OSError as error:
        raise Malformed(f"{path}: cannot read the Liberty file ({error.strerror})")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    stack = []
    cell = None
    found = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("group"):
            kind = match.group("group")
            name = unquote(match.group("group_args"))
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = {"pins": {}, "clocks": set(), "sequential": False, "gate": False,
                        "macro": False, "pad": False}
                cells[name] = cell
                found += 1
            elif cell and kind in ("pin", "bus", "bundle") and len(stack) == 3:
                cell["pins"][name] = "internal"
            elif cell and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                cell["sequential"] = True
            elif cell and kind == "memory":
                cell["macro"] = True
        elif match.group("close"):
            if not stack:
                raise Malformed(f"{path}: unbalanced braces")
            if stack.pop()[0] == "cell" and len(stack) == 1:
                cell = None
        elif match.group("attribute") and cell:
            key = match.group("attribute")
            value = unquote(match.group("value"))
            if len(stack) == 3 and stack[-1][0] in ("pin", "bus", "bundle"):
                pin = stack[-1][1]
                if key == "direction":
                    cell["pins"][pin] = value
                elif key == "clock" and value == "true":
                    cell["clocks"].add(pin)
            elif len(stack) == 4 and stack[-2][0] == "bus" and stack[-1][0] == "pin":
                if key == "clock" and value == "true":
                    cell["clocks"].add(stack[-2][1])
            elif len(stack) == 2:
                if key == "clock_gating_integrated_cell":
                    cell["gate"] = True
                elif key == "is_macro_cell" and value == "true":
                    cell["macro"] = True
                elif key == "interface_timing" and value == "true":
                    cell["macro"] = True
                elif key == "pad_cell" and value == "true":
                    cell["pad"] = True
    if stack:
        raise Malformed(f"{path}: unbalanced braces")
    if not found:
        raise Malformed(f"{path}: no cell in the Liberty file")
    return found


# Verilog netlist of one flat module
VERILOG_TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<select>\[\s*\d+\s*(?::\s*\d+\s*)?\])
  | (?P<punct>[(){},;.:=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)


def verilog_tokens(path):
    try:
        text = pathlib.Path(path).read_text(errors="replace")
    except OSError as error:
        raise Malformed(f"{path}: cannot read the netlist ({error.strerror})")
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise Malformed(f"{path}:{line}: unexpected character {match.group()!r}")
        tokens.append((kind, match.group(kind)))
    return tokens


def select_bits(select):
    numbers = [int(number) for number in re.findall(r"\d+", select)]
    if len(numbers) == 1:
        return numbers
    first, last = numbers
    step = -1 if first > last else 1
    return list(range(first, last + step, step))


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}
        self.parse(verilog_tokens(path))

    def fail(self, message):
        raise Malformed(f"{self.path}: {message}")

    def parse(self, tokens):
        position = 0

        def peek():
            return tokens[position] if position < len(tokens) else (None, None)

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                self.fail("ends inside a statement")
            token = tokens[position]
            position += 1
            if expected and token[1] != expected:
                self.fail(f"expected {expected!r}, found {token[1]!r}")
            return token

        def identifier():
            kind, value = take()
            if kind not in ("name", "escaped"):
                self.fail(f"expected a name, found {value!r}")
            return value

        def reference():
            kind, value = peek()
            if value == "{":
                take("{")
                nets = []
                while True:
                    nets.extend(reference())
                    if take()[1] == "}":
                        return nets
            if kind == "number":
                take()
                return [None]
            name = identifier()
            if peek()[0] == "select":
                return [f"{name}[{bit}]" for bit in select_bits(take()[1])]
            if name in self.vectors:
                return [f"{name}[{bit}]" for bit in self.vectors[name]]
            return [name]

        def skip_statement():
            while take()[1] != ";":
                pass

        while position < len(tokens):
            kind, value = take()
            if value == "module":
                if self.module:
                    self.fail(f"holds a second module {identifier()}, and a flat netlist is expected")
                self.module = identifier()
                skip_statement()
            elif value == "endmodule":
                continue
            elif value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                bits = None
                if peek()[0] == "select":
                    bits = select_bits(take()[1])
                while True:
                    name = identifier()
                    if bits:
                        self.vectors[name] = bits
                    if value in ("input", "output", "inout"):
                        for net in ([f"{name}[{bit}]" for bit in bits] if bits else [name]):
                            self.ports[net] = value
                    if take()[1] == ";":
                        break
            elif value == "assign":
                left = reference()
                take("=")
                right = reference()
                take(";")
                if len(left) != len(right):
                    self.fail("an assign joins nets of different widths")
                for target, source in zip(left, right):
                    if target and source:
                        self.aliases[target] = source
            elif kind in ("name", "escaped"):
                cell = value
                if peek()[1] == "#":
                    self.fail(f"instance of {cell} has parameters, and a gate-level netlist is expected")
                name = identifier()
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = identifier()
                    take("(")
                    pins[pin] = [] if peek()[1] == ")" else reference()
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                if name in self.instances:
                    self.fail(f"instance {name} appears twice")
                self.instances[name] = (cell, pins)
            else:
                self.fail(f"unexpected {value!r}")
        if not self.module:
            self.fail("holds no module")

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


# Sign-off run: report figures and the instance table
def read_report(run):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise Malformed(f"{path}: cannot read the report ({error.strerror})")
    except json.JSONDecodeError as error:
        raise Malformed(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Malformed(f"{path}: no figures section")
    wanted = ["power_mw"] + [f"{kind}_power_mw" for kind in KINDS] + [f"{group}_power_mw" for group in GROUPS]
    values = {}
    for key in wanted:
        value = figures.get(key)
        if key == "pad_power_mw" and value is None:
            value = 0.0
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Malformed(f"{path}: figure {key} is missing or not a number ({value!r})")
        values[key] = float(value)
    notes = []
    power = report.get("checks", {}).get("power")
    if isinstance(power, dict):
        notes = [note for note in power.get("notes", []) if isinstance(note, str)]
    blocks = {}
    for note in notes:
        match = re.fullmatch(r"each (\S+) counts with the ([\d.]+) mW of its own run", note.strip())
        if match:
            blocks[match.group(1)] = float(match.group(2))
    return report, values, blocks


def read_instances(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Malformed(f"{path}: cannot read the instance table ({error.strerror})")
    if not lines:
        raise Malformed(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise Malformed(f"{path}:1: column {', '.join(missing)} missing from the header {header}")
    index = {column: header.index(column) for column in COLUMNS}
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Malformed(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        name = fields[index["instance"]]
        cell = fields[index["cell"]]
        if not name or not cell:
            raise Malformed(f"{path}:{number}: empty instance or cell field")
        power = {}
        for column in COLUMNS[2:]:
            text = fields[index[column]]
            try:
                value = float(text)
            except ValueError:
                raise Malformed(f"{path}:{number}: {column} of {name} is {text!r}, not a number")
            if not math.isfinite(value):
                raise Malformed(f"{path}:{number}: {column} of {name} is {text!r}, not a finite number")
            power[column[:-2]] = value * 1e3
        parts = sum(power[kind] for kind in KINDS)
        if abs(parts - power["total"]) > 1e-6 * max(abs(power["total"]), 1e-6):
            raise Malformed(f"{path}:{number}: total_w of {name} is not the sum of its three kinds")
        if name in rows:
            raise Malformed(f"{path}:{number}: instance {name} appears twice")
        rows[name] = (cell, power)
    if not rows:
        raise Malformed(f"{path}: no instance rows")
    return rows


# Netlist graph: drivers, loads and the kind of each instance
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.outputs = {}
        self.inputs = {}
        for name, (cell, pins) in netlist.instances.items():
            library = cells.get(cell)
            if library is None:
                raise Malformed(f"{netlist.path}: cell {cell} of {name} is in no Liberty file given")
            outputs, inputs = [], []
            for pin, nets in pins.items():
                direction = library["pins"].get(pin)
                if direction is None:
                    raise Malformed(f"{netlist.path}: {cell} has no pin {pin} (instance {name})")
                for net in nets:
                    if net is None:
                        continue
                    net = netlist.resolve(net)
                    if direction == "output":
                        if net in self.driver:
                            raise Malformed(f"{netlist.path}: net {net} has two drivers, {self.driver[net][0]} and {name}")
                        self.driver[net] = (name, pin)
                        outputs.append(net)
                    elif direction in ("input", "inout"):
                        self.loads.setdefault(net, []).append((name, pin))
                        inputs.append((pin, net))
            self.outputs[name] = outputs
            self.inputs[name] = inputs
        self.output_ports = {netlist.resolve(net) for net, direction in netlist.ports.items() if direction != "input"}
        self.input_ports = {netlist.resolve(net) for net, direction in netlist.ports.items() if direction == "input"}

    def cell(self, name):
        return self.cells[self.netlist.instances[name][0]]

    def is_buffer(self, name):
        library = self.cell(name)
        return (not library["sequential"] and not library["macro"]
                and len(self.inputs[name]) == 1 and len(self.outputs[name]) == 1)

    # Trace every clock pin back through buffers, inverters and clock gates to an input port
    def trace_clocks(self):
        self.clock_tree = set()
        self.gated = {}
        self.clock_sinks = {}
        self.clock_root = {}
        self.clocked = set()
        roots = set()
        tied = []
        for name in self.netlist.instances:
            library = self.cell(name)
            for pin, net in self.inputs[name]:
                if pin not in library["clocks"]:
                    continue
                path = []
                gates = []
                while True:
                    driver = self.driver.get(net)
                    if driver is None:
                        if net in self.input_ports:
                            roots.add(net)
                            self.clock_tree.update(path)
                            self.clocked.add(name)
                            for gate in gates:
                                self.gated.setdefault(gate, set()).add(name)
                            self.clock_sinks[name] = (gates[0] if gates else None)
                            self.clock_root[name] = net
                            for gate in gates:
                                self.clock_root.setdefault(gate, net)
                        else:
                            tied.append((name, pin, net))
                        break
                    source = driver[0]
                    source_cell = self.cell(source)
                    if source_cell["gate"]:
                        clock_inputs = [input_net for input_pin, input_net in self.inputs[source]
                                        if input_pin in source_cell["clocks"]]
                        if len(clock_inputs) != 1:
                            raise Malformed(f"{self.netlist.path}: clock gate {source} has no single clock input")
                        path.append(source)
                        gates.append(source)
                        net = clock_inputs[0]
                    elif self.is_buffer(source):
                        path.append(source)
                        net = self.inputs[source][0][1]
                    elif not self.inputs[source]:
                        tied.append((name, pin, net))
                        break
                    else:
                        raise Malformed(f"{self.netlist.path}: clock pin {name}/{pin} is driven through "
                                        f"{source} ({self.netlist.instances[source][0]}), which is not a "
                                        "buffer, inverter or clock gate, and the clock trace cannot follow it")
                    if len(path) > 10000:
                        raise Malformed(f"{self.netlist.path}: clock trace from {name}/{pin} loops")
        self.clock_roots = sorted(roots)
        self.tied_clocks = tied


def hierarchical_unit(name):
    if "." in name:
        return name.split(".", 1)[0]
    return None


# Attribute every instance to a unit
def attribute_units(design):
    instances = design.netlist.instances
    unit = {}
    registers = set()
    for name in instances:
        library = design.cell(name)
        if library["macro"] or library["gate"] or (library["sequential"] and name in design.clocked):
            registers.add(name)
            unit[name] = hierarchical_unit(name) or ("top" if not library["macro"] else name)
        elif hierarchical_unit(name):
            unit[name] = hierarchical_unit(name)

    # Endpoints: registers by name and output ports
    endpoint_id = {}
    endpoint_unit = []

    def endpoint(key, owner):
        if key not in endpoint_id:
            endpoint_id[key] = len(endpoint_unit)
            endpoint_unit.append(owner)
        return endpoint_id[key]

    reached = {}
    order = []
    state = {}
    for start in instances:
        if start in registers or start in state or not design.outputs[start]:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                found = set()
                for net in design.outputs[name]:
                    if net in design.output_ports:
                        found.add(endpoint(("port", net), "outputs"))
                    for load, _ in design.loads.get(net, []):
                        if load in registers:
                            found.add(endpoint(load, unit[load]))
                        elif design.outputs[load] and state.get(load) == 2:
                            found |= reached[load]
                reached[name] = frozenset(found)
                state[name] = 2
                order.append(name)
                continue
            if state.get(name):
                continue
            state[name] = 1
            stack.append((name, True))
            for net in design.outputs[name]:
                for load, _ in design.loads.get(net, []):
                    if load not in registers and design.outputs[load] and not state.get(load):
                        stack.append((load, False))

    # Vote by the units of the registers reached
    for name in order:
        if name in unit:
            continue
        counts = {}
        for index in reached[name]:
            owner = endpoint_unit[index]
            counts[owner] = counts.get(owner, 0) + 1
        if not counts:
            unit[name] = "unreached"
            continue
        best = max(counts, key=counts.get)
        unit[name] = best if counts[best] * 2 > sum(counts.values()) else "shared"
    for name in instances:
        unit.setdefault(name, "physical" if not design.outputs[name] else "unreached")
    return unit


def category(design, name):
    library = design.cell(name)
    if library["macro"]:
        return "macros"
    if library["gate"] or name in design.clock_tree:
        return "clock tree"
    if library["sequential"]:
        return "flops"
    if not design.outputs[name]:
        return "fill/antenna"
    return "combinational"


def signoff_group(design, name):
    library = design.cell(name)
    if library["macro"]:
        return "macro"
    if library["pad"]:
        return "pad"
    if library["gate"] or name in design.clock_tree:
        return "clock"
    if library["sequential"]:
        return "sequential"
    return "combinational"


# Tables
def table(rows, header, rst):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]

    def line(row):
        cells = []
        for index, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[index]) if index == 0 else text.rjust(widths[index]))
        return "  ".join(cells).rstrip()

    if rst:
        rule = "  ".join("=" * width for width in widths)
        body = [rule, line(header), rule] + [line(row) for row in rows[:-1]]
        if rows:
            body += [rule, line(rows[-1]), rule]
        return "\n".join(body)
    rule = "-" * len(line(header))
    return "\n".join([line(header), rule] + [line(row) for row in rows[:-1]] + [rule, line(rows[-1])])


def mw(value):
    return f"{value:.3f}"


def within(value, reference, total):
    return abs(value - reference) <= TOLERANCE * abs(total)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group, kind and unit")
    parser.add_argument("run", help="sign-off run folder with report.json and power/instances.tsv")
    parser.add_argument("netlist", help="routed Verilog netlist of the level")
    parser.add_argument("--liberty", action="append", default=[], required=True,
                        help="Liberty file of the cells and macros in the netlist")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=RUN",
                        help="sign-off run of a hard block whose own power the report counts")
    parser.add_argument("--rst", action="store_true", help="print the tables in reStructuredText")
    arguments = parser.parse_args()
    run = pathlib.Path(arguments.run)

    progress(f"reading {run / 'report.json'}")
    report, figures, noted = read_report(run)
    progress(f"reading {run / 'power' / 'instances.tsv'}")
    rows = read_instances(run / "power" / "instances.tsv")
    cells = {}
    for path in arguments.liberty:
        progress(f"reading {path}")
        read_liberty(path, cells)
    progress(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    design = Design(netlist, cells)

    # Table and netlist hold the same instances
    for name, (cell, _) in rows.items():
        if name in netlist.instances:
            if netlist.instances[name][0] != cell:
                raise Malformed(f"{arguments.netlist}: {name} is a {netlist.instances[name][0]}, "
                                f"the table has {cell}")
            continue
        library = cells.get(cell)
        if library is None:
            raise Malformed(f"{run}/power/instances.tsv: cell {cell} of {name} is in no Liberty file given")
        if any(direction in ("input", "output", "inout") for direction in library["pins"].values()):
            raise Malformed(f"{arguments.netlist}: instance {name} ({cell}) of the table is not in the netlist")
    unlisted = [name for name in netlist.instances if name not in rows]
    if unlisted:
        raise Malformed(f"{run}/power/instances.tsv: {len(unlisted)} netlist instances are missing from the "
                        f"table, the first {unlisted[0]}")
    physical = len(rows) - sum(1 for name in rows if name in netlist.instances)

    # Hard blocks: their own runs' power
    blocks = {}
    for entry in arguments.block:
        cell, _, folder = entry.partition("=")
        if not folder:
            raise Malformed(f"--block {entry}: expected CELL=RUN")
        _, block_figures, _ = read_report(pathlib.Path(folder))
        blocks[cell] = block_figures
        if cell in noted and abs(noted[cell] - block_figures["power_mw"]) > 0.006:
            raise Malformed(f"{folder}: power_mw {block_figures['power_mw']:.3f} mW differs from the "
                            f"{noted[cell]} mW that {run}/report.json counts for each {cell}")
    for cell, value in noted.items():
        if cell not in blocks:
            raise Malformed(f"{run}/report.json counts each {cell} with {value} mW of its own run, "
                            f"so name that run with --block {cell}=RUN")

    progress("tracing clock nets")
    design.trace_clocks()
    progress("attributing cells to units")
    unit = attribute_units(design)

    # Sign-off groups and kinds
    groups = {group: {kind: 0.0 for kind in KINDS + ["total"]} for group in GROUPS}
    block_power = {kind: 0.0 for kind in KINDS + ["total"]}
    block_count = 0
    units = {}
    for name, (cell, power) in rows.items():
        if name in netlist.instances:
            group = signoff_group(design, name)
            kind_of = category(design, name)
            owner = unit[name]
        else:
            group, kind_of, owner = "combinational", "fill/antenna", "physical"
        for kind in KINDS + ["total"]:
            groups[group][kind] += power[kind]
        total = power["total"]
        if cell in blocks:
            block_count += 1
            for kind in KINDS:
                block_power[kind] += blocks[cell][f"{kind}_power_mw"]
            block_power["total"] += blocks[cell]["power_mw"]
            total += blocks[cell]["power_mw"]
        entry = units.setdefault(owner, {key: 0.0 for key in CATEGORIES})
        entry[kind_of] += total
    table_total = sum(groups[group]["total"] for group in GROUPS)
    grand_total = table_total + block_power["total"]

    # Compare with the report
    report_total = figures["power_mw"]
    failures = []
    if not within(grand_total, report_total, report_total):
        failures.append(f"the sum {grand_total:.4f} mW differs from power_mw {report_total:.4f} mW by more than 0.1%")
    for kind in KINDS:
        column = sum(groups[group][kind] for group in GROUPS)
        if not within(column, figures[f"{kind}_power_mw"], report_total):
            failures.append(f"{kind} sums to {column:.4f} mW, the report has {figures[f'{kind}_power_mw']:.4f} mW")
    for group in GROUPS:
        value = groups[group]["total"] + (block_power["total"] if group == "macro" else 0.0)
        if not within(value, figures[f"{group}_power_mw"], report_total):
            failures.append(f"{group} sums to {value:.4f} mW, the report has {figures[f'{group}_power_mw']:.4f} mW")
    unit_total = sum(sum(entry.values()) for entry in units.values())
    if not within(unit_total, report_total, report_total):
        failures.append(f"the units sum to {unit_total:.4f} mW, the report has {report_total:.4f} mW")

    # Header
    level = report.get("name", run.name)
    print(f"Power breakdown of {level} ({report.get('top', '?')}), run {run}, netlist {arguments.netlist}")
    print(f"{len(rows)} instances in the table, {physical} of them physical cells absent from the netlist")
    print(f"clock roots: {', '.join(design.clock_roots) or 'none'}; "
          f"clock-tree cells {len(design.clock_tree)}, clock pins tied off {len(design.tied_clocks)}")
    print(f"unit rule: {RULE}")
    print()

    # Group by kind
    print("Sign-off groups by kind (mW)")
    body = []
    for group in GROUPS:
        if group == "pad" and groups[group]["total"] == 0.0 and figures["pad_power_mw"] == 0.0:
            continue
        values = groups[group]
        body.append([group] + [mw(values[kind]) for kind in KINDS] + [mw(values["total"]),
                    mw(figures[f"{group}_power_mw"] - (block_power["total"] if group == "macro" else 0.0))])
    if block_count:
        body.append([f"blocks ({block_count}, own runs)"] + [mw(block_power[kind]) for kind in KINDS]
                    + [mw(block_power["total"]), mw(block_power["total"])])
    body.append(["total"] + [mw(sum(groups[group][kind] for group in GROUPS) + block_power[kind]) for kind in KINDS]
                + [mw(grand_total), mw(report_total)])
    print(table(body, ["group", "internal", "switching", "leakage", "total", "report"], arguments.rst))
    print()
    kinds_line = ", ".join(f"{kind} {figures[f'{kind}_power_mw']:.3f}" for kind in KINDS)
    print(f"report: power_mw {report_total:.3f}, {kinds_line} mW (kinds without the blocks)")
    print()

    # Units by category
    print("Units by cell category (mW)")
    body = []
    for owner in sorted(units, key=lambda key: -sum(units[key].values())):
        entry = units[owner]
        total = sum(entry.values())
        body.append([owner] + [mw(entry[key]) for key in CATEGORIES] + [mw(total), f"{100 * total / report_total:.1f}"])
    sums = {key: sum(entry[key] for entry in units.values()) for key in CATEGORIES}
    body.append(["total"] + [mw(sums[key]) for key in CATEGORIES] + [mw(unit_total), f"{100 * unit_total / report_total:.1f}"])
    print(table(body, ["unit"] + CATEGORIES + ["total", "share %"], arguments.rst))
    print()

    # Flops behind clock gates
    flops = [name for name in netlist.instances
             if design.cell(name)["sequential"] and not design.cell(name)["gate"] and not design.cell(name)["macro"]]
    live = [name for name in flops if name in design.clocked]
    behind = [name for name in live if design.clock_sinks.get(name)]
    share = 100 * len(behind) / len(live) if live else 0.0
    print(f"Flops behind a clock gate: {len(behind)} of {len(live)} clocked flops ({share:.1f} %), "
          f"{len(flops) - len(live)} flops with a tied clock")
    for root in design.clock_roots:
        on_root = [name for name in live if design.clock_root.get(name) == root]
        gated_here = [name for name in on_root if design.clock_sinks.get(name)]
        print(f"  {root}: {len(gated_here)} of {len(on_root)} flops behind a clock gate")
    body = []
    for gate in sorted(design.gated):
        count = sum(1 for name in design.gated[gate] if name in live)
        body.append([gate, netlist.instances[gate][0], design.clock_root.get(gate, "none"), unit[gate], count])
    body.append(["total", "", "", "", len(behind)])
    print(table(body, ["clock gate", "cell", "clock", "unit", "flops"], arguments.rst))
    print()

    if failures:
        for failure in failures:
            print(f"power_breakdown: FAIL {failure}")
        sys.exit(1)
    print(f"power_breakdown: PASS groups, kinds and units add up to power_mw {report_total:.3f} mW within 0.1%")


if __name__ == "__main__":
    try:
        main()
    except Malformed as error:
        print(f"power_breakdown: ERROR {error}", file=sys.stderr)
        sys.exit(2)
