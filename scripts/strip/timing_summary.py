#!/usr/bin/env python3
"""Strip interface timing summary"""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

COPIES = 4
UNTIMED = {
    "clk": "the clock",
    "scan_en": "held low by case analysis in the functional mode",
    "scan_out": "constant while scan_en is low, so the functional model has no arc to it",
    "inst_id": "tied to the copy number",
}


def expected_paths(pins):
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
    return expected


def main():
    parser = argparse.ArgumentParser(description="Summarize and judge the strip's interface timing")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--dir", required=True, help="folder with paths_CORNER.tsv")
    parser.add_argument("--corners", default="SS TT FF")
    options = parser.parse_args()

    try:
        expected = expected_paths(options.pins)
    except (OSError, KeyError) as error:
        print(f"strip timing: FAIL, can't read {options.pins}: {error}")
        return 1

    # Read every corner's paths
    faults = 0
    rows = []
    summary = []
    for corner in options.corners.split():
        path = os.path.join(options.dir, f"paths_{corner}.tsv")
        try:
            with open(path) as stream:
                found = list(csv.DictReader(stream, delimiter="\t"))
        except OSError:
            print(f"strip timing: FAIL, {corner} did not run, no {path}")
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
                if float(worst_hold["hold_ps"]) < 0:
                    problems.append(f"hold {worst_hold['hold_ps']} ps")
            group, bus, source, target = key
            where = f"copy {source} to {target}" if group == "seam" else f"{source} to {target}".replace("port", "strip port")
            line = f"{corner} {group:6s} {bus:7s} {where:24s} {len(group_rows):4d} paths"
            if worst_setup:
                line += (f", worst setup {float(worst_setup['setup_ps']):7.2f} ps (bit {worst_setup['bit']}),"
                         f" worst hold {float(worst_hold['hold_ps']):7.2f} ps (bit {worst_hold['bit']})")
                summary.append((corner, group, bus, source, target, len(group_rows), worst_setup["setup_ps"], worst_setup["bit"],
                                worst_hold["hold_ps"], worst_hold["bit"]))
            if problems:
                faults += 1
                print(f"strip timing: FAIL, {line}: {', '.join(problems)}")
            else:
                print(f"strip timing: {line}")

    # Write the tables
    with open(os.path.join(options.dir, "interface_paths.tsv"), "w") as stream:
        stream.write("corner\tgroup\tbus\tfrom\tto\tbit\tsetup_ps\thold_ps\tstartpoint\tendpoint\n")
        for row in rows:
            stream.write("\t".join(row[name] for name in
                                   ("corner", "group", "bus", "from", "to", "bit", "setup_ps", "hold_ps", "startpoint", "endpoint")) + "\n")
    with open(os.path.join(options.dir, "summary.tsv"), "w") as stream:
        stream.write("corner\tgroup\tbus\tfrom\tto\tpaths\tworst_setup_ps\tsetup_bit\tworst_hold_ps\thold_bit\n")
        for row in summary:
            stream.write("\t".join(str(value) for value in row) + "\n")
    for port, reason in UNTIMED.items():
        print(f"strip timing: {port} not timed, {reason}")
    seams = sum(1 for row in rows if row["group"] == "seam")
    if faults:
        print(f"strip timing: FAIL, {faults} groups of paths fail")
        return 1
    print(f"strip timing: PASS, {len(rows)} paths at {options.corners}, {seams} of them across the seams, no negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
