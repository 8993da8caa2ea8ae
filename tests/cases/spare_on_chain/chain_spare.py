#!/usr/bin/env python3
# ============================================================================
# chain_spare.py : puts spare flop spare_HUB_1_flop on a scan chain
# ============================================================================
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from def_edit import move_connection

SPARE = "spare_HUB_1_flop"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# First scan flop that is no spare
flops = re.finditer(r"^\s*- (\S+) SDFH\w+ ", text, re.M)
flop = next(match.group(1) for match in flops if not match.group(1).startswith("spare_"))

text, net = move_connection(text, SPARE, "SI", flop, "QN")
open(target, "w").write(text)
print(f"{SPARE} SI moved onto net {net}, the QN net of {flop}".replace("\\", ""))
