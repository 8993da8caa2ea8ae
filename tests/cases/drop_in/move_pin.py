#!/usr/bin/env python3
# ============================================================================
# move_pin.py : copy of a block abstract with one pin moved
# ============================================================================
"""Moves every shape of the named pin 1 um up in a copy of a LEF, for the
drop-in check to fail on."""
import sys

source, target, pin = sys.argv[1], sys.argv[2], sys.argv[3]
out, inside, moved = [], False, 0
for line in open(source).read().splitlines():
    words = line.replace(";", " ").split()
    if words[:2] == ["PIN", pin]:
        inside = True
    elif inside and words[:2] == ["END", pin]:
        inside = False
    elif inside and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        line = f"        RECT {x1:.3f} {y1 + 1:.3f} {x2:.3f} {y2 + 1:.3f} ;"
        moved += 1
    out.append(line)
if not moved:
    sys.exit(f"pin {pin} has no shape in {source}")
open(target, "w").write("\n".join(out) + "\n")
