#!/usr/bin/env python3
"""Strip interface timing summary"""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

COPIES = 4
INTERFACE = ("seam", "input", "output")
HOLD_BAR_CORNER = "FF"
UNTIMED = {
    "func": {
        "clk": "the clock",
        "scan_en": "held low by case analysis in the functional mode",
        "scan_out": "constant while scan_en is low, so the functional model has no arc to it",
        "inst_id": "tied to the copy number",
    },
    "shift": {
        "clk": "the clock",
        "inst_id": "tied to the copy number",
    },
}


def expected_paths(pins, mode):
    """Return {(group, bus, from, to): bits} from the pin order."""
    widths = defaultdict(int)
    edges = {}
    with open(pins) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            name = re.sub(r"\[\d+\]$", "", row["pin"])
            widths[name] += 1
            edges[name] = row["edge"]
    expected = {}
    for name, edge in edges.items():
        if edge != "west":
            continue
        bus = name[:-len("_in")]
        for copy in range(COPIES - 1):
            expected[("seam", bus, str(copy), str(copy + 1))] = widths[name]
        expected[("input", bus, "port", "0")] = widths[name]
        expected[("output", bus, str(COPIES - 1), "port")] = widths[f"{bus}_out"]
    for copy in range(COPIES):
        expected[("reset", "rst_n", "port", str(copy))] = widths["rst_n"]
        expected[("scan", "scan_in", "port", str(copy))] = widths["scan_in"]
        if mode == "shift":
            expected[("scan", "scan_en", "port", str(copy))] = widths["scan_en"]
            expected[("scan", "scan_out", str(copy), "port")] = widths["scan_out"]
            expected[("through", "scan_out", str(copy), "port")] = widths["scan_out"]
    return expected


def main():
    parser = argparse.ArgumentParser(description="Summarize and judge the strip's interface timing")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--dir", required=True, help="folder with paths_MODE_CORNER.tsv")
    parser.add_argument("--mode", choices=sorted(UNTIMED), default="func")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--hold-bar", type=float, default=6.0,
                        help="least hold slack in ps of an interface path at FF in func")
    options = parser.parse_args()
    mode = options.mode

    try:
        expected = expected_paths(options.pins, mode)
    except (OSError, KeyError) as error:
        print(f"strip timing: FAIL, can't read {options.pins}: {error}")
        return 1

    # Hold an interface path at FF in func to the bar, not only to positive slack
    # Flat timing of abutted copies reads hold 4 to 6 ps worse than the block
    # alone, which the bar keeps in hand.
    bar = options.hold_bar if mode == "func" else None
    if bar is not None and HOLD_BAR_CORNER not in options.corners.split():
        print(f"strip timing: FAIL, {HOLD_BAR_CORNER} is not timed, so the {bar:.1f} ps hold bar can't be judged")
        return 1

    # Read every corner's paths
    faults = 0
    rows = []
    summary = []
    for corner in options.corners.split():
        path = os.path.join(options.dir, f"paths_{mode}_{corner}.tsv")
        try:
            with open(path) as stream:
                found = list(csv.DictReader(stream, delimiter="\t"))
        except OSError:
            print(f"strip timing: FAIL, {mode} at {corner} did not run, no {path}")
            faults += 1
            continue
        groups = defaultdict(list)
        for row in found:
            groups[(row["group"], row["bus"], row["from"], row["to"])].append(row)
        rows += found

        # Judge each group of paths
        for key in sorted(set(expected) | set(groups)):
            group_rows = groups.get(key, [])
            bits = sorted(int(row["bit"]) for row in group_rows)
            problems = []
            if key not in expected:
                problems.append("not expected")
            elif bits != list(range(expected[key])):
                problems.append(f"{len(set(bits))} of {expected[key]} bits timed")
            unconstrained = [row["bit"] for row in group_rows if row["setup_ps"] == "unconstrained"]
            misrouted = [row["bit"] for row in group_rows if row["startpoint"].startswith("unexpected:")]
            timed = [row for row in group_rows if row["setup_ps"] != "unconstrained"]
            if unconstrained:
                problems.append(f"bits {' '.join(unconstrained[:8])} unconstrained")
            if misrouted:
                problems.append(f"bits {' '.join(misrouted[:8])} start elsewhere")
            if not timed:
                problems.append("no timed path")
                worst_setup = worst_hold = None
            else:
                worst_setup = min(timed, key=lambda row: float(row["setup_ps"]))
                worst_hold = min(timed, key=lambda row: float(row["hold_ps"]))
                if float(worst_setup["setup_ps"]) < 0:
                    problems.append(f"setup {worst_setup['setup_ps']} ps")
                hold = float(worst_hold["hold_ps"])
                if hold < 0:
                    problems.append(f"hold {worst_hold['hold_ps']} ps")
                elif bar is not None and corner == HOLD_BAR_CORNER and key[0] in INTERFACE and hold < bar:
                    problems.append(f"hold {worst_hold['hold_ps']} ps, under the {bar:.1f} ps bar")
            group, bus, source, target = key
            where = f"{source} to {target}".replace("port", "strip port")
            if group == "seam":
                where = f"copy {source} to {target}"
            elif group == "through":
                where = f"scan_en via copy {source}"
            line = f"{mode} {corner} {group:7s} {bus:8s} {where:24s} {len(group_rows):4d} paths"
            if worst_setup:
                line += (f", worst setup {float(worst_setup['setup_ps']):7.2f} ps (bit {worst_setup['bit']}),"
                         f" worst hold {float(worst_hold['hold_ps']):7.2f} ps (bit {worst_hold['bit']})")
                summary.append((mode, corner, group, bus, source, target, len(group_rows), worst_setup["setup_ps"], worst_setup["bit"],
                                worst_hold["hold_ps"], worst_hold["bit"]))
            if problems:
                faults += 1
                print(f"strip timing: FAIL, {line}: {', '.join(problems)}")
            else:
                print(f"strip timing: {line}")

    # Write the tables
    with open(os.path.join(options.dir, f"interface_paths_{mode}.tsv"), "w") as stream:
        stream.write("mode\tcorner\tgroup\tbus\tfrom\tto\tbit\tsetup_ps\thold_ps\tstartpoint\tendpoint\n")
        for row in rows:
            stream.write("\t".join([mode] + [row[name] for name in
                                   ("corner", "group", "bus", "from", "to", "bit", "setup_ps", "hold_ps", "startpoint", "endpoint")]) + "\n")
    with open(os.path.join(options.dir, f"summary_{mode}.tsv"), "w") as stream:
        stream.write("mode\tcorner\tgroup\tbus\tfrom\tto\tpaths\tworst_setup_ps\tsetup_bit\tworst_hold_ps\thold_bit\n")
        for row in summary:
            stream.write("\t".join(str(value) for value in row) + "\n")
    for port, reason in UNTIMED[mode].items():
        print(f"strip timing: {port} not timed in {mode}, {reason}")
    seams = sum(1 for row in rows if row["group"] == "seam")
    if faults:
        print(f"strip timing: FAIL, {faults} groups of paths fail in {mode}")
        return 1
    if not rows:
        print(f"strip timing: FAIL, no paths found in {mode}")
        return 1
    verdict = "no negative slack"
    if bar is not None:
        verdict += f", no interface path under {bar:.1f} ps of hold at {HOLD_BAR_CORNER}"
    print(f"strip timing: PASS in {mode}, {len(rows)} paths at {options.corners}, {seams} of them across the seams, {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
