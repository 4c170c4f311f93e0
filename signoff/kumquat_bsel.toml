include = ["signoff/kumquat_bsel.limits.toml", "signoff/kumquat_bsel.common.toml"]
design = "design.json"

[files]
synth = "build/synth/kumquat_bsel.v"
def = "build/flow/results/asap7/kumquat_bsel/base/7_eco.def"
gds = "build/flow/results/asap7/kumquat_bsel/base/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
