#!/usr/bin/env python3
# ============================================================================
# untie_pin.py : moves spare input spare_E2_0_aoi B2 onto a signal net
# ============================================================================
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from def_edit import move_connection

SPARE, PIN = "spare_E2_0_aoi", "B2"
GATE = r"g_engine\[2\].u_gate.u_icg"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, net = move_connection(text, SPARE, PIN, GATE, "ENA")
open(target, "w").write(text)
print(f"{SPARE} {PIN} moved onto net {net}, the enable of the engine 2 clock gate")
