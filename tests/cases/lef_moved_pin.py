#!/usr/bin/env python3
"""Copies of a LEF with one pin moved and of a Liberty file with one pin turned round"""

import re
import sys

lef_in, lef_out, lib_in, lib_out = sys.argv[1:5]

# Move the first signal pin's first shape by one horizontal track
with open(lef_in) as source:
    lines = source.readlines()
pin = None
signal = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
        signal = False
    elif words[:2] == ["USE", "SIGNAL"]:
        signal = True
    elif pin and signal and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(word) for word in words[1:5])
        lines[index] = line[:line.index("RECT")] + f"RECT  {x0 + 0.48:g} {y0:g} {x1 + 0.48:g} {y1:g} ;\n"
        print(f"view_pin_changes: moved pin {pin} of {lef_in} by 0.48 um, wrote {lef_out}")
        break
else:
    print(f"view_pin_changes: no signal pin shape in {lef_in}")
    sys.exit(1)
with open(lef_out, "w") as out:
    out.writelines(lines)

# Make the first input pin of the cell an output
with open(lib_in) as source:
    text = source.read()
match = re.search(r'pin\("([^"]+)"\) \{\s*direction : input;', text)
if not match:
    print(f"view_pin_changes: no input pin in {lib_in}")
    sys.exit(1)
start, end = match.span()
with open(lib_out, "w") as out:
    out.write(text[:start] + match.group().replace("direction : input;", "direction : output;") + text[end:])
print(f"view_pin_changes: made pin {match.group(1)} of {lib_in} an output, wrote {lib_out}")
