#!/usr/bin/env python3
"""Hold slack lost from one step of the flow to the next"""

import argparse
import re
import statistics
import sys

LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def fail(message):
    print(f"hold drift: FAIL {message}")
    sys.exit(1)


def read_report(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    table = False
    for line in lines:
        if line.startswith("-----"):
            table = True
            continue
        if not table or not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            fail(f"unparsed line in {path}: {line}")
        slacks[match.group(1)] = float(match.group(5))
    if not slacks:
        fail(f"no endpoints in {path}")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("steps", nargs="+", help="NAME=REPORT, in flow order")
    parser.add_argument("--near", type=float, default=30.0, help="endpoints with less slack than this at the earlier step")
    parser.add_argument("--out", help="TSV of the losses")
    args = parser.parse_args()
    steps = []
    for step in args.steps:
        if "=" not in step:
            fail(f"give a step as NAME=REPORT, not {step}")
        name, path = step.split("=", 1)
        steps.append((name, read_report(path)))
        print(f"hold drift: {name}, {len(steps[-1][1])} endpoints under 60 ps from {path}")
    if len(steps) < 2:
        fail("give at least two steps")

    rows = []
    print(f"\nLoss of hold slack at FF, in ps, over endpoints under {args.near:g} ps at the earlier step")
    print(f"{'from':<20} {'to':<20} {'ends':>6} {'left':>6} {'mean':>7} {'median':>7} {'90 %':>7} {'99 %':>7} {'worst':>7}")
    for (first_name, first), (second_name, second) in zip(steps, steps[1:]):
        near = [pin for pin, slack in first.items() if slack < args.near]
        losses = [first[pin] - second[pin] for pin in near if pin in second]
        gone = len(near) - len(losses)
        if not losses:
            fail(f"no endpoint of {first_name} is found at {second_name}")
        row = (first_name, second_name, len(losses), gone, statistics.mean(losses), statistics.median(losses),
               percentile(losses, 0.90), percentile(losses, 0.99), max(losses))
        rows.append(row)
        print(f"{row[0]:<20} {row[1]:<20} {row[2]:>6} {row[3]:>6} " + " ".join(f"{value:>7.2f}" for value in row[4:]))
    print("\nends: endpoints found at both steps; left: endpoints above 60 ps at the later step, which gained")
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("from\tto\tends\tleft\tmean\tmedian\tp90\tp99\tworst\n")
            for row in rows:
                stream.write("\t".join(str(value) if isinstance(value, (int, str)) else f"{value:.2f}" for value in row) + "\n")
        print(f"hold drift: written to {args.out}")


if __name__ == "__main__":
    main()
