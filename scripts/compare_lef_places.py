#!/usr/bin/env python3
"""Outline and pin places of a LEF against a pin place list"""

import sys


def lef_places(path):
    places = []
    pin = None
    use = None
    layer = None
    shapes = []
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                places.append(f"die outline 0.000 0.000 {float(words[1]):.3f} {float(words[3]):.3f}")
            elif words[0] == "PIN":
                pin, use, shapes = words[1], None, []
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                shapes.append(f"{pin} {layer} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}")
            elif pin and words[:2] == ["END", pin]:
                if use not in ("POWER", "GROUND"):
                    places.extend(shapes)
                pin = None
    return places


def listed_places(path):
    with open(path) as source:
        return [line.strip() for line in source if line.strip() and not line.startswith("#")]


def main():
    lef, listing = sys.argv[1:3]
    actual = lef_places(lef)
    expected = listed_places(listing)
    print(f"compare_lef_places: {lef}: {len(actual)} places, {len(expected)} listed in {listing}")
    if not actual or not expected:
        print("compare_lef_places: FAIL, nothing to compare")
        sys.exit(1)
    moved = sorted(set(actual) - set(expected))
    missing = sorted(set(expected) - set(actual))
    for line in moved[:10]:
        print(f"compare_lef_places: off the list: {line}")
    for line in missing[:10]:
        print(f"compare_lef_places: listed but not in the LEF: {line}")
    if moved or missing:
        print(f"compare_lef_places: FAIL, {len(moved)} places off the list, {len(missing)} listed places missing")
        sys.exit(1)
    print("compare_lef_places: PASS, outline and every signal pin as listed")


if __name__ == "__main__":
    main()
