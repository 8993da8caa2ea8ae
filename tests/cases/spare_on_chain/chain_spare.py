#!/usr/bin/env python3
# ============================================================================
# chain_spare.py : puts spare flop spare_HUB_1_flop on a scan chain
# ============================================================================
import re
import sys

SPARE = "spare_HUB_1_flop"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, count = re.subn(rf"\( {SPARE} SI \)\s?", "", text, count=1)
if count != 1:
    sys.exit(f"{SPARE} has no SI connection in {source}")

# QN net of the first scan flop that is no spare
flops = re.finditer(r"^\s*- (\S+) SDFH\w+ ", text, re.M)
flop = next(match.group(1) for match in flops if not match.group(1).startswith("spare_"))
position = text.find(f"( {flop} QN )")
if position < 0:
    sys.exit(f"{flop} has no QN net in {source}")
start = text.rfind("\n", 0, position) + 1
while not text[start:position].lstrip().startswith("- "):
    start = text.rfind("\n", 0, start - 1) + 1
name_end = text.index(" ", text.index("- ", start) + 2)
net = text[text.index("- ", start) + 2:name_end]
text = f"{text[:name_end]} ( {SPARE} SI ){text[name_end:]}"
open(target, "w").write(text)
print(f"{SPARE} SI moved onto net {net}, the QN net of {flop}".replace("\\", ""))
