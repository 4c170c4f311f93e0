include = ["signoff/kumquat_bsel.limits.toml", "signoff/kumquat_bsel.common.toml"]
design = "design.json"

[files]
synth = "build/synth/kumquat_bsel.v"
def = "build/flow/results/asap7/kumquat_bsel/base/8_scan_out.def"
gds = "build/flow/results/asap7/kumquat_bsel/base/8_scan_out.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Shift constraints without the two-cycle exception on scan_out, patched by make
[[mode]]
name = "shift"
sdc = ["build/eco/tree/constraints/shift.sdc"]

# Release 1.5's final database, as the same make run rebuilt it
[frozen]
start = "build/flow/results/asap7/kumquat_bsel/base/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "scan_out_register_0", "scan_out_register_1", "scan_out_register_2", "scan_out_register_3", "scan_out_register_4", "scan_out_register_5", "scan_out_register_6", "scan_out_register_7",
    "scan_out_register_8", "scan_out_register_9", "scan_out_register_10", "scan_out_register_11", "scan_out_register_12", "scan_out_register_13", "scan_out_register_14", "scan_out_register_15",
]
reason = "the ECO adds a register in front of each scan output buffer, hung on the nearest leaf of the ungated tree, so the tree gains 16 sinks"

# What the change needs: 16 registers and up to as many delay cells for their
# hold, no start cell moved, resized or removed, and the wires of the D, Q and
# clock leaf nets and of the delay cells
[[goal]]
figure = "cells_added"
max = 32

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 64
