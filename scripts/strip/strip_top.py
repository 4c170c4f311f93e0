#!/usr/bin/env python3
"""Four-copy strip top"""

import argparse
import csv
import re
import sys

COPIES = 4
BLOCK = "kumquat_bsel"
TOP = "kumquat_strip"
STRAP = "inst_id"


def read_ports(path):
    ports = {}
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    for row in rows:
        found = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", row["pin"])
        if not found:
            raise ValueError(f"unparsed pin name {row['pin']}")
        name, bit = found.group(1), found.group(2)
        port = ports.setdefault(name, {"direction": row["direction"], "edge": row["edge"], "bits": set(), "bus": bit is not None})
        if (port["direction"], port["edge"]) != (row["direction"], row["edge"]):
            raise ValueError(f"{row['pin']} differs in direction or edge from the rest of {name}")
        port["bits"].add(int(bit) if bit is not None else 0)
    for name, port in ports.items():
        port["width"] = len(port["bits"])
        if port["bits"] != set(range(port["width"])):
            raise ValueError(f"{name} has gaps in its bits")
    return ports


def declare(kind, name, width, bus):
    return f"  {kind} {'[%d:0] ' % (width - 1) if bus else ''}{name};"


def main():
    parser = argparse.ArgumentParser(description="Write the four-copy strip top from the pin order")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the block's ports
    try:
        ports = read_ports(options.pins)
    except (OSError, ValueError, KeyError) as error:
        print(f"strip top: FAIL, can't read {options.pins}: {error}")
        return 1

    # Pair the west inputs with the east outputs
    chains = []
    for name, port in sorted(ports.items()):
        if port["edge"] == "west":
            partner = re.sub(r"_in$", "_out", name)
            east = ports.get(partner)
            if port["direction"] != "input" or partner == name or east is None:
                print(f"strip top: FAIL, west port {name} has no east output to meet")
                return 1
            if east["edge"] != "east" or east["direction"] != "output" or east["width"] != port["width"]:
                print(f"strip top: FAIL, {name} and {partner} differ in edge, direction or width")
                return 1
            chains.append((name, partner, port["width"]))
    unpaired = [name for name, port in ports.items() if port["edge"] == "east" and name not in {chain[1] for chain in chains}]
    if unpaired or not chains:
        print(f"strip top: FAIL, east ports without a west partner: {unpaired}")
        return 1

    # Sort the south ports
    south = {name: port for name, port in ports.items() if port["edge"] == "south"}
    if STRAP not in south or (1 << south[STRAP]["width"]) < COPIES:
        print(f"strip top: FAIL, {STRAP} can't number {COPIES} copies")
        return 1
    shared = sorted(name for name, port in south.items() if name != STRAP and not port["bus"] and port["direction"] == "input")
    per_copy = sorted(name for name, port in south.items() if name != STRAP and name not in shared)
    others = [name for name, port in ports.items() if port["edge"] == "north"]
    if others:
        print(f"strip top: FAIL, north ports {others} have no place in the strip")
        return 1

    # Declare the strip ports
    names = shared + [name for chain in chains for name in chain[:2]] + per_copy
    lines = [f"module {TOP} (", "    " + ",\n    ".join(names) + ");"]
    for name in shared:
        lines.append(declare("input", name, 1, False))
    for west, east, width in chains:
        lines.append(declare("input", west, width, True))
        lines.append(declare("output", east, width, True))
    for name in per_copy:
        lines.append(declare(ports[name]["direction"], name, ports[name]["width"] * COPIES, True))

    # Declare the seam nets
    for west, _, width in chains:
        bus = west[:-len("_in")]
        for copy in range(COPIES - 1):
            lines.append(declare("wire", f"{bus}_{copy}_{copy + 1}", width, True))

    # Place the copies west to east
    strap_width = south[STRAP]["width"]
    for copy in range(COPIES):
        connections = [f".{name}({name})" for name in shared]
        connections.append(f".{STRAP}({strap_width}'b{copy:0{strap_width}b})")
        for west, east, _ in chains:
            bus = west[:-len("_in")]
            connections.append(f".{west}({west if copy == 0 else f'{bus}_{copy - 1}_{copy}'})")
            connections.append(f".{east}({east if copy == COPIES - 1 else f'{bus}_{copy}_{copy + 1}'})")
        for name in per_copy:
            width = ports[name]["width"]
            connections.append(f".{name}({name}[{width * (copy + 1) - 1}:{width * copy}])")
        lines.append(f"  {BLOCK} u_copy{copy} (")
        lines.append("    " + ",\n    ".join(connections) + ");")
    lines.append("endmodule")

    with open(options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    seams = ", ".join(f"{east} to {west} ({width} bits)" for west, east, width in chains)
    print(f"strip top: {COPIES} copies of {BLOCK} in {options.out}, seams carry {seams}")
    print(f"strip top: shared {' '.join(shared)}, per copy {' '.join(per_copy)}, {STRAP} tied to the copy number")
    return 0


if __name__ == "__main__":
    sys.exit(main())
