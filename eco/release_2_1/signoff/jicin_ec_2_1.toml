# ============================================================================
# jicin_ec_2_1.toml : sign-off of release 2.1, metal-only on 2.0
# ============================================================================
include = ["signoff/jicin_ec.limits.toml", "signoff/jicin_ec.common.toml"]

# The patched copy of the sources, as make writes it
design = "build/metal/design.json"

[vars]
layout = "build/metal"

[files]
synth = "build/metal/synth.v"
def = "$layout/7_final.def"
gds = "$layout/7_final.gds"

# The release 2.0 layout of the same build. M8, M9 and the vias to and
# between them carry the supply grid and stay as built; M1 to M7 and the
# vias between them may change.
[frozen]
start = "build/flow/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V0", "V7", "M8", "V8", "M9"]
reason = "a metal-only change: the VALID register and its gates are spare cells of release 2.0, connected in M1 to M7"

# No cell of release 2.0 is added, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
