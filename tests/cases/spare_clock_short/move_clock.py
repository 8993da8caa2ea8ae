#!/usr/bin/env python3
# ============================================================================
# move_clock.py : moves an engine region's iface spare flop to another clock
# ============================================================================
import csv
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from def_edit import move_connection

source, target, map_file, design_file = sys.argv[1:5]
engines = int(json.load(open(design_file)).get("defines", {}).get("EC_ENGINES", 6))
clock = "iface"

# Last engine region with a spare flop on the interface branch and one on
# another clock
with open(map_file, newline="") as handle:
    handle.readline()
    flops = [row for row in csv.DictReader(handle) if row["clock"]]
for engine in reversed(range(engines)):
    region = f"E{engine}"
    moving = [row["instance"] for row in flops if row["region"] == region and row["clock"] == clock]
    others = [row for row in flops if row["region"] == region and row["clock"] != clock]
    if len(moving) == 1 and others:
        break
else:
    sys.exit(f"{map_file}: no engine region has one spare flop on {clock} and one on another clock")

text = open(source).read()
text, net = move_connection(text, moving[0], "CLK", others[0]["instance"], "CLK")
open(target, "w").write(text)
print(f"{moving[0]} CLK moved onto net {net}, the {others[0]['clock']} clock of {others[0]['instance']}")
