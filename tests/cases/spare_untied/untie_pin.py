#!/usr/bin/env python3
# ============================================================================
# untie_pin.py : moves spare input spare_E2_0_aoi B2 onto a signal net
# ============================================================================
import re
import sys

SPARE, PIN = "spare_E2_0_aoi", "B2"
GATE = r"g_engine\[2\].u_gate.u_icg"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, count = re.subn(rf"\( {SPARE} {PIN} \)\s?", "", text, count=1)
if count != 1:
    sys.exit(f"{SPARE} has no {PIN} connection in {source}")

# Enable net of the engine 2 clock gate
position = text.find(f"( {GATE} ENA )")
if position < 0:
    sys.exit(f"{GATE} has no enable net in {source}")
start = text.rfind("\n", 0, position) + 1
while not text[start:position].lstrip().startswith("- "):
    start = text.rfind("\n", 0, start - 1) + 1
name_end = text.index(" ", text.index("- ", start) + 2)
net = text[text.index("- ", start) + 2:name_end]
text = f"{text[:name_end]} ( {SPARE} {PIN} ){text[name_end:]}"
open(target, "w").write(text)
print(f"{SPARE} {PIN} moved onto net {net}, the enable of the engine 2 clock gate")
