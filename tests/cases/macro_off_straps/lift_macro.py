#!/usr/bin/env python3
# ============================================================================
# lift_macro.py : moves the last engine's history RAM up one row group
# ============================================================================
import json
import re
import sys

source, target, design_file = sys.argv[1:4]
engines = int(json.load(open(design_file)).get("defines", {}).get("EC_ENGINES", 6))
text = open(source).read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

name = rf"g_engine\\\[{engines - 1}\\\]\.u_engine\.u_hist\.u_macro"
match = re.search(rf"^(\s*- {name} \S+\s+\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \S+)", text, re.M)
if not match:
    sys.exit(f"{source} has no placed history RAM of engine {engines - 1}")

lifted = int(match.group(3)) + round(2.16 * dbu)
text = text[:match.start()] + match.group(1) + f"{match.group(2)} {lifted}" + match.group(4) + text[match.end():]
open(target, "w").write(text)
print(f"history RAM of engine {engines - 1} lifted from y {match.group(3)} to {lifted}")
