#!/usr/bin/env python3
"""Clock latency of a block timing model, set to the register that the port budgets count from"""

import argparse
import re
import sys


def fail(message):
    print(f"views latency: FAIL {message}")
    sys.exit(1)


def read_reference(path, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if len(lines) != 2 or lines[0] != "corner\tregister\tearly_ps\tlate_ps":
        fail(f"{path} holds no reference table")
    fields = lines[1].split("\t")
    if len(fields) != 4 or fields[0] != corner:
        fail(f"unparsed line in {path}: {lines[1]}")
    try:
        return fields[1], float(fields[2]), float(fields[3])
    except ValueError:
        fail(f"unparsed line in {path}: {lines[1]}")


def find_values(text, start, end, edge):
    """The span and entries of an edge's table between start and end"""
    found = re.compile(edge + r"\([^)]*\)\s*\{\s*values\(\"([^\"]*)\"\)").search(text, start, end)
    if not found:
        fail(f"no {edge} table in the clock tree path at offset {start}")
    try:
        values = [float(value) for value in found.group(1).split(",")]
    except ValueError:
        fail(f"unparsed {edge} values: {found.group(1)}")
    return found.start(1), found.end(1), values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--reference", required=True, help="the views' table of the reference register's arrival")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--cell", default="kumquat_bsel")
    parser.add_argument("--pin", default="clk")
    args = parser.parse_args()
    register, early, late = read_reference(args.reference, args.corner)

    try:
        text = open(args.lib).read()
    except OSError as error:
        fail(f"cannot read {args.lib}: {error}")
    cell = text.find(f'cell ("{args.cell}")')
    if cell < 0:
        fail(f"no cell {args.cell} in {args.lib}")
    pin = text.find(f'pin("{args.pin}")', cell)
    if pin < 0:
        fail(f"no pin {args.pin} of {args.cell} in {args.lib}")
    pin_end = text.find("pin(", pin + 1)
    pin_end = len(text) if pin_end < 0 else pin_end

    # Collect the edits of both clock tree paths, then apply them from the back
    edits = []
    for kind, target in (("min", early), ("max", late)):
        start = text.find(f"timing_type : {kind}_clock_tree_path;", pin, pin_end)
        if start < 0:
            fail(f"no {kind}_clock_tree_path on {args.pin} in {args.lib}")
        end = text.find("timing()", start)
        end = pin_end if end < 0 or end > pin_end else end
        tables = [find_values(text, start, end, edge) for edge in ("cell_rise", "cell_fall")]
        first = tables[0][2][0]
        for table_start, table_end, values in tables:
            edits.append((table_start, table_end, ",".join(f"{value + target - first:.2f}" for value in values)))
        print(f"views latency: {kind} clock tree path at {args.corner}, rise at zero slew {first:.2f} ps "
              f"before, {target:.2f} ps after ({register})")
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    with open(args.lib, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
