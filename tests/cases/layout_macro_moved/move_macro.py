#!/usr/bin/env python3
# ============================================================================
# move_macro.py : puts the last engine's history RAM in the engine before it
# ============================================================================
import json
import re
import sys

source, target, design_file = sys.argv[1:4]
engines = int(json.load(open(design_file)).get("defines", {}).get("EC_ENGINES", 6))
moved, host = engines - 1, engines - 2


def placement(engine):
    name = rf"g_engine\\\[{engine}\\\]\.u_engine\.u_hist\.u_macro"
    match = re.search(rf"^(\s*- {name} \S+\s+\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \S+)", text, re.M)
    if not match:
        sys.exit(f"{source} has no placed history RAM of engine {engine}")
    return match


text = open(source).read()
target_place = placement(host)
source_place = placement(moved)
text = (text[:source_place.start()] + source_place.group(1)
        + f"{target_place.group(2)} {target_place.group(3)}" + source_place.group(4) + text[source_place.end():])
open(target, "w").write(text)
print(f"history RAM of engine {moved} placed at ({target_place.group(2)}, {target_place.group(3)}), "
      f"where that of engine {host} stands")
