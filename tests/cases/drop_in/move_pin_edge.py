#!/usr/bin/env python3
# ============================================================================
# move_pin_edge.py : copy of a block abstract with one pin on another edge
# ============================================================================
"""Puts the one shape of a pin 1 um ahead of another pin on that pin's edge,
in a copy of a LEF, keeping its layer, for the pin order check to fail on."""
import sys

source, target, pin, beside = sys.argv[1:5]


def shapes_of(lines, name):
    found, inside = [], False
    for index, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:2] == ["PIN", name]:
            inside = True
        elif inside and words[:2] == ["END", name]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            found.append((index, [float(value) for value in words[1:5]]))
    return found


lines = open(source).read().splitlines()
moved, anchor = shapes_of(lines, pin), shapes_of(lines, beside)
if len(moved) != 1 or len(anchor) != 1:
    sys.exit(f"{pin} and {beside} must have one shape each in {source}")

# A shape deeper in x than in y stands on an edge that runs along y.
x1, y1, x2, y2 = anchor[0][1]
if x2 - x1 > y2 - y1:
    y1, y2 = y1 - 1, y2 - 1
else:
    x1, x2 = x1 - 1, x2 - 1
lines[moved[0][0]] = f"        RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"
open(target, "w").write("\n".join(lines) + "\n")
