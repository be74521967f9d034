#!/usr/bin/env python3
"""Splice of the change's wiring into the patched DEF"""

import re
import sys

patched_def, routed_def, plan_file, out_def = sys.argv[1:5]


def tcl_words(line):
    """Split one line of a Tcl list into its words."""
    words = []
    word = ""
    depth = 0
    for char in line.strip():
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                continue
        if char == " " and depth == 0:
            if word:
                words.append(word)
            word = ""
            continue
        word += char
    if word:
        words.append(word)
    return words


def net_entries(text):
    """Return the text before NETS, the entries by name in order, and the text after."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"splice: no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for chunk in re.split(r"(?m)^(?=    - )", body):
        if not chunk.strip():
            continue
        name = chunk.split()[1]
        entries[name] = chunk
        order.append(name)
    return text[:start.end()], entries, order, text[end.start():]


def split_wiring(entry):
    """Split an entry into its connection lines and its regular wiring lines."""
    lines = entry.rstrip().rstrip(";").rstrip().split("\n")
    head = []
    wiring = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")):
            wiring.append(stripped)
        elif wiring and not stripped.startswith("+"):
            wiring[-1] += " " + stripped
        else:
            head.append(line)
    return head, wiring


def pieces(wiring):
    """Segments of each path as (layer, axis, line, from, to), and its vias and patches."""
    segments = []
    vias = set()
    for line in wiring:
        words = line.replace("+ ROUTED ", "").replace("NEW ", "").replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        points = []
        last = None
        index = 1
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                x, y = words[index + 1], words[index + 2]
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
                index = close + 1
            elif words[index] == "RECT":
                dx1, dy1, dx2, dy2 = (int(word) for word in words[index + 2:index + 6])
                vias.add(("RECT " + layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                index = words.index(")", index) + 1
            else:
                vias.add((words[index], last))
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2:
                segments.append((layer, "v", x1, min(y1, y2), max(y1, y2)))
            else:
                segments.append((layer, "h", y1, min(x1, x2), max(x1, x2)))
    return segments, vias


def covered(segment, segments):
    """True when the segment lies within the union of segments on its layer and line."""
    layer, axis, line, start, end = segment
    spans = sorted((a, b) for (l, x, n, a, b) in segments if (l, x, n) == (layer, axis, line))
    reach = start
    for a, b in spans:
        if a > reach:
            break
        reach = max(reach, b)
    return reach >= end


def join_entry(head, wiring):
    lines = head + ["      " + line for line in wiring]
    return "\n".join(lines) + " ;\n"


# Read the plan
route_nets = set()
branch_nets = set()
with open(plan_file) as channel:
    for line in channel:
        words = tcl_words(line)
        if not words:
            continue
        if words[0] == "route":
            route_nets.add(words[1])
        elif words[0] == "branch":
            branch_nets.add(words[1])

before, entries, order, after = net_entries(open(patched_def).read())
_, routed, _, _ = net_entries(open(routed_def).read())

missing = [name for name in route_nets | branch_nets if name not in entries or name not in routed]
if missing:
    sys.exit(f"splice: nets of the plan missing from a DEF: {missing}")

# Take the routing session's wiring for each net of the plan. A joined net kept its released
# wiring there, and each released segment and via must be found again; the router drops a
# released patch where a branch makes it redundant, and such a patch is put back.
paths = 0
kept = 0
restored = 0
for name in sorted(route_nets | branch_nets):
    head, old_wiring = split_wiring(entries[name])
    _, new_wiring = split_wiring(routed[name])
    if any(not line.startswith(("+ ROUTED", "NEW ")) for line in new_wiring):
        sys.exit(f"splice: {name} has wiring other than ROUTED in the routing session")
    if name in branch_nets:
        old_segments, old_vias = pieces(old_wiring)
        new_segments, new_vias = pieces(new_wiring)
        lost = [segment for segment in old_segments if not covered(segment, new_segments)]
        lost += [via for via in old_vias - new_vias if not via[0].startswith("RECT")]
        for kind, box in sorted(old_vias - new_vias):
            if kind.startswith("RECT"):
                layer = kind.split()[1]
                x1, y1, x2, y2 = box
                new_wiring.append(f"NEW {layer} ( {x1} {y1} ) RECT ( 0 0 {x2 - x1} {y2 - y1} )")
                restored += 1
        if lost:
            sys.exit(f"splice: {name} lost {len(lost)} segments, vias or patches of its released wiring:"
                     f" {lost[:3]}")
        kept += 1
    paths += len(new_wiring)
    entries[name] = join_entry(head, new_wiring)

    # Report the new wire of the net by layer, and its new vias
    old_segments, old_vias = pieces(old_wiring) if name in branch_nets else ([], set())
    new_segments, new_vias = pieces(new_wiring)
    lengths = {}
    for segment in new_segments:
        if name in branch_nets and covered(segment, old_segments):
            continue
        lengths[segment[0]] = lengths.get(segment[0], 0) + segment[4] - segment[3]
    cuts = {}
    for via, point in new_vias - old_vias:
        if not via.startswith("RECT"):
            layer = via.split("_")[0]
            cuts[layer] = cuts.get(layer, 0) + 1
    kind = "branch" if name in branch_nets else "net"
    print(f"splice: {kind} {name}: " + ", ".join(f"{layer} {length / 1000:.1f} um" for layer, length in sorted(lengths.items()))
          + (", vias " + ", ".join(f"{count} {layer}" for layer, count in sorted(cuts.items())) if cuts else ""))

with open(out_def, "w") as channel:
    channel.write(before)
    for name in order:
        channel.write(entries[name])
    channel.write(after)
print(f"splice: {len(route_nets)} nets routed again, {len(branch_nets)} joined nets with every released segment and via"
      f" kept, {restored} released patches put back, {paths} paths, wrote {out_def}")
