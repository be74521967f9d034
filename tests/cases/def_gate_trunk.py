#!/usr/bin/env python3
"""Copy of a routed DEF with two clock gates' output nets off the trunk rule"""

import re
import sys

def_in, def_out = sys.argv[1:3]
lines = open(def_in).readlines()

# Find the output nets of the first two clock gates
gates = []
for line in lines:
    match = re.match(r"\s*- (\S+) sg13g2_slgcp_1 ", line)
    if match:
        gates.append(match.group(1))
    if len(gates) == 2:
        break
if len(gates) < 2:
    print(f"def_gate_trunk: fewer than two clock gates in {def_in}")
    sys.exit(1)
starts = {}
for index, line in enumerate(lines):
    for gate in gates:
        if re.match(r"\s*- \S+ ", line) and f"( {gate} GCLK )" in line:
            starts[gate] = index
if len(starts) < 2:
    print(f"def_gate_trunk: output nets of {gates} not found in {def_in}")
    sys.exit(1)

# Take the rule off the first net, and move the second net's wires and vias that start on Metal4
# or Metal5 down by two layers, keeping its rule
first, second = (starts[gate] for gate in gates)
if "+ NONDEFAULTRULE" not in lines[first]:
    print(f"def_gate_trunk: the output net of {gates[0]} has no rule in {def_in}")
    sys.exit(1)
lines[first] = re.sub(r" \+ NONDEFAULTRULE \S+", "", lines[first])
moved = 0
index = second
while True:
    line = lines[index]
    new = re.sub(r"(ROUTED|NEW) Metal5 ", r"\1 Metal3 ", re.sub(r"(ROUTED|NEW) Metal4 ", r"\1 Metal2 ", line))
    if new != line:
        new = new.replace("Via4_", "Via2_")
    moved += new != line
    lines[index] = new
    if line.rstrip().endswith(";"):
        break
    index += 1
with open(def_out, "w") as out:
    out.writelines(lines)
print(f"def_gate_trunk: {lines[first].split()[1]} ({gates[0]}) without its rule, {lines[second].split()[1]} ({gates[1]})"
      f" with {moved} lines moved from Metal4 and Metal5 to Metal2 and Metal3, wrote {def_out}")
