# Elaborate one side of a part proof, with every gated register on the clock and the gate as its enable

import os
import sys
from pyosys import libyosys as ys

top = os.environ["PROOF_TOP"]
files = os.environ["PROOF_FILES"].split()
boxes = os.environ["PROOF_BOXES"]
name = os.environ["PROOF_NAME"]
output = os.environ["PROOF_OUTPUT"]


def report(message):
    ys.log(message + "\n")
    ys.log_flush()


def fail(message):
    report(f"elaborate: FAIL, {message}")
    sys.exit(1)


def run(design, command):
    ys.run_pass(command, design)


design = ys.Design()

# Read the RTL and flatten it
run(design, "read_verilog -lib " + boxes)
run(design, "read_slang --top " + top + " --ignore-assertions " + " ".join(files))
run(design, "hierarchy -top " + top)
run(design, "proc")
run(design, "opt_expr -mux_undef")
run(design, "chformal -remove")
run(design, "flatten")
run(design, "memory -nomap")
run(design, "memory_map")
run(design, "opt_clean")

module = design.top_module()

# Join the bits that assignments connect, so that a clock can be followed across the flattened wires
parent = {}


def key(bit):
    if bit.wire is None:
        return ("constant", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def root(bit_key):
    while parent.get(bit_key, bit_key) != bit_key:
        bit_key = parent[bit_key]
    return bit_key


for left, right in module.connections():
    for left_bit, right_bit in zip(left.bits(), right.bits()):
        parent[root(key(left_bit))] = root(key(right_bit))


def net(signal):
    if signal.size() != 1:
        fail("a clock pin is wider than one bit")
    return root(key(signal.bits()[0]))


clock_signal = ys.SigSpec(module.wire(ys.IdString("\\clk")))
clock = net(clock_signal)

# Find the clock gates
gates = {}
for cell in list(module.selected_cells()):
    if cell.type.str() != "\\ICGx2_ASAP7_75t_L":
        continue
    if net(cell.getPort(ys.IdString("\\CLK"))) != clock:
        fail(f"clock gate {cell.name.str()} is not on clk")
    enable = module.Or(ys.IdString("$proof_enable_" + cell.name.str().lstrip("\\$")),
                       cell.getPort(ys.IdString("\\ENA")), cell.getPort(ys.IdString("\\SE")))
    gates[net(cell.getPort(ys.IdString("\\GCLK")))] = (cell, enable)

# Move each register behind a gate onto clk with the gate's enable
moved = 0
for cell in list(module.selected_cells()):
    kind = cell.type.str()
    if not cell.is_builtin_ff():
        continue
    if kind not in ("$dff", "$dffe"):
        fail(f"register {cell.name.str()} is a {kind}, which the proof does not take")
    if not cell.getParam(ys.IdString("\\CLK_POLARITY")).as_bool():
        fail(f"register {cell.name.str()} takes the falling edge")
    register_clock = net(cell.getPort(ys.IdString("\\CLK")))
    if register_clock == clock:
        continue
    if register_clock not in gates:
        fail(f"register {cell.name.str()} has a clock that is neither clk nor a gate")
    gate_enable = gates[register_clock][1]
    if kind == "$dffe":
        own = cell.getPort(ys.IdString("\\EN"))
        if cell.getParam(ys.IdString("\\EN_POLARITY")).as_bool() is False:
            own = module.Not(ys.IdString("$proof_polarity_" + cell.name.str().lstrip("\\$")), own)
        gate_enable = module.And(ys.IdString("$proof_both_" + cell.name.str().lstrip("\\$")), own, gate_enable)
    cell.type = ys.IdString("$dffe")
    cell.setPort(ys.IdString("\\CLK"), clock_signal)
    cell.setPort(ys.IdString("\\EN"), gate_enable)
    cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
    moved += 1

for cell, _ in gates.values():
    module.remove(cell)
for cell in list(module.selected_cells()):
    if cell.is_builtin_ff() and net(cell.getPort(ys.IdString("\\CLK"))) != clock:
        fail(f"register {cell.name.str()} is still off clk")
    if cell.type.str().startswith("\\") and not cell.type.str().startswith("\\proof_memory_"):
        fail(f"cell {cell.name.str()} of {cell.type.str()} is left in the part")

report(f"elaborate: {name}, {len(gates)} clock gates, {moved} registers moved onto clk")

# Rename the part and write it
run(design, "opt_clean")
run(design, "check -assert")
run(design, f"rename {top} {name}")
run(design, f"select {name}")
run(design, f"write_rtlil -selected {output}")
