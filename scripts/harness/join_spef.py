#!/usr/bin/env python3
"""Harness net joins"""

import argparse
import re
import sys


def parse_top(path):
    """Return the top's ports and, for each top net bit, the copy port bits on it."""
    text = open(path).read()
    ports = {}
    for direction, high, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", text, re.M):
        width = int(high) + 1 if high else 1
        for bit in range(width):
            ports[f"{name}[{bit}]" if high else name] = "I" if direction == "input" else "O"
    joins = {}
    for instance, body in re.findall(r"^\s*\w+\s+(u_copy\d+)\s*\((.*?)\);", text, re.M | re.S):
        for port, expression in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            expression = expression.strip()
            if expression.startswith("{"):
                continue
            found = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\])?", expression)
            if not found:
                raise ValueError(f"cannot read the connection .{port}({expression}) of {instance}")
            name, high, low = found.groups()
            if high is None:
                width = widths(text, name)
                bits = [(f"{name}[{bit}]", bit) for bit in range(width)] if width > 1 else [(name, None)]
            else:
                bits = [(f"{name}[{int(low) + bit}]", bit) for bit in range(int(high) - int(low) + 1)]
            for net, bit in bits:
                copy_port = port if bit is None else f"{port}[{bit}]"
                joins.setdefault(net, []).append((instance, copy_port))
    return ports, joins


def widths(text, name):
    found = re.search(r"^\s*(?:input|output|wire)\s+(?:\[(\d+):0\]\s+)?" + re.escape(name) + r"\s*;", text, re.M)
    if not found:
        raise ValueError(f"{name} is not declared in the top")
    return int(found.group(1)) + 1 if found.group(1) else 1


def read_port_nets(path, wanted):
    """Return the header lines, the name map and, for each port of the block, the sections of its net."""
    names = {}
    header = []
    nets = {}
    with open(path) as stream:
        section = "header"
        current = None
        for line in stream:
            text = line.strip()
            if section == "header":
                if text == "*NAME_MAP":
                    section = "map"
                    continue
                if text.startswith(("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")):
                    header.append(text)
                if text.startswith("*D_NET"):
                    section = "nets"
                else:
                    continue
            if section == "map":
                if text.startswith("*") and " " in text and not text.startswith(("*PORTS", "*D_NET")):
                    key, value = text.split(None, 1)
                    names[key] = value
                    continue
                if text.startswith("*D_NET"):
                    section = "nets"
                else:
                    continue
            if text.startswith("*D_NET"):
                current = {"id": text.split()[1], "conn": [], "cap": [], "res": []}
                part = None
                continue
            if current is None or not text:
                continue
            if text in ("*CONN", "*CAP", "*RES"):
                part = text[1:].lower()
                if part == "cap":
                    ports = [entry[1] for entry in current["conn"] if entry[0] == "*P" and entry[1] in wanted]
                    for port in ports:
                        nets[port] = current
                    if not ports:
                        current = None
            elif text == "*END":
                current = None
            elif part is not None:
                current[part].append(text.split())
    return header, names, nets


def main():
    parser = argparse.ArgumentParser(description="Join the copies' port nets across the harness top")
    parser.add_argument("--spef", required=True, help="the block's SPEF")
    parser.add_argument("--top", required=True, help="the harness top netlist")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the top and the block's port nets
    try:
        top_ports, joins = parse_top(options.top)
    except ValueError as error:
        print(f"net joins: FAIL, {error}")
        return 1
    wanted = {port for members in joins.values() for _, port in members}
    header, names, nets = read_port_nets(options.spef, wanted)
    missing = sorted(wanted - set(nets))
    if missing:
        print(f"net joins: FAIL, {len(missing)} ports have no net in {options.spef}, first {missing[0]}")
        return 1

    # Write one net for each top net, the copies' port nodes merged into one node
    # Coupling capacitance goes to ground on the net's own node, as the timer
    # counts it, so that the file names no net outside itself.
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "kumquat_harness"', '*PROGRAM "join_spef.py"',
             '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"'] + header + [""]
    resistors = 0
    for net in sorted(joins):
        members = joins[net]
        junction = net if net in top_ports else f"{net}:1"
        count = 1
        connections = [f"*P {net} {top_ports[net]}"] if net in top_ports else []
        capacitance = {junction: 0.0}
        edges = []
        for instance, port in members:
            block_net = nets[port]
            renamed = {port: junction}

            def node(token, instance=instance, renamed=renamed, block_net=block_net):
                nonlocal count
                if token in renamed:
                    return renamed[token]
                owner, _, pin = token.rpartition(":")
                if owner == block_net["id"]:
                    count += 1
                    renamed[token] = f"{net}:{count}"
                else:
                    renamed[token] = f"{instance}/{names.get(owner, owner)}:{pin}"
                return renamed[token]

            for entry in block_net["conn"]:
                if entry[0] == "*I":
                    connections.append(" ".join(["*I", node(entry[1])] + entry[2:]))
            for entry in block_net["cap"]:
                if len(entry) == 3:
                    name = node(entry[1])
                    capacitance[name] = capacitance.get(name, 0.0) + float(entry[2])
                else:
                    own = entry[1] if entry[1].rpartition(":")[0] == block_net["id"] or entry[1] in renamed else entry[2]
                    name = node(own)
                    capacitance[name] = capacitance.get(name, 0.0) + float(entry[3])
            for entry in block_net["res"]:
                edges.append((node(entry[1]), node(entry[2]), entry[3]))
        if not any(" O" in line or line.endswith(" B") for line in connections if line.startswith("*I")) \
                and net not in top_ports:
            print(f"net joins: FAIL, top net {net} has no driver among {members}")
            return 1
        if len(members) > 1 and not edges:
            print(f"net joins: FAIL, top net {net} joins ports without a resistor")
            return 1
        resistors += len(edges)
        lines.append(f"*D_NET {net} {sum(capacitance.values()):.6g}")
        lines.append("*CONN")
        lines.extend(connections)
        lines.append("*CAP")
        lines.extend(f"{index} {name} {value:.6g}" for index, (name, value) in enumerate(capacitance.items(), 1))
        lines.append("*RES")
        lines.extend(f"{index} {first} {second} {value}" for index, (first, second, value) in enumerate(edges, 1))
        lines.append("*END")
        lines.append("")

    with open(options.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"net joins: {len(joins)} top nets from {len(wanted)} port nets, {resistors} resistors, in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
