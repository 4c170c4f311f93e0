include = "signoff/kumquat_bsel.limits.toml"
design = "design.json"

[files]
synth = "build/synth/kumquat_bsel.v"
def = "build/flow/results/asap7/kumquat_bsel/base/6_final.def"
gds = "build/flow/results/asap7/kumquat_bsel/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
