#!/usr/bin/env python3
"""Timing model arc shift"""

import argparse
import csv
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def shift_values(line, shift):
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group()) + shift:g}", line)


def main():
    parser = argparse.ArgumentParser(description="Shift the arcs of one pin of a Liberty model")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--edits", required=True, help="table of pin, timing_type and shift_ps")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the edits
    with open(options.edits) as stream:
        edits = {(row["pin"], row["timing_type"]): float(row["shift_ps"]) for row in csv.DictReader(stream, delimiter="\t")}
    if not edits:
        print(f"arc shift: FAIL, no edits in {options.edits}")
        return 1

    # Add the shift to every value of the named arcs
    pin = None
    timing_type = None
    table = False
    shifted = {}
    lines = []
    with open(options.lib) as stream:
        for line in stream:
            found = re.match(r'\s*pin\("([^"]+)"\)', line)
            if found:
                pin = found.group(1)
            found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if found:
                timing_type = found.group(1)
            if re.match(r"\s*(%s)\s*\(" % "|".join(TABLES), line):
                table = (pin, timing_type) in edits
            elif table and re.match(r"\s*}", line):
                table = False
            elif table and "values" not in line and not line.lstrip().startswith('"'):
                table = False
            if table and ("values" in line or line.lstrip().startswith('"')):
                shift = edits[(pin, timing_type)]
                head, _, tail = line.partition("(") if "values" in line else ("", "", line)
                line = (head + "(" if head else "") + shift_values(tail, shift)
                shifted[(pin, timing_type)] = shifted.get((pin, timing_type), 0) + 1
            lines.append(line)

    missing = sorted(set(edits) - set(shifted))
    if missing:
        print(f"arc shift: FAIL, no arc {missing[0][1]} on pin {missing[0][0]} in {options.lib}")
        return 1
    with open(options.out, "w") as stream:
        stream.writelines(lines)
    for (name, kind), count in sorted(shifted.items()):
        print(f"arc shift: {name} {kind} moved by {edits[(name, kind)]:+g} ps on {count} table rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
