#!/usr/bin/env python3
"""Timing model agreement"""

import argparse
import csv
import sys


# Columns that are no part of a bit's name
FIGURES = ("corner", "setup_ps", "hold_ps", "startpoint", "endpoint")


def read_bits(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    return {tuple(value for column, value in row.items() if column not in FIGURES): row for row in rows}


def main():
    parser = argparse.ArgumentParser(description="Compare model timing of the harness with flat timing")
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest difference in ps")
    options = parser.parse_args()

    # Pair each interface bit of both runs
    flat = read_bits(options.flat)
    model = read_bits(options.model)
    if not flat:
        print(f"model comparison: FAIL, no bits in {options.flat}")
        return 1
    missing = sorted(set(flat) ^ set(model))
    worst = {}
    faults = len(missing)
    for key in missing[:10]:
        print(f"model comparison: FAIL, {' '.join(key)} is timed in only one run")

    # Compare setup and hold slack bit by bit
    for key in sorted(set(flat) & set(model)):
        for check in ("setup_ps", "hold_ps"):
            difference = float(model[key][check]) - float(flat[key][check])
            group = key[:-1] + (check,)
            if group not in worst or abs(difference) > abs(worst[group][0]):
                worst[group] = (difference, key[-1])
            if abs(difference) > options.limit:
                faults += 1
    corner = next(iter(flat.values()))["corner"]
    for (bus, *copies, check), (difference, bit) in sorted(worst.items()):
        print(f"model comparison: {corner} {bus:6s} copy {' to '.join(copies)} {check[:-3]:5s} "
              f"largest difference {difference:+.2f} ps (bit {bit})")
    if faults:
        print(f"model comparison: FAIL at {corner}, {faults} bits beyond {options.limit} ps or unpaired")
        return 1
    print(f"model comparison: PASS at {corner}, every bit within {options.limit} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
