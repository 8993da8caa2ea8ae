# ============================================================================
# jicin_ec_sg2.toml : sign-off of the block at speed grade 2
# ============================================================================
include = ["signoff/jicin_ec_sg2.limits.toml", "signoff/jicin_ec.common.toml",
           "signoff/jicin_ec.faults.toml"]
design = "design_sg2.json"

# The one layout of both grades; -D layout=DIR names another build folder
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth.v"
def = "$layout/7_final.def"
gds = "$layout/7_final.gds"

# Modes, with the constraints at grade 2
[[mode]]
name = "func"
sdc = ["constraints/jicin_ec.func.sdc"]
vars = { SPEED_GRADE = "2" }

[[mode]]
name = "shift"
sdc = ["constraints/jicin_ec.shift.sdc"]
vars = { SPEED_GRADE = "2" }
