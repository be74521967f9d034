#!/usr/bin/env python3
"""Copy of a DEF with one signal pin moved by a track"""

import re
import sys

def_in, def_out = sys.argv[1:3]

# Move the first signal pin's place by one vertical track of 0.48 um
with open(def_in) as source:
    lines = source.readlines()
in_pins = False
pin = None
for index, line in enumerate(lines):
    if line.startswith("PINS "):
        in_pins = True
    elif line.startswith("END PINS"):
        break
    elif in_pins and line.lstrip().startswith("- "):
        words = line.split()
        pin = words[1] if "USE SIGNAL" in line else None
    elif in_pins and pin:
        match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            x = int(match.group(2)) + 480
            lines[index] = line[:match.start(2)] + str(x) + line[match.end(2):]
            print(f"def_moved_pin: moved pin {pin} of {def_in} by 0.48 um, wrote {def_out}")
            break
else:
    print(f"def_moved_pin: no signal pin place in {def_in}")
    sys.exit(1)
with open(def_out, "w") as out:
    out.writelines(lines)
