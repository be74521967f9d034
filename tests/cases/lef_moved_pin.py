#!/usr/bin/env python3
"""Copy of a LEF with one signal pin moved by a track"""

import sys

lef_in, lef_out = sys.argv[1:3]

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
        print(f"lef_moved_pin: moved pin {pin} of {lef_in} by 0.48 um, wrote {lef_out}")
        break
else:
    print(f"lef_moved_pin: no signal pin shape in {lef_in}")
    sys.exit(1)
with open(lef_out, "w") as out:
    out.writelines(lines)

