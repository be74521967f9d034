#!/usr/bin/env python3
"""Routed DEF of the change with one released segment lost"""

import sys

# Drop the first two-point path of the plan's first joined net
patched, routed, plan, out = sys.argv[1:5]
name = next(line.split()[1] for line in open(plan) if line.startswith("branch "))
before = open(patched).read()
start = before.index(f"    - {name} ")
released = before[start:before.index(";\n", start)].split("\n")[1:]
segment = next(line.strip() for line in released if ") (" in line)
segment = segment.replace("+ ROUTED ", "").replace("NEW ", "")

text = open(routed).read()
start = text.index(f"    - {name} ")
end = text.index(";\n", start)
lines = text[start:end].split("\n")
kept = [lines[0]] + [line for line in lines[1:]
                     if line.strip().replace("+ ROUTED ", "").replace("NEW ", "") != segment]
if len(kept) == len(lines):
    sys.exit(f"splice_lost_segment: {segment} of {name} not found in {routed}")
if not kept[1].strip().startswith("+ ROUTED"):
    kept[1] = kept[1].replace("NEW", "+ ROUTED", 1)
open(out, "w").write(text[:start] + "\n".join(kept) + text[end:])
print(f"splice_lost_segment: removed {segment} of {name}, wrote {out}")
