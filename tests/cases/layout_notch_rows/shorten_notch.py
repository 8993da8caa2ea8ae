#!/usr/bin/env python3
# ============================================================================
# shorten_notch.py : moves the notch's south edge up three rows
# ============================================================================
import re
import sys

ROWS = 3

source, target = sys.argv[1:3]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
step = ROWS * round(0.27 * units)

blockages = re.search(r"^BLOCKAGES \d+ ;.*?^END BLOCKAGES", text, re.S | re.M)
if not blockages:
    sys.exit(f"{source} has no blockages")


def shorten(match):
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    return f"RECT ( {x0} {y0 + step} ) ( {x1} {y1} )"


section = re.sub(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", shorten, blockages.group(0))
open(target, "w").write(text[:blockages.start()] + section + text[blockages.end():])
print(f"notch south edge moved up {ROWS} rows ({step / units:.3f} um)")
