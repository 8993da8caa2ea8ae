#!/usr/bin/env python3
# ============================================================================
# drop_gate.py : drops the last engine gate from a clock or enable report
# ============================================================================
import json
import sys

source, target, design_file = sys.argv[1:4]
engines = int(json.load(open(design_file)).get("defines", {}).get("EC_ENGINES", 6))
gate = f"g_engine[{engines - 1}].u_gate.u_icg"

kept, dropped = [], 0
for line in open(source):
    words = line.split()
    if len(words) > 1 and words[0] in ("gate", "enable") and words[1] == gate:
        dropped += 1
        continue
    kept.append(line)
if dropped == 0:
    sys.exit(f"{source} has no line of {gate}")
open(target, "w").writelines(kept)
print(f"{dropped} lines of {gate} dropped")
