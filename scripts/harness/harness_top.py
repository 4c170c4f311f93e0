#!/usr/bin/env python3
"""Four-copy harness top"""

import argparse
import re
import sys

COPIES = 4
BLOCK = "kumquat_bsel"
TOP = "kumquat_harness"
BUSES = (("chain_in", "chain_out", "chain"), ("result_in", "result_out", "result"))
SHARED = ("clk", "rst_n", "scan_en")
PER_COPY = ("scan_in", "scan_out")
STRAP = "inst_id"


def block_ports(path):
    ports = {}
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if found:
                direction, high, low, name = found.groups()
                width = int(high) - int(low) + 1 if high is not None else 1
                ports[name] = (direction, width)
            if line.strip().startswith(("wire", "endmodule")) or re.match(r"\s*[A-Za-z]\w*_ASAP7", line):
                break
    return ports


def declare(direction, name, width):
    return f"  {direction} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};"


def main():
    parser = argparse.ArgumentParser(description="Write the four-copy harness top")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the block's ports
    ports = block_ports(options.block_netlist)
    expected = set(SHARED) | set(PER_COPY) | {STRAP} | {name for bus in BUSES for name in bus[:2]}
    if set(ports) != expected:
        print(f"harness top: FAIL, the block has ports {sorted(ports)}, expected {sorted(expected)}")
        return 1
    for input_name, output_name, _ in BUSES:
        if ports[input_name][1] != ports[output_name][1]:
            print(f"harness top: FAIL, {input_name} and {output_name} differ in width")
            return 1
    strap_width = ports[STRAP][1]
    if (1 << strap_width) < COPIES:
        print(f"harness top: FAIL, {STRAP} has {strap_width} bits for {COPIES} copies")
        return 1

    # Declare the harness ports
    lines = [f"module {TOP} ("]
    names = list(SHARED) + [name for bus in BUSES for name in bus[:2]] + list(PER_COPY)
    lines.append("    " + ",\n    ".join(names) + ");")
    for name in SHARED:
        lines.append(declare("input", name, ports[name][1]))
    for input_name, output_name, _ in BUSES:
        lines.append(declare("input", input_name, ports[input_name][1]))
        lines.append(declare("output", output_name, ports[output_name][1]))
    for name in PER_COPY:
        lines.append(declare(ports[name][0], name, ports[name][1] * COPIES))

    # Declare the nets between neighbours
    for input_name, _, bus in BUSES:
        width = ports[input_name][1]
        for copy in range(COPIES - 1):
            lines.append(declare("wire", f"{bus}_{copy}_{copy + 1}", width))

    # Place the copies west to east
    for copy in range(COPIES):
        connections = [f".{name}({name})" for name in SHARED]
        strap = ", ".join(f"1'b{(copy >> bit) & 1}" for bit in reversed(range(strap_width)))
        connections.append(f".{STRAP}({{{strap}}})")
        for input_name, output_name, bus in BUSES:
            west = input_name if copy == 0 else f"{bus}_{copy - 1}_{copy}"
            east = output_name if copy == COPIES - 1 else f"{bus}_{copy}_{copy + 1}"
            connections.append(f".{input_name}({west})")
            connections.append(f".{output_name}({east})")
        for name in PER_COPY:
            width = ports[name][1]
            connections.append(f".{name}({name}[{width * (copy + 1) - 1}:{width * copy}])")
        lines.append(f"  {BLOCK} u_copy{copy} (")
        lines.append("    " + ",\n    ".join(connections) + ");")
    lines.append("endmodule")

    with open(options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"harness top: {COPIES} copies of {BLOCK} written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
