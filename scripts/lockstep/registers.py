#!/usr/bin/env python3
# Register pairs of two designs

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--current", required=True, help="tree of the current design, from --json-only")
parser.add_argument("--previous", required=True, help="tree of the previous design, from --json-only")
parser.add_argument("--current-files", required=True, help="file list of the current RTL")
parser.add_argument("--previous-files", required=True, help="file list of the previous RTL")
parser.add_argument("--group", action="append", default=[], help="NAME=GATE@PATTERN:BITS")
parser.add_argument("--include", required=True, help="comparison lines to write")
parser.add_argument("--table", required=True, help="register pairs to write")
arguments = parser.parse_args()


def fail(message):
    print(f"registers: FAIL, {message}")
    sys.exit(1)


def children(node):
    for value in node.values():
        if isinstance(value, list):
            for child in value:
                if isinstance(child, dict):
                    yield child


def walk(node):
    yield node
    for child in children(node):
        yield from walk(child)


def declared_range(text):
    match = re.fullmatch(r"\[(-?\d+):(-?\d+)\]", text or "")
    if not match:
        return None
    return int(match.group(1)), int(match.group(2))


class Design:
    def __init__(self, tree_path, list_path):
        with open(tree_path) as handle:
            self.tree = json.load(handle)
        with open(os.path.splitext(tree_path)[0] + ".meta.json") as handle:
            self.files = json.load(handle)["files"]
        with open(list_path) as handle:
            rtl = {os.path.realpath(line.strip()) for line in handle if line.strip()}
        self.types = {}
        self.variables = {}
        for node in walk(self.tree):
            kind = node.get("type", "")
            if kind.endswith("DTYPE"):
                self.types[node["addr"]] = node
            elif kind == "VAR":
                self.variables[node["addr"]] = node
        self.modules = {}
        self.rtl_modules = set()
        for module in self.tree["modulesp"]:
            self.modules[module["addr"]] = module
            letter = module["loc"].split(",")[0]
            if os.path.realpath(self.files.get(letter, {}).get("realpath", "")) in rtl:
                self.rtl_modules.add(module["addr"])
        tops = [module for module in self.tree["modulesp"] if module.get("level") == 1]
        if len(tops) != 1:
            fail(f"{tree_path} has {len(tops)} top modules")
        self.registers = {}
        self.gate_clocks = {}
        self.visit(tops[0], "")

    # Packed width and unpacked dimensions of a type
    def shape(self, address):
        node = self.types.get(address)
        if node is None:
            fail(f"type {address} not found")
        kind = node["type"]
        if kind == "BASICDTYPE":
            bounds = declared_range("[" + node["range"] + "]") if "range" in node else (0, 0)
            return abs(bounds[0] - bounds[1]) + 1, []
        if kind in ("REFDTYPE", "ENUMDTYPE") or (kind == "PACKARRAYDTYPE" and "declRange" not in node):
            return self.shape(node.get("refDTypep") or node.get("subDTypep"))
        bounds = declared_range(node.get("declRange"))
        if bounds is None:
            fail(f"type {kind} {address} has no range")
        width, dimensions = self.shape(node["refDTypep"])
        if kind == "PACKARRAYDTYPE":
            return width * (abs(bounds[0] - bounds[1]) + 1), dimensions
        if kind == "UNPACKARRAYDTYPE":
            return width, [bounds] + dimensions
        fail(f"type {kind} of a register is not handled")

    def visit(self, module, prefix):
        self.visit_items(module, module, prefix)

    def visit_items(self, module, node, prefix):
        for child in children(node):
            kind = child["type"]
            if kind == "CELL":
                target = self.modules[child["modp"]]
                if target["addr"] in self.rtl_modules:
                    self.visit(target, prefix + child["name"] + ".")
                for pin in child.get("pinsp", []):
                    if pin["name"] == "gated_clk":
                        for reference in walk(pin):
                            if reference["type"] == "VARREF":
                                self.gate_clocks[reference["varp"]] = prefix + child["name"]
            elif kind == "GENBLOCK":
                if child.get("genforp"):
                    continue
                self.visit_items(module, child, prefix + child["name"] + ".")
            elif kind == "ALWAYS" and module["addr"] in self.rtl_modules:
                self.collect(child, prefix)

    # Every target of a non-blocking assignment is a register
    def collect(self, always, prefix):
        clocks = [reference["varp"] for reference in walk({"s": always.get("sentreep", [])})
                  if reference.get("type") == "VARREF"]
        for node in walk(always):
            if node["type"] != "ASSIGNDLY":
                continue
            target = node["lhsp"][0]
            while target["type"] != "VARREF":
                inner = target.get("fromp") or target.get("lhsp")
                if not inner:
                    fail(f"assignment target {target['type']} at {node['loc']} not followed")
                target = inner[0]
            variable = self.variables[target["varp"]]
            path = prefix + variable["name"]
            width, dimensions = self.shape(variable["dtypep"])
            entry = self.registers.setdefault(path, {"width": width, "dimensions": dimensions, "clocks": set()})
            entry["clocks"].update(clocks)

    def gate_of(self, path):
        gates = {self.gate_clocks.get(clock, "") for clock in self.registers[path]["clocks"]}
        return {gate.split(".")[-1] for gate in gates if gate}


def elements(path, dimensions):
    names = [path]
    for low, high in dimensions:
        step = 1 if high >= low else -1
        names = [f"{name}[{index}]" for name in names for index in range(low, high + step, step)]
    return names


current = Design(arguments.current, arguments.current_files)
previous = Design(arguments.previous, arguments.previous_files)
print(f"registers: {len(current.registers)} register variables in the current design, "
      f"{len(previous.registers)} in the previous")

# Pair the registers by hierarchical name
pairs = []
unpaired = []
for path in sorted(set(current.registers) | set(previous.registers)):
    mine = current.registers.get(path)
    theirs = previous.registers.get(path)
    if mine is None or theirs is None:
        unpaired.append((path, "current" if theirs is None else "previous"))
    elif (mine["width"], mine["dimensions"]) != (theirs["width"], theirs["dimensions"]):
        unpaired.append((path, "both, with other shapes"))
    else:
        pairs.append(path)

# Sort the pairs into the groups, as the gating proof selects them
groups = []
for text in arguments.group:
    match = re.fullmatch(r"(\w+)=(\w+)@(.+):(\d+)", text)
    if not match:
        fail(f"group {text} is not NAME=GATE@PATTERN:BITS")
    groups.append((match.group(1), match.group(2), re.compile(match.group(3)), int(match.group(4))))

rows = []
bits = {name: 0 for name, _, _, _ in groups}
bits["other"] = 0
for path in pairs:
    entry = current.registers[path]
    group = "other"
    for name, gate, pattern, _ in groups:
        if gate in current.gate_of(path) and pattern.search("." + path):
            group = name
            break
    for element in elements(path, entry["dimensions"]):
        rows.append((group, element, entry["width"]))
        bits[group] += entry["width"]

for name, gate, _, expected in groups:
    print(f"registers: group {name} behind {gate}, {bits[name]} bits")
    if bits[name] != expected:
        fail(f"group {name} holds {bits[name]} bits, not the {expected} of the gating proof")
print(f"registers: other paired registers, {bits['other']} bits")
for path, side in unpaired:
    print(f"registers: {path} has no partner, found in {side}")

# Write the comparisons and the table
with open(arguments.include, "w") as handle:
    for group, element, _ in rows:
        handle.write(f"`LOCKSTEP_COMPARE({group.upper()}, {element})\n")
with open(arguments.table, "w") as handle:
    handle.write("group\tcurrent\tprevious\tbits\n")
    for group, element, width in rows:
        handle.write(f"{group}\t{element}\t{element}\t{width}\n")
    for path, side in unpaired:
        handle.write(f"unpaired\t{path if side != 'previous' else '-'}\t{path if side != 'current' else '-'}\t-\n")
print(f"registers: {len(rows)} comparisons written to {arguments.include}")
