#!/usr/bin/env python3
"""Strip placement, seams and pin order"""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

COPIES = 4
BLOCK = "kumquat_bsel"
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Unparsed(Exception):
    pass


def nanometres(text, line):
    try:
        value = float(text) * 1000
    except ValueError:
        raise Unparsed(f"line {line}: '{text}' is no number")
    if abs(value - round(value)) > 1e-6:
        raise Unparsed(f"line {line}: {text} is finer than 1 nm")
    return round(value)


def read_grid(path):
    with open(path) as stream:
        text = stream.read()
    grid = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;", text, re.M)
    if grid is None:
        raise Unparsed("no MANUFACTURINGGRID")
    return nanometres(grid.group(1), 0)


def read_block_lef(path):
    """Read the block's size, pins and obstructions in nm, strictly."""
    size = None
    pins = {}
    obstructions = []
    state = "library"
    pin = None
    layer = None
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            if state == "library":
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE") or line in ("UNITS", "END UNITS", "END LIBRARY"):
                    continue
                if keyword == "MACRO" and words[1] == BLOCK:
                    state = "macro"
                    continue
            elif state == "macro":
                if keyword in ("FOREIGN", "CLASS", "SYMMETRY"):
                    continue
                if keyword == "ORIGIN" and [float(value) for value in words[1:3]] == [0.0, 0.0]:
                    continue
                if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                    size = (nanometres(words[1], number), nanometres(words[3], number))
                    continue
                if keyword == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                    pins[words[1]] = pin
                    state = "pin"
                    continue
                if line == "OBS":
                    state = "obs"
                    continue
                if words == ["END", BLOCK]:
                    state = "library"
                    continue
            elif state == "pin":
                if keyword == "DIRECTION":
                    pin["direction"] = words[1].lower()
                    continue
                if keyword == "USE":
                    pin["use"] = words[1]
                    continue
                if keyword == "SHAPE":
                    continue
                if line == "PORT":
                    state = "port"
                    continue
                if words == ["END", pin["name"]]:
                    state = "macro"
                    continue
            elif state in ("port", "obs"):
                if keyword == "LAYER" and len(words) == 2:
                    layer = words[1]
                    continue
                if keyword == "RECT" and len(words) == 5 and layer:
                    x1, y1, x2, y2 = (nanometres(value, number) for value in words[1:])
                    shape = (layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    (pin["shapes"] if state == "port" else obstructions).append(shape)
                    continue
                if line == "END":
                    state = "pin" if state == "port" else "macro"
                    layer = None
                    continue
            raise Unparsed(f"line {number}: '{line}'")
    if size is None or not pins:
        raise Unparsed(f"no SIZE or no pins of {BLOCK}")
    return size, pins, obstructions


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        raise Unparsed("no UNITS, DIEAREA or COMPONENTS")
    scale = 1000 / int(units.group(1))
    components = {}
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        found = re.fullmatch(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*", entry)
        if not found:
            raise Unparsed(f"component '{entry.strip()}'")
        name, master, status, x, y, orientation = found.groups()
        components[name] = {"master": master, "status": status, "x": int(x) * scale, "y": int(y) * scale,
                            "orientation": orientation}
    if len(components) != int(section.group(1)):
        raise Unparsed(f"{section.group(1)} components declared, {len(components)} read")
    return tuple(int(value) * scale for value in die.groups()), components


def placed(rect, component, size):
    """Move a block rectangle to its place in the strip."""
    x1, y1, x2, y2 = rect
    width, height = size
    turned = {
        "N": (x1, y1, x2, y2), "FN": (width - x2, y1, width - x1, y2),
        "S": (width - x2, height - y2, width - x1, height - y1), "FS": (x1, height - y2, x2, height - y1),
        "W": (height - y2, x1, height - y1, x2), "E": (y1, width - x2, y2, width - x1),
        "FW": (y1, x1, y2, x2), "FE": (height - y2, width - x2, height - y1, width - x1),
    }[component["orientation"]]
    return (turned[0] + component["x"], turned[1] + component["y"], turned[2] + component["x"], turned[3] + component["y"])


def um(value):
    return f"{value / 1000:.3f}"


def check_placement(die, components, size, grid):
    width, height = size
    faults = []
    expected_die = (0, 0, COPIES * width, height)
    if die != expected_die:
        faults.append(f"die {um(die[0])} {um(die[1])} {um(die[2])} {um(die[3])} um, expected 0 0 {um(COPIES * width)} {um(height)}")
    names = [f"u_copy{copy}" for copy in range(COPIES)]
    if sorted(components) != names:
        faults.append(f"components {sorted(components)}, expected {names}")
    outlines = {}
    for copy, name in enumerate(names):
        component = components.get(name)
        if component is None:
            continue
        x, y = component["x"], component["y"]
        if component["master"] != BLOCK or component["status"] != "FIXED" or component["orientation"] != "N":
            faults.append(f"{name} is {component['master']} {component['status']} {component['orientation']}, "
                          f"expected {BLOCK} FIXED N (R0)")
        if x % grid or y % grid:
            faults.append(f"{name} at ({um(x)}, {um(y)}) is off the {um(grid)} um grid")
        if (x, y) != (copy * width, 0):
            faults.append(f"{name} at ({um(x)}, {um(y)}), expected ({um(copy * width)}, 0.000)")
        outline = placed((0, 0, width, height), component, size)
        if outline[0] < die[0] or outline[1] < die[1] or outline[2] > die[2] or outline[3] > die[3]:
            faults.append(f"{name} spans {um(outline[0])} to {um(outline[2])} um, outside the die")
        outlines[name] = outline
    for first in range(COPIES):
        for second in range(first + 1, COPIES):
            a, b = outlines.get(names[first]), outlines.get(names[second])
            if a and b:
                overlap_x = min(a[2], b[2]) - max(a[0], b[0])
                overlap_y = min(a[3], b[3]) - max(a[1], b[1])
                if overlap_x > 0 and overlap_y > 0:
                    faults.append(f"{names[first]} and {names[second]} overlap by {um(overlap_x)} x {um(overlap_y)} um")
    for fault in faults:
        print(f"strip placement: FAIL, {fault}")
    if not faults:
        print(f"strip placement: PASS, {COPIES} copies FIXED R0 at x = N x {um(width)} um on the {um(grid)} um grid, "
              f"inside the {um(COPIES * width)} x {um(height)} um die, no overlap")
    return not faults


def bus_bits(pins, name):
    return {int(found.group(1)) for pin in pins for found in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)] if found}


def check_seams(pins, obstructions, components, size, table):
    width, height = size
    buses = sorted({re.sub(r"\[\d+\]$", "", name)[:-len("_out")] for name, pin in pins.items()
                    if re.fullmatch(r"\w+_out\[\d+\]", name) and pin["direction"] == "output"
                    and any(rect[2] >= width for _, rect in pin["shapes"])})
    faults = 0
    clearance = 0
    rows = []
    totals = Counter()
    for seam in range(COPIES - 1):
        line = (seam + 1) * width
        west_copy, east_copy = components.get(f"u_copy{seam}"), components.get(f"u_copy{seam + 1}")
        if west_copy is None or east_copy is None:
            print(f"strip seam pins: FAIL, seam {seam} lacks a copy")
            faults += 1
            continue
        matched = set()

        # Match each output with its neighbour's input
        for bus in buses:
            outputs, inputs = bus_bits(pins, f"{bus}_out"), bus_bits(pins, f"{bus}_in")
            if outputs != inputs:
                print(f"strip seam pins: FAIL, {bus}_out and {bus}_in have different bits")
                faults += 1
            met = 0
            for bit in sorted(outputs | inputs):
                east = pins.get(f"{bus}_out[{bit}]", {"shapes": []})["shapes"]
                west = pins.get(f"{bus}_in[{bit}]", {"shapes": []})["shapes"]
                problem = None
                if len(east) != 1 or len(west) != 1:
                    problem = f"{len(east)} and {len(west)} shapes"
                else:
                    out_layer, out_rect = east[0][0], placed(east[0][1], west_copy, size)
                    in_layer, in_rect = west[0][0], placed(west[0][1], east_copy, size)
                    if out_layer != in_layer:
                        problem = f"layers {out_layer} and {in_layer}"
                    elif (out_rect[1], out_rect[3]) != (in_rect[1], in_rect[3]):
                        problem = f"y {um(out_rect[1])}-{um(out_rect[3])} against {um(in_rect[1])}-{um(in_rect[3])}"
                    elif out_rect[2] - out_rect[0] != in_rect[2] - in_rect[0]:
                        problem = f"widths {um(out_rect[2] - out_rect[0])} and {um(in_rect[2] - in_rect[0])}"
                    elif out_rect[2] != line or in_rect[0] != line:
                        problem = f"x {um(out_rect[2])} and {um(in_rect[0])} against the seam at {um(line)}"
                if problem:
                    faults += 1
                    if faults <= 10:
                        print(f"strip seam pins: FAIL, seam {seam}, copy {seam} {bus}_out[{bit}] to copy {seam + 1} "
                              f"{bus}_in[{bit}]: {problem}")
                else:
                    met += 1
                    matched.add((seam, f"{bus}_out[{bit}]"))
                    matched.add((seam + 1, f"{bus}_in[{bit}]"))
                rows.append((seam, bus, bit, east[0][0] if len(east) == 1 else "", "meets" if not problem else "miss", problem or ""))
            totals[bus] += met
            print(f"strip seam pins: seam {seam} at x = {um(line)} um, {bus}_out to {bus}_in, {met} of {len(outputs)} pairs meet")

        # Keep every other shape off the seam line
        # An obstruction that meets the seam only within a matched pin on its
        # layer is that pin's own metal, as an abstract with exact edge shapes
        # writes it.
        pin_metal = defaultdict(list)
        for copy, pin_name in matched:
            component = west_copy if copy == seam else east_copy
            for layer, rect in pins[pin_name]["shapes"]:
                pin_metal[(copy, layer)].append(placed(rect, component, size))
        touching = defaultdict(list)
        for copy, component, side in ((seam, west_copy, "west"), (seam + 1, east_copy, "east")):
            shapes = [(f"{'supply' if pin['use'] in ('POWER', 'GROUND') else 'signal'} pin {name}", layer, rect, name)
                      for name, pin in pins.items() for layer, rect in pin["shapes"]]
            shapes += [("OBS", layer, rect, None) for layer, rect in obstructions]
            for kind, layer, rect, name in shapes:
                x1, y1, x2, y2 = placed(rect, component, size)
                on_seam = (x2 == line) if side == "west" else (x1 == line)
                if kind == "OBS" and on_seam and any(pin[1] <= y1 and y2 <= pin[3] for pin in pin_metal[(copy, layer)]):
                    continue
                if side == "west":
                    reaches = x2 > line or (x2 == line and (copy, name) not in matched)
                else:
                    reaches = x1 < line or (x1 == line and (copy, name) not in matched)
                if reaches:
                    label = "OBS" if kind == "OBS" else kind.split(" pin ")[0] + " pin"
                    touching[(copy, label)].append(layer if kind == "OBS" else f"{name} on {layer}")
        for (copy, label), where in sorted(touching.items()):
            clearance += 1
            listed = sorted(set(where), key=lambda item: (len(item), item))
            print(f"strip seam clearance: FAIL, seam {seam} at x = {um(line)} um, {len(where)} {label} shapes of copy {copy} "
                  f"reach it: {' '.join(listed[:12])}{' ...' if len(listed) > 12 else ''}")

    with open(table, "w") as stream:
        stream.write("seam\tbus\tbit\tlayer\tresult\tproblem\n")
        for row in rows:
            stream.write("\t".join(str(value) for value in row) + "\n")
    counts = ", ".join(f"{totals[bus]} {bus}" for bus in buses)
    if faults:
        print(f"strip seam pins: FAIL, {faults} faults, {counts} pairs meet over {COPIES - 1} seams")
    else:
        print(f"strip seam pins: PASS, {counts} pairs meet over {COPIES - 1} seams, same layer, y extent and width")
    if clearance:
        print(f"strip seam clearance: FAIL, {clearance} groups of shapes reach a seam beside the matched pins")
    else:
        print("strip seam clearance: PASS, only the matched pins touch the seams")
    return not faults, not clearance


def check_pin_order(path, pins, size):
    width, height = size
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
        columns = {"pin", "direction", "edge", "layer", "offset_um", "x_um", "y_um"}
        if not rows or set(rows[0]) != columns:
            raise Unparsed(f"columns {sorted(rows[0]) if rows else 'none'}, expected {sorted(columns)}")
        table = {}
        for row in rows:
            if row["pin"] in table:
                raise Unparsed(f"{row['pin']} listed twice")
            table[row["pin"]] = (row["direction"], row["edge"], row["layer"],
                                 *(round(float(row[name]) * 1000, 1) for name in ("offset_um", "x_um", "y_um")))
    except (OSError, ValueError, Unparsed) as error:
        print(f"strip pin order: FAIL, can't read {path}: {error}")
        return False
    faults = []
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signal) - set(table)):
        faults.append(f"{name} is in the abstract only")
    for name in sorted(set(table) - set(signal)):
        faults.append(f"{name} is in the pin order only")
    for name in sorted(set(signal) & set(table)):
        shapes = signal[name]["shapes"]
        if len(shapes) != 1:
            faults.append(f"{name} has {len(shapes)} shapes")
            continue
        layer, (x1, y1, x2, y2) = shapes[0]
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        if x1 <= 0:
            edge, offset = "west", y
        elif x2 >= width:
            edge, offset = "east", y
        elif y1 <= 0:
            edge, offset = "south", x
        else:
            edge, offset = "north", x
        direction, listed_edge, listed_layer, listed_offset, listed_x, listed_y = table[name]
        problems = []
        if direction != signal[name]["direction"]:
            problems.append(f"direction {direction} against {signal[name]['direction']}")
        if listed_edge != edge:
            problems.append(f"edge {listed_edge} against {edge}")
        if listed_layer != layer:
            problems.append(f"layer {listed_layer} against {layer}")
        for label, listed, actual in (("offset", listed_offset, offset), ("x", listed_x, x), ("y", listed_y, y)):
            if abs(listed - actual) > 0.5:
                problems.append(f"{label} {listed / 1000:.4f} against {actual / 1000:.4f} um")
        if problems:
            faults.append(f"{name}: {', '.join(problems)}")
    for fault in faults[:20]:
        print(f"strip pin order: FAIL, {fault}")
    if faults:
        print(f"strip pin order: FAIL, {len(faults)} pins disagree")
        return False
    edges = Counter(row[1] for row in table.values())
    print(f"strip pin order: PASS, {len(table)} pins agree with the abstract in direction, edge, layer and offset "
          f"({', '.join(f'{count} {edge}' for edge, count in sorted(edges.items()))})")
    return True


def main():
    parser = argparse.ArgumentParser(description="Check the strip's placement, seams and pin order")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    # Read the views
    try:
        grid = read_grid(options.tech_lef)
        size, pins, obstructions = read_block_lef(options.lef)
        die, components = read_def(options.def_file)
    except (OSError, Unparsed, IndexError) as error:
        print(f"strip layout: FAIL, can't read the views: {error}")
        return 1
    print(f"strip layout: abstract {um(size[0])} x {um(size[1])} um, {len(pins)} pins, {len(obstructions)} OBS shapes "
          f"on {' '.join(sorted({layer for layer, _ in obstructions}))}")

    # Run every check
    placement = check_placement(die, components, size, grid)
    pins_met, clear = check_seams(pins, obstructions, components, size, options.table)
    order = check_pin_order(options.pins, pins, size)
    return 0 if placement and pins_met and clear and order else 1


if __name__ == "__main__":
    sys.exit(main())
