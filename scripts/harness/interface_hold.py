#!/usr/bin/env python3
"""Seam hold at the interface bar"""

import argparse
import sys

BUSES = ("chain", "result")
COPIES = 4


def main():
    parser = argparse.ArgumentParser(description="Fail where a seam of the harness keeps less hold slack than the bar")
    parser.add_argument("--summary", required=True, help="summary_CORNER.tsv of the harness")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--hold-bar", type=float, default=6.0, help="least hold slack in ps")
    options = parser.parse_args()
    bar = options.hold_bar
    prefix = "harness interface hold:"

    # Read the worst setup and hold of every bus and copy pair
    try:
        with open(options.summary) as stream:
            lines = [line.rstrip("\n") for line in stream if line.strip()]
    except OSError as error:
        print(f"{prefix} FAIL, no {options.corner} timing to judge: {error}")
        return 1
    seams = {}
    faults = 0
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            bus, source, target, corner, _, _, hold, bit = fields
            hold = float(hold)
            key = (bus, int(source), int(target))
        except ValueError:
            print(f"{prefix} FAIL, unparsed line {number} of {options.summary}: {line}")
            faults += 1
            continue
        if corner != options.corner:
            print(f"{prefix} FAIL, line {number} of {options.summary} is timed at {corner}, not {options.corner}")
            faults += 1
            continue
        seams[key] = (hold, bit)

    # Judge each seam, every one of which must be there
    expected = [(bus, copy, copy + 1) for bus in BUSES for copy in range(COPIES - 1)]
    for key in expected:
        bus, source, target = key
        if key not in seams:
            print(f"{prefix} FAIL, {bus} copy {source} to {target} is missing from {options.summary}")
            faults += 1
            continue
        hold, bit = seams[key]
        line = f"{options.corner} {bus:6s} copy {source} to {target}, worst hold {hold:7.2f} ps (bit {bit})"
        if hold < bar:
            print(f"{prefix} FAIL, {line}, under the {bar:.1f} ps bar")
            faults += 1
        else:
            print(f"{prefix} {line}")
    extra = sorted(set(seams) - set(expected))
    for bus, source, target in extra:
        print(f"{prefix} FAIL, {bus} copy {source} to {target} is no seam of the harness")
        faults += 1

    if faults:
        print(f"{prefix} FAIL at {options.corner}, {faults} seams or lines fail")
        return 1
    worst = min(seams.items(), key=lambda item: item[1][0])
    (bus, source, target), (hold, bit) = worst
    print(f"{prefix} PASS, no interface path under {bar:.1f} ps of hold at {options.corner}, "
          f"worst {hold:.2f} ps ({bus} copy {source} to {target}, bit {bit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
