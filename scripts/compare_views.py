#!/usr/bin/env python3
"""Hand-off views of the changed top against the release's"""

import argparse
import difflib
import re
import sys

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = []
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def get(self, key, default=None):
        for name, value in self.attributes:
            if name == key:
                return value
        return default


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group()
        if word.isspace() or word == "\\\n" or word.startswith("/*"):
            continue
        yield word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    with open(path) as source:
        words = list(tokens(source.read())) + ["}"]
    position = 0

    def arguments():
        nonlocal position
        found = []
        position += 1
        while words[position] != ")":
            if words[position] != ",":
                found.append(words[position])
            position += 1
        position += 1
        return found

    def body(group):
        nonlocal position
        while words[position] != "}":
            key = words[position]
            position += 1
            if words[position] == ":":
                value = words[position + 1]
                position += 2
                if words[position] == ";":
                    position += 1
                group.attributes.append((key, value))
            elif words[position] == "(":
                values = arguments()
                if words[position] == "{":
                    position += 1
                    child = Group(key, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if words[position] == ";":
                        position += 1
                    group.attributes.append((key, tuple(values)))
            else:
                raise ValueError(f"{path}: unexpected '{words[position]}' after {key}")
        position += 1

    if words[0] != "library":
        raise ValueError(f"{path}: no library group")
    root = Group("file", [])
    body(root)
    return root.groups[0]


def numbers(value):
    return [float(item) for item in re.split(r"[,\s]+", value.strip()) if item]


def table(group, templates):
    """A table as its variables, indexes and values, with the template's indexes filled in."""
    variables, indexes = templates.get(group.name(), ((), {}))
    indexes = dict(indexes)
    values = []
    for key, value in group.attributes:
        if key.startswith("index_"):
            indexes[key] = numbers(value[0])
        elif key == "values":
            values = [numbers(row) for row in value]
    return variables, tuple(tuple(indexes[key]) for key in sorted(indexes)), values


def read_liberty(path):
    library = parse_liberty(path)
    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template"):
            variables = tuple(value for key, value in group.attributes if key.startswith("variable_"))
            indexes = {key: numbers(value[0]) for key, value in group.attributes if key.startswith("index_")}
            templates[group.name()] = (variables, indexes)
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]

    pins = {}
    arcs = {}
    attributes = {}

    def collect(pin, bus=None):
        name = pin.name()
        direction = pin.get("direction", bus.get("direction") if bus else None)
        pins[name] = direction
        for key, value in pin.attributes:
            if key != "direction":
                attributes[(name, key)] = value
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            key = (name, timing.get("related_pin", "-"), timing.get("timing_type", "combinational"),
                   timing.get("timing_sense", "-"), timing.get("sdf_cond", "-"), timing.get("when", "-"))
            while key in arcs:
                key = key + ("again",)
            arcs[key] = {part.kind: table(part, templates) for part in timing.groups}

    for group in cell.groups:
        if group.kind == "pin":
            collect(group)
        elif group.kind == "bus":
            for member in group.groups:
                if member.kind == "pin":
                    collect(member, group)
        elif group.kind == "pg_pin":
            pins[group.name()] = "pg " + str(group.get("pg_type"))
    header = {key: value for key, value in library.attributes if key not in ("comment", "date", "revision")}
    header.update({(key, "cell"): value for key, value in cell.attributes})
    return cell.name(), pins, arcs, attributes, header


def largest_change(before, after):
    """Largest change of any value of two tables of the same shape, or None if the shapes differ."""
    if before[0] != after[0] or before[1] != after[1] or len(before[2]) != len(after[2]):
        return None
    largest = 0.0
    for row_before, row_after in zip(before[2], after[2]):
        if len(row_before) != len(row_after):
            return None
        for a, b in zip(row_before, row_after):
            largest = max(largest, abs(a - b))
    return largest


def compare_liberty(released, candidate, limit):
    print(f"compare_views: Liberty {released} against {candidate}")
    name_a, pins_a, arcs_a, attributes_a, header_a = read_liberty(released)
    name_b, pins_b, arcs_b, attributes_b, header_b = read_liberty(candidate)
    faults = 0

    # Compare the cell and its pins, which must match exactly
    if name_a != name_b:
        print(f"compare_views:   cell {name_a} became {name_b}")
        faults += 1
    for pin in sorted(set(pins_a) | set(pins_b)):
        if pin not in pins_b:
            print(f"compare_views:   pin {pin} missing")
            faults += 1
        elif pin not in pins_a:
            print(f"compare_views:   pin {pin} added")
            faults += 1
        elif pins_a[pin] != pins_b[pin]:
            print(f"compare_views:   pin {pin} direction {pins_a[pin]} became {pins_b[pin]}")
            faults += 1
    print(f"compare_views:   {len(pins_b)} pins, {faults} pin differences")

    # Report library and pin attributes that changed
    for key in sorted(set(header_a) | set(header_b), key=str):
        if header_a.get(key) != header_b.get(key):
            print(f"compare_views:   library {key}: {header_a.get(key)} -> {header_b.get(key)}")
    pin_notes = {}
    for key in sorted(set(attributes_a) | set(attributes_b)):
        before, after = attributes_a.get(key), attributes_b.get(key)
        if before != after and not key[1].endswith("_range"):
            pin_notes.setdefault(key[0], []).append(f"{key[1]} {before} -> {after}")
    for pin in sorted(pin_notes)[:limit]:
        print(f"compare_views:   pin {pin}: {', '.join(pin_notes[pin])}")
    if len(pin_notes) > limit:
        print(f"compare_views:   ... {len(pin_notes) - limit} more pins with changed attributes")
    print(f"compare_views:   {len(pin_notes)} pins with changed attributes")

    # Report arcs added, removed or with changed values, and the largest change of each kind
    changed = 0
    kinds = {}
    for key in sorted(set(arcs_a) | set(arcs_b)):
        label = f"{key[0]} from {key[1]} {key[2]}" + (f" ({key[3]})" if key[3] != "-" else "") + \
            (" early" if key[4] != "-" else "")
        if key not in arcs_b:
            print(f"compare_views:   arc {label} removed")
            changed += 1
            continue
        if key not in arcs_a:
            print(f"compare_views:   arc {label} added")
            changed += 1
            continue
        tables_a, tables_b = arcs_a[key], arcs_b[key]
        notes = []
        for part in sorted(set(tables_a) | set(tables_b)):
            if part not in tables_a or part not in tables_b:
                notes.append(f"{part} {'added' if part in tables_b else 'removed'}")
                continue
            if tables_a[part] == tables_b[part]:
                continue
            largest = largest_change(tables_a[part], tables_b[part])
            notes.append(f"{part} indexes changed" if largest is None else f"{part} by up to {largest:.5f}")
            count, worst, where = kinds.get(key[2], (0, 0.0, ""))
            if largest is not None and largest > worst:
                worst, where = largest, key[0]
            kinds[key[2]] = (count + 1, worst, where)
        if notes:
            changed += 1
            if changed <= limit:
                print(f"compare_views:   arc {label}: {', '.join(notes)}")
    if changed > limit:
        print(f"compare_views:   ... {changed - limit} more arcs differ")
    for kind, (count, worst, where) in sorted(kinds.items()):
        print(f"compare_views:   {kind}: {count} tables differ, values by up to {worst:.5f}" + (f" at {where}" if where else ""))
    print(f"compare_views:   {len(arcs_b)} arcs, {changed} differ")
    return faults


def lef_lines(path):
    """The LEF without its header comments and blank lines."""
    with open(path) as source:
        return [line.rstrip() for line in source if line.strip() and not line.lstrip().startswith("#")]


def compare_lef(released, candidate):
    print(f"compare_views: LEF {released} against {candidate}")
    lines_a = lef_lines(released)
    lines_b = lef_lines(candidate)
    if lines_a == lines_b:
        print(f"compare_views:   same apart from the header comments ({len(lines_b)} lines)")
        return 0

    # Split the lines by macro, pin and obstructions
    def sections(lines):
        found = {}
        current = "header"
        for line in lines:
            words = line.split()
            if words[0] in ("PIN", "MACRO") and len(words) > 1:
                current = f"{words[0]} {words[1]}"
            elif words[0] == "OBS":
                current = "OBS"
            found.setdefault(current, []).append(line)
        return found

    # Accept the same sections in another order, since the order of pins carries no meaning
    sections_a = sections(lines_a)
    sections_b = sections(lines_b)
    if sections_a == sections_b:
        order_a, order_b = list(sections_a), list(sections_b)
        matcher = difflib.SequenceMatcher(None, order_a, order_b, autojunk=False)
        moved = [name for tag, _, _, start, end in matcher.get_opcodes() if tag != "equal" for name in order_b[start:end]]
        print(f"compare_views:   same sections apart from the header comments ({len(lines_b)} lines), with"
              f" {', '.join(moved)} in another place")
        return 0

    # Name the sections that differ
    faults = 0
    for name in sorted(set(sections_a) | set(sections_b)):
        if sections_a.get(name) != sections_b.get(name):
            before = sections_a.get(name, [])
            after = sections_b.get(name, [])
            moved = [line.strip() for line in after if line not in before][:3]
            print(f"compare_views:   {name} differs ({len(before)} lines before, {len(after)} after)"
                  + (f", e.g. {'; '.join(moved)}" if moved else ""))
            faults += 1
    return max(faults, 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, action="append", default=[], metavar=("RELEASED", "CANDIDATE"))
    parser.add_argument("--lib", nargs=2, action="append", default=[], metavar=("RELEASED", "CANDIDATE"))
    parser.add_argument("--arcs", type=int, default=60, help="arcs listed at most per Liberty pair")
    options = parser.parse_args()
    if not options.lef and not options.lib:
        parser.error("nothing to compare")
    faults = 0
    for released, candidate in options.lef:
        try:
            faults += compare_lef(released, candidate)
        except OSError as error:
            print(f"compare_views: error: {error}")
            faults += 1
    for released, candidate in options.lib:
        try:
            faults += compare_liberty(released, candidate, options.arcs)
        except (OSError, ValueError, IndexError) as error:
            print(f"compare_views: error: {error}")
            faults += 1
    print(f"compare_views: {'PASS' if faults == 0 else 'FAIL'}, {faults} pin or LEF differences")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
