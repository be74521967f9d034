#!/usr/bin/env python3
"""Copy of a placed DEF with one clock gate's test input tied to another port"""

import fnmatch
import re
import sys

def_in, def_out, gate_pattern, port = sys.argv[1:5]
text = open(def_in).read()

# Find the first clock gate whose name matches
gate = None
for match in re.finditer(r"^\s*- (\S+) sg13g2_slgcp_1 ", text, re.M):
    if fnmatch.fnmatchcase(match.group(1), gate_pattern):
        gate = match.group(1)
        break
if gate is None:
    print(f"def_gate_test_input: no clock gate matching {gate_pattern} in {def_in}")
    sys.exit(1)
pin = f"( {gate} SCE ) "
port_net = re.search(r"^\s*- (\S+) \( PIN " + re.escape(port) + r" \) ", text, re.M)
if text.count(pin) != 1 or not port_net:
    print(f"def_gate_test_input: {gate} SCE appears {text.count(pin)} times, port {port} {'has' if port_net else 'has no'} net")
    sys.exit(1)
if pin in port_net.group(0):
    print(f"def_gate_test_input: {gate} SCE is already on port {port}")
    sys.exit(1)

# Take the test input off its net and put it on the port's net
net = text[text.rfind("\n    - ", 0, text.index(pin)):].split()[1]
text = text.replace(pin, "", 1)
text = text.replace(port_net.group(0), port_net.group(0) + pin, 1)
with open(def_out, "w") as out:
    out.write(text)
print(f"def_gate_test_input: moved {gate} SCE from net {net} to net {port_net.group(1)} of port {port}, wrote {def_out}")
