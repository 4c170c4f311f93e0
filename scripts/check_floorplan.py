#!/usr/bin/env python3
"""Floorplan check of kumquat_bsel."""

import argparse
import collections
import os
import re
import sys

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
ASPECT = 3.5
ASPECT_TOLERANCE = 0.005
TOP_LAYER = "M7"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BUFFER = "fakeram7_256x256"
PART = "fakeram_256x128"
EGRESS_CHANNEL = 30.0
CHAINS = 16
EDGE_TOLERANCE = 0.001
M4_PITCH = 0.048
SUPPLY_CLEARANCE = 0.5

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def passed(text):
    print("ok   " + text)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS":
                classes[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes, classes


def statements(path, section):
    """Yield the statements of one DEF section, each as a list of words."""
    inside = False
    words = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            words.extend(line.split())
            if words and words[-1] == ";":
                yield words
                words = []


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "layers": set(), "supply_x": []}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count = float(words[3]), float(words[4]), int(words[7])
                step = float(words[11])
                design["rows"].append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                break
    scale = 1.0 / design["dbu"]
    design["die"] = [value * scale for value in design["die"]]
    design["rows"] = [(x * scale, y * scale, end * scale) for x, y, end in design["rows"]]
    for words in statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        entry = {"master": master, "status": None, "x": None, "y": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                entry["status"] = word
                if word != "UNPLACED":
                    entry["x"] = float(words[index + 2]) * scale
                    entry["y"] = float(words[index + 3]) * scale
                    entry["orient"] = words[index + 5]
            elif word == "HALO":
                entry["halo"] = [float(value) * scale for value in words[index + 1:index + 5]]
        design["components"][name.replace("\\", "")] = entry
    for words in statements(path, "PINS"):
        name = words[1]
        entry = {"layer": None, "rect": None, "x": None, "y": None, "orient": None, "use": None, "layers": set()}
        for index, word in enumerate(words):
            if word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER":
                entry["layers"].add(words[index + 1])
                entry["layer"] = words[index + 1]
                entry["rect"] = [float(words[index + step]) * scale for step in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED", "COVER"):
                entry["x"] = float(words[index + 2]) * scale
                entry["y"] = float(words[index + 3]) * scale
                entry["orient"] = words[index + 5]
        design["pins"][name] = entry
    for words in statements(path, "BLOCKAGES"):
        if words[1] == "PLACEMENT" and "RECT" in words:
            at = words.index("RECT")
            design["blockages"].append([float(words[at + step]) * scale for step in (2, 3, 6, 7)])
    for section in ("SPECIALNETS", "NETS"):
        for words in statements(path, section):
            half = 0.0
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                    design["layers"].add(words[index + 1])
                    if section == "SPECIALNETS" and words[index + 2].isdigit():
                        half = float(words[index + 2]) * scale / 2
                elif section == "SPECIALNETS" and word == "(" and words[index + 1] != "*" \
                        and re.match(r"-?\d+$", words[index + 1]):
                    x = float(words[index + 1]) * scale
                    design["supply_x"].extend([x - half, x + half])
    return design


def read_connections(path):
    """Map each net to its (instance, pin) pairs, with ports as ("PIN", name)."""
    nets = {}
    for words in statements(path, "NETS"):
        pairs = []
        for index, word in enumerate(words):
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                pairs.append((words[index + 1].replace("\\", ""), words[index + 2]))
        nets[words[1]] = pairs
    return nets


def pin_box(pin):
    """Absolute box of a pin shape for the usual orientations."""
    x0, y0, x1, y1 = pin["rect"]
    if pin["orient"] in ("N", "FN", "S", "FS"):
        width, height = x1 - x0, y1 - y0
    else:
        width, height = y1 - y0, x1 - x0
    return (pin["x"] - width / 2, pin["y"] - height / 2, pin["x"] + width / 2, pin["y"] + height / 2)


def check_settings(settings):
    print("Settings")
    top = settings.get("MAX_ROUTING_LAYER")
    if top != TOP_LAYER:
        fail(f"MAX_ROUTING_LAYER is {top}, not {TOP_LAYER}")
    else:
        passed(f"signal layers end at {top}")
    if float(settings.get("CORE_TARGET_UTILIZATION", "0")) != UTILIZATION:
        fail(f"CORE_TARGET_UTILIZATION is {settings.get('CORE_TARGET_UTILIZATION')}, not {UTILIZATION}")
    else:
        passed(f"core sized for {UTILIZATION:.0%}")
    if float(settings.get("DIE_ASPECT_RATIO", "0")) != ASPECT:
        fail(f"DIE_ASPECT_RATIO is {settings.get('DIE_ASPECT_RATIO')}, not {ASPECT}")
    else:
        passed(f"outline set to {ASPECT}")
    for name in ("FLOOR_MACRO_HALO_X", "FLOOR_MACRO_HALO_Y"):
        if float(settings.get(name, "0")) <= 0:
            fail(f"{name} gives no keep-out around the macros")


def check_utilization(start, sizes, classes):
    print("Starting utilization")
    if not start["rows"]:
        fail("the starting floorplan has no rows")
        return
    x0 = min(row[0] for row in start["rows"])
    x1 = max(row[2] for row in start["rows"])
    y0 = min(row[1] for row in start["rows"])
    y1 = max(row[1] for row in start["rows"]) + row_height(start)
    core = (x1 - x0) * (y1 - y0)
    used = 0.0
    for name, entry in start["components"].items():
        if entry["master"] not in sizes:
            fail(f"{name} is a {entry['master']}, which no LEF gives")
            continue
        if classes.get(entry["master"], "").startswith(("CORE WELLTAP", "ENDCAP")):
            continue
        width, height = sizes[entry["master"]]
        used += width * height
    share = used / core
    text = f"{share:.2%} of {x1 - x0:.2f} x {y1 - y0:.2f} um, target {UTILIZATION:.0%} within {UTILIZATION_TOLERANCE:.0%}"
    if abs(share - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail("utilization " + text)
    else:
        passed("utilization " + text)


def row_height(design):
    heights = sorted({row[1] for row in design["rows"]})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
    return min(steps) if steps else 0.27


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height(design))


def check_outline(design):
    print("Outline")
    x0, y0, x1, y1 = design["die"]
    aspect = (y1 - y0) / (x1 - x0)
    text = f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {aspect:.4f}"
    if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
        fail(text + f", not {ASPECT} within {ASPECT_TOLERANCE:.1%}")
    else:
        passed(text)


def macro_order(design, master):
    found = [(name, entry) for name, entry in design["components"].items() if entry["master"] == master]

    def key(item):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", item[0])]

    return sorted(found, key=key)


def check_macros(design, settings, sizes):
    print("Macros")
    core_x0, core_y0, core_x1, core_y1 = core_box(design)
    halo_x = float(settings.get("FLOOR_MACRO_HALO_X", "0"))
    halo_y = float(settings.get("FLOOR_MACRO_HALO_Y", "0"))
    buffer_bottom = core_y0 + float(settings.get("FLOOR_BUFFER_BOTTOM", "0"))
    buffer_top = core_y0 + float(settings.get("FLOOR_BUFFER_TOP", "0"))
    buffers = macro_order(design, BUFFER)
    parts = macro_order(design, PART)
    if len(buffers) != 4 or len(parts) != 3:
        fail(f"found {len(buffers)} {BUFFER} and {len(parts)} {PART}, not 4 and 3")
        return

    def near(a, b):
        return abs(a - b) <= EDGE_TOLERANCE

    def rule(name, entry, orient, x, y=None, low=None, high=None):
        width, height = sizes[entry["master"]]
        problems = []
        if entry["status"] != "FIXED":
            problems.append(f"status {entry['status']}")
        if entry["orient"] != orient:
            problems.append(f"orientation {entry['orient']}, not {orient}")
        if not near(entry["x"], x):
            problems.append(f"x {entry['x']:.3f}, not {x:.3f}")
        if y is not None and not near(entry["y"], y):
            problems.append(f"y {entry['y']:.3f}, not {y:.3f}")
        if low is not None and not (entry["y"] >= low - EDGE_TOLERANCE and entry["y"] + height <= high + EDGE_TOLERANCE):
            problems.append(f"y {entry['y']:.3f} to {entry['y'] + height:.3f} outside the band {low:.3f} to {high:.3f}")
        halo = entry["halo"]
        if not halo or min(halo[0], halo[2]) < halo_x - EDGE_TOLERANCE or min(halo[1], halo[3]) < halo_y - EDGE_TOLERANCE:
            problems.append(f"halo {halo or 'none'}, less than {halo_x} by {halo_y} um")
        if problems:
            fail(f"{name}: " + ", ".join(problems))
        else:
            passed(f"{name} {orient} at {entry['x']:.3f} {entry['y']:.3f}")

    width, height = sizes[BUFFER]
    west = [buffers[0], buffers[2]]
    east = [buffers[1], buffers[3]]
    for name, entry in west:
        rule(name, entry, "FN", core_x0, low=buffer_bottom, high=buffer_top)
    for name, entry in east:
        rule(name, entry, "N", core_x1 - width, low=buffer_bottom, high=buffer_top)
    for column in (west, east):
        lower, upper = sorted((entry["y"], name) for name, entry in column)
        gap = (upper[0] - lower[0] - height)
        if gap < 0:
            fail(f"{lower[1]} and {upper[1]} overlap")
        elif gap > 0 and not any(box[1] <= lower[0] + height + EDGE_TOLERANCE and box[3] >= upper[0] - EDGE_TOLERANCE
                                 and box[0] <= design["components"][lower[1]]["x"] + EDGE_TOLERANCE
                                 for box in design["blockages"]):
            fail(f"the {gap:.2f} um gap above {lower[1]} is not blocked for cells")
        else:
            passed(f"gap above {lower[1]} blocked")
    part_width, part_height = sizes[PART]
    # The correlation memories may sit up to one M4 track below the core edge, where their pins meet the tracks
    top = core_y1 - part_height
    rule(parts[0][0], parts[0][1], "FN", core_x0, low=top - M4_PITCH, high=core_y1)
    rule(parts[1][0], parts[1][1], "N", core_x0 + part_width + EGRESS_CHANNEL, low=top - M4_PITCH, high=core_y1)
    rule(parts[2][0], parts[2][1], "N", core_x1 - part_width, low=top - M4_PITCH, high=core_y1)

    placed = [(name, entry) for name, entry in design["components"].items() if entry["master"] not in (BUFFER, PART)]
    inside = 0
    for name, entry in buffers + parts:
        w, h = sizes[entry["master"]]
        box = (entry["x"] - halo_x, entry["y"] - halo_y, entry["x"] + w + halo_x, entry["y"] + h + halo_y)
        for other, cell in placed:
            if cell["x"] is not None and box[0] < cell["x"] < box[2] and box[1] < cell["y"] < box[3]:
                inside += 1
    if inside:
        fail(f"{inside} cells lie inside a macro's halo")
    else:
        passed("no cell inside a macro halo")


def check_pins(design, settings):
    print("Pins")
    x0, y0, x1, y1 = design["die"]
    core_y0 = core_box(design)[1]
    core_y1 = core_box(design)[3]
    bands = {
        "chain": (core_y0 + float(settings.get("FLOOR_CHAIN_PIN_LOW", "0")),
                  core_y0 + float(settings.get("FLOOR_CHAIN_PIN_HIGH", "0")), 528),
        "result": (core_y0 + float(settings.get("FLOOR_BUFFER_TOP", "0")),
                   core_y1 - float(settings.get("FLOOR_EGRESS_MACRO_HEIGHT", "0")), 65),
    }
    pins = design["pins"]
    for bus, (low, high, width) in bands.items():
        problems = collections.Counter()
        for bit in range(width):
            source = pins.get(f"{bus}_in[{bit}]")
            sink = pins.get(f"{bus}_out[{bit}]")
            if not source or not sink or source["x"] is None or sink["x"] is None:
                problems["missing"] += 1
                continue
            west, east = pin_box(source), pin_box(sink)
            expected = "M4" if bit % 2 == 0 else "M6"
            if abs(west[0] - x0) > EDGE_TOLERANCE:
                problems["input off the west edge"] += 1
            if abs(east[2] - x1) > EDGE_TOLERANCE:
                problems["output off the east edge"] += 1
            if source["layer"] != sink["layer"]:
                problems["layers differ"] += 1
            if source["layer"] != expected:
                problems[f"not on the alternating layer"] += 1
            if abs(west[1] - east[1]) > EDGE_TOLERANCE or abs(west[3] - east[3]) > EDGE_TOLERANCE:
                problems["offsets differ"] += 1
            if abs((west[2] - west[0]) - (east[2] - east[0])) > EDGE_TOLERANCE or \
                    abs((west[3] - west[1]) - (east[3] - east[1])) > EDGE_TOLERANCE:
                problems["shapes differ"] += 1
            if not (low <= west[1] and west[3] <= high):
                problems[f"outside y {low:.2f} to {high:.2f}"] += 1
        if problems:
            fail(f"{bus} pins: " + ", ".join(f"{count} {what}" for what, count in sorted(problems.items())))
        else:
            passed(f"{width} {bus} pairs on matching M4 and M6 tracks between y {low:.2f} and {high:.2f}")
    south = ["clk", "rst_n", "scan_en", "inst_id[0]", "inst_id[1]"] + \
            [f"scan_in[{bit}]" for bit in range(CHAINS)] + [f"scan_out[{bit}]" for bit in range(CHAINS)]
    off = [name for name in south if name not in pins or pins[name]["x"] is None or abs(pin_box(pins[name])[1] - y0) > EDGE_TOLERANCE]
    if off:
        fail(f"{len(off)} pins off the south edge, such as {off[0]}")
    else:
        passed(f"{len(south)} clock, reset, strap and scan pins on the south edge")
    if "clk" in pins and pins["clk"]["x"] is not None and abs(pins["clk"]["x"] - (x0 + x1) / 2) > 1.0:
        fail(f"clk at x {pins['clk']['x']:.3f}, not the middle of the south edge")
    supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    extra = set(pins) - supplies - set(south) - {f"{bus}_{end}[{bit}]" for bus, (_, _, width) in bands.items()
                                                 for end in ("in", "out") for bit in range(width)}
    if extra:
        fail(f"unplanned pins: {sorted(extra)[:5]}")
    supply_layers = set().union(*(pins[name]["layers"] for name in supplies)) if supplies else set()
    if sorted(supplies) != ["VDD", "VSS"] or supply_layers != {TOP_LAYER}:
        fail(f"supply pins {sorted(supplies)} on {sorted(supply_layers)}, not VDD and VSS on {TOP_LAYER}")
    else:
        passed(f"VDD and VSS pins on the {TOP_LAYER} straps")


def check_supply_edges(design):
    print("Supply wires")
    x0, _, x1, _ = design["die"]
    if not design["supply_x"]:
        fail("the layout has no supply wires")
        return
    west, east = min(design["supply_x"]) - x0, x1 - max(design["supply_x"])
    text = f"supply wires end {west:.3f} um from the west edge and {east:.3f} um from the east edge"
    if min(west, east) < SUPPLY_CLEARANCE:
        fail(text + f", closer than {SUPPLY_CLEARANCE} um to an abutted neighbour")
    else:
        passed(text)


def check_layers(design):
    print("Layers")
    limit = LAYER_ORDER.index(TOP_LAYER)
    used = set().union(*(pin["layers"] for pin in design["pins"].values())) | design["layers"]
    high = sorted(layer for layer in used if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit)
    if high:
        fail(f"shapes above {TOP_LAYER}: {high}")
    else:
        passed(f"pins and wires on {', '.join(sorted(used))}")


def check_chains(design, path):
    print("Scan chains")
    scan = {name for name, entry in design["components"].items() if entry["master"].startswith("SDF")}
    if not scan:
        print(f"SKIP chains: the layout holds no scan flops, so there is nothing to trace yet")
        return
    nets = read_connections(path)
    pin_net = {}
    for net, pairs in nets.items():
        for pair in pairs:
            pin_net[pair] = net
    masters = {name: entry["master"] for name, entry in design["components"].items()}

    # Collect the scan_en tree, which may gate a chain's end
    # Buffers keep its polarity and inverters turn it, so a net behind an even
    # number of inverters still carries scan_en and one behind an odd number does not.
    enable_nets = set()
    visited = set()
    queue = [(pin_net.get(("PIN", "scan_en")), False)]
    while queue:
        current, inverted = queue.pop()
        if not current or (current, inverted) in visited:
            continue
        visited.add((current, inverted))
        if not inverted:
            enable_nets.add(current)
        for inst, pin in nets.get(current, []):
            if pin == "A" and re.match(r"(BUF|HB)", masters.get(inst, "")):
                queue.append((pin_net.get((inst, "Y")), inverted))
            elif pin == "A" and masters.get(inst, "").startswith("INV"):
                queue.append((pin_net.get((inst, "Y")), not inverted))

    def reached(net, seen):
        found = []
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI" and inst in scan:
                    found.append((inst, pin))
                elif re.match(r"(BUF|INV|HB)", masters.get(inst, "")) and pin == "A":
                    output = pin_net.get((inst, "Y"))
                    if output:
                        queue.append(output)
                elif masters.get(inst, "").startswith("AND2") and pin == "A" and pin_net.get((inst, "B")) in enable_nets:
                    output = pin_net.get((inst, "Y"))
                    if output:
                        queue.append(output)
        return found

    covered = set()
    lengths = []
    for chain in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        seen = set()
        end = None
        while net:
            targets = [target for target in reached(net, seen) if target[0] != "PIN" or target[1].startswith("scan_out")]
            if len(targets) != 1:
                break
            inst, pin = targets[0]
            if inst == "PIN":
                end = pin
                break
            if inst in covered:
                break
            covered.add(inst)
            length += 1
            net = pin_net.get((inst, "QN"))
        if end != f"scan_out[{chain}]":
            fail(f"chain {chain} from scan_in[{chain}] ends at {end or 'no scan output'} after {length} flops")
        lengths.append(length)
    if len(covered) != len(scan):
        fail(f"{len(scan) - len(covered)} of {len(scan)} scan flops are on no chain")
    if lengths:
        passed(f"{CHAINS} chains traced, {min(lengths)} to {max(lengths)} flops, {len(covered)} of {len(scan)} scan flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--start", required=True, help="DEF of the floorplan before the scan swap")
    parser.add_argument("--settings", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    options = parser.parse_args()
    for path in [options.placed, options.start, options.settings] + options.lef:
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            return 1
    settings = read_settings(options.settings)
    sizes, classes = read_lef_sizes(options.lef)
    print(f"Reading {options.start}")
    start = read_def(options.start)
    print(f"Reading {options.placed}")
    design = read_def(options.placed)
    check_settings(settings)
    check_utilization(start, sizes, classes)
    check_outline(design)
    check_macros(design, settings, sizes)
    check_pins(design, settings)
    check_supply_edges(design)
    check_layers(design)
    check_chains(design, options.placed)
    if failures:
        print(f"Floorplan check: {len(failures)} failed")
        return 1
    print("Floorplan check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
