#!/usr/bin/env python3
"""Group the worst setup paths of scripts/placed_paths.tcl by class.

A class is the unit that launches a path and the unit that captures it. For each
class the table gives the number of paths among the worst, the worst slack and
its path's cells, SLVT cells and wire share, and, with --other, the slack that a
second table (the same pairs timed on another layout) gives that path.
"""
import argparse
import sys


def read(path):
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in stream if line.strip()]
    except OSError as error:
        sys.exit(f"placed path classes: FAIL cannot read {path}: {error}")
    if not rows or "slack_ps" not in header:
        sys.exit(f"placed path classes: FAIL {path} holds no paths")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="table of scripts/placed_paths.tcl")
    parser.add_argument("--other", help="the same pairs timed on another layout")
    parser.add_argument("--other-name", default="other")
    options = parser.parse_args()

    rows = read(options.paths)
    other = {}
    if options.other:
        for row in read(options.other):
            other[(row["startpoint"], row["endpoint"])] = row
    classes = {}
    for row in rows:
        try:
            row["slack"] = float(row["slack_ps"])
        except ValueError:
            sys.exit(f"placed path classes: FAIL unparsed slack {row['slack_ps']!r} of {row['endpoint']}")
        key = f"{row['start_unit']} -> {row['end_unit']}"
        classes.setdefault(key, []).append(row)

    columns = ["class", "paths", "worst_ps", "cells", "slvt_cells", "wire_pct", f"{options.other_name}_ps",
               f"{options.other_name}_slvt", "start", "end"]
    print("\t".join(columns))
    for key, members in sorted(classes.items(), key=lambda item: min(row["slack"] for row in item[1])):
        worst = min(members, key=lambda row: row["slack"])
        pair = other.get((worst["startpoint"], worst["endpoint"]), {})
        print("\t".join([key, str(len(members)), f"{worst['slack']:.1f}", worst["cells"], worst["slvt_cells"],
                         worst["wire_pct"], pair.get("slack_ps", "-"), pair.get("slvt_cells", "-"),
                         worst["startpoint"], worst["endpoint"]]))


if __name__ == "__main__":
    main()
