# Sign-off of the 1,228.8 MHz grade of kumquat_bsel: the same top, RTL, bench,
# model, macros, floorplan and pins as the released grade, at 813.8 ps
include = ["signoff/kumquat_bsel_1229.limits.toml", "signoff/kumquat_bsel.common.toml"]
design = "design_1229.json"

[files]
synth = "build/1229/synth/kumquat_bsel.v"
def = "build/1229/flow/results/asap7/kumquat_bsel/base/7_eco.def"
gds = "build/1229/flow/results/asap7/kumquat_bsel/base/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/1229/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1229/shift.sdc"]

# Release 1.6's final layout, as the same make run built it: the grade keeps its
# ports, pins, pin order and outline, so that it drops into the same place of the strip
[frozen]
start = "build/flow/results/asap7/kumquat_bsel/base/8_scan_out.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Budgets of the grade beside the limits (Kumquat-BSEL design plan, "Speed grade 1,228.8 MHz")
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 31.5

[[goal]]
figure = "cell_area_um2"
max = 6820
