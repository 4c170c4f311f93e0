#!/usr/bin/env python3
"""Abutment of the chain and result pins"""

import argparse
import re
import sys

COPIES = 4
BUSES = (("chain_in", "chain_out"), ("result_in", "result_out"))


def orient(rect, orientation):
    x1, y1, x2, y2 = rect
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1),
        "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1),
        "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "FW": (y1, x1, y2, x2), "FE": (-y2, -x2, -y1, -x1),
    }[orientation]
    return turned


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        raise ValueError("no PINS section")
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        shapes = []
        for port in re.split(r"\+\s+PORT", entry):
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if layer and place:
                rect = orient([int(value) for value in layer.groups()[1:]], place.group(3))
                x, y = int(place.group(1)), int(place.group(2))
                shapes.append((layer.group(1), (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)))
        pins[name.group(1).replace("\\", "")] = [(layer, tuple(value / units for value in rect)) for layer, rect in shapes]
    return (die[0] / units, die[1] / units, die[2] / units, die[3] / units), pins


def read_lef(path):
    with open(path) as stream:
        text = stream.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", text, re.M)
    if size is None:
        raise ValueError("no SIZE in the LEF")
    x0, y0 = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    die = (x0, y0, x0 + float(size.group(1)), y0 + float(size.group(2)))
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        shapes = []
        for port in re.findall(r"PORT(.*?)END", found.group(2), re.S):
            layer = None
            for line in port.split(";"):
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    x1, y1, x2, y2 = (float(value) for value in words[-4:])
                    shapes.append((layer, (x1 - x0 + die[0], y1 - y0 + die[1], x2 - x0 + die[0], y2 - y0 + die[1])))
        pins[found.group(1).replace("\\", "")] = shapes
    return die, pins


def main():
    parser = argparse.ArgumentParser(description="Check that abutted copies meet pin for pin")
    parser.add_argument("view", help="the block's DEF or LEF")
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    # Read the block's outline and pins
    try:
        if options.view.endswith(".lef"):
            die, pins = read_lef(options.view)
        else:
            die, pins = read_def(options.view)
    except (OSError, ValueError, AttributeError) as error:
        print(f"abutment: FAIL, can't read {options.view}: {error}")
        return 1
    width = die[2] - die[0]
    print(f"abutment: die {width:.3f} x {die[3] - die[1]:.3f} um, {len(pins)} pins, copies at x = N x {width:.3f} um")

    # Compare each output with its neighbour's input
    faults = 0
    rows = []
    for input_name, output_name in BUSES:
        bits = sorted(int(name[len(output_name) + 1:-1]) for name in pins if name.startswith(output_name + "["))
        if not bits:
            print(f"abutment: FAIL, no {output_name} pins")
            faults += 1
            continue
        matched = 0
        for bit in bits:
            east = pins.get(f"{output_name}[{bit}]", [])
            west = pins.get(f"{input_name}[{bit}]", [])
            for copy in range(COPIES - 1):
                problem = None
                if len(east) != 1 or len(west) != 1:
                    problem = f"{len(east)} and {len(west)} shapes"
                else:
                    east_layer, (ex1, ey1, ex2, ey2) = east[0]
                    west_layer, (wx1, wy1, wx2, wy2) = west[0]
                    ex1, ex2 = ex1 + copy * width, ex2 + copy * width
                    wx1, wx2 = wx1 + (copy + 1) * width, wx2 + (copy + 1) * width
                    boundary = die[0] + (copy + 1) * width
                    if east_layer != west_layer:
                        problem = f"layers {east_layer} and {west_layer}"
                    elif (ey1, ey2) != (wy1, wy2):
                        problem = f"y {ey1:.3f}-{ey2:.3f} against {wy1:.3f}-{wy2:.3f}"
                    elif abs((ex2 - ex1) - (wx2 - wx1)) > 1e-6:
                        problem = f"widths {ex2 - ex1:.3f} and {wx2 - wx1:.3f}"
                    elif abs(ex2 - boundary) > 1e-6 or abs(wx1 - boundary) > 1e-6:
                        problem = f"x {ex2:.3f} and {wx1:.3f} against the edge at {boundary:.3f}"
                if problem:
                    faults += 1
                    if faults <= 20:
                        print(f"abutment: FAIL, copy {copy} {output_name}[{bit}] to copy {copy + 1} {input_name}[{bit}]: {problem}")
                else:
                    matched += 1
                rows.append((output_name, copy, copy + 1, bit, "miss" if problem else "meets", problem or ""))
        print(f"abutment: {output_name} to {input_name}, {matched} of {len(bits) * (COPIES - 1)} pin pairs meet")
        missing = [bit for bit in range(max(bits) + 1) if bit not in bits]
        if missing or len([name for name in pins if name.startswith(input_name + "[")]) != len(bits):
            print(f"abutment: FAIL, {output_name} and {input_name} have different bits")
            faults += 1

    # Write the table
    with open(options.table, "w") as stream:
        stream.write("bus\tfrom_copy\tto_copy\tbit\tresult\tproblem\n")
        for row in rows:
            stream.write("\t".join(str(value) for value in row) + "\n")
    if faults:
        print(f"abutment: FAIL, {faults} faults")
        return 1
    print("abutment: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
