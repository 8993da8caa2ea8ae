# ============================================================================
# jicin_ec_1_1.toml : sign-off of release 1.1, an ECO on release 1.0
# ============================================================================
include = ["signoff/jicin_ec.limits.toml", "signoff/jicin_ec.common.toml", "signoff/jicin_ec_1_1.removed.toml"]

# The patched copy of the sources, as make writes it
design = "build/eco/design.json"

[vars]
layout = "build/eco"

[files]
synth = "build/eco/synth.v"
def = "$layout/7_final.def"
gds = "$layout/7_final.gds"

# The release 1.0 layout as make builds it. The exceptions, written by
# flow/eco_frozen.py, are the new registers and the removed cells.
[frozen]
start = "build/flow/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the new registers are sinks of the interface region's tree, and the old read path and its hold buffers are dead after the ECO"

# Goals of the ECO: no cell of release 1.0 moves, and at most twice the
# estimate of 1,100 cells (the cones' 1,000 and a tenth for repair) is added
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2200
