#!/usr/bin/env python3
# ============================================================================
# drop_macro.py : drops the last engine's coefficient macro from a DEF
# ============================================================================
import json
import re
import sys

source, target, design_file = sys.argv[1:4]
engines = int(json.load(open(design_file)).get("defines", {}).get("EC_ENGINES", 6))
macro = rf"g_engine\\\[{engines - 1}\\\]\.u_engine\.u_coef\.u_macro"

text = open(source).read()
text, count = re.subn(rf"^\s*- {macro} \S+.*?;\n", "", text, count=1, flags=re.M | re.S)
if count != 1:
    sys.exit(f"{source} has no component g_engine[{engines - 1}].u_engine.u_coef.u_macro")
text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - 1} ;", text, count=1, flags=re.M)
open(target, "w").write(text)
print(f"g_engine[{engines - 1}].u_engine.u_coef.u_macro dropped")
