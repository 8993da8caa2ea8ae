#!/usr/bin/env python3
# ============================================================================
# use_spare.py : takes spare_OUT_1_nand0 A off its tie net
# ============================================================================
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from def_edit import move_connection

SPARE, PIN = "spare_OUT_1_nand0", "A"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, net = move_connection(text, SPARE, PIN, "spare_OUT_1_flop", "CLK")
open(target, "w").write(text)
print(f"{SPARE} {PIN} moved onto net {net}, the clock of spare_OUT_1_flop")
