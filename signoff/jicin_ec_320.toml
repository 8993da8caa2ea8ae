# ============================================================================
# jicin_ec_320.toml : sign-off of the 320-tap derivative
# ============================================================================
include = ["signoff/jicin_ec_320.limits.toml", "signoff/jicin_ec.common.toml",
           "signoff/jicin_ec.faults.toml"]
design = "design_320.json"

# The layout under judgement; -D layout=DIR names another build folder
[vars]
layout = "build/flow_320"

[files]
synth = "$layout/synth.v"
def = "$layout/7_final.def"
gds = "$layout/7_final.gds"

# Modes, with the constraints at grade 1
[[mode]]
name = "func"
sdc = ["constraints/jicin_ec.func.sdc"]
vars = { SPEED_GRADE = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/jicin_ec.shift.sdc"]
vars = { SPEED_GRADE = "1" }
