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


def read_router_ports(path):
    ports = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0] != "port\tdirection\tslack_ps":
        fail(f"{path} has no port table")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("input", "output"):
            fail(f"unparsed line in {path}: {line}")
        if fields[2] != "none":
            try:
                ports[fields[0]] = (fields[1], float(fields[2]))
            except ValueError:
                fail(f"unparsed line in {path}: {line}")
    if not ports:
        fail(f"no timed port in {path}")
    return ports


def read_signoff_ports(path):
    """Worst hold slack in ps of each port in a sign-off timing table, inputs by start and outputs by end"""
    ports = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split("\t")
        if fields[:2] != ["slack", "min"] or len(fields) < 7:
            continue
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            fail(f"unparsed line in {path}: {line}")
        if fields[2] == "output hold":
            key, direction = fields[5], "output"
        elif fields[2] == "hold" and "/" not in fields[6]:
            key, direction = fields[6], "input"
        else:
            continue
        if key not in ports or slack < ports[key][1]:
            ports[key] = (direction, slack)
    if not ports:
        fail(f"no port hold in {path}")
    return ports


def compare_ports(router_path, signoff_path, tolerance, out):
    router = read_router_ports(router_path)
    signoff = read_signoff_ports(signoff_path)
    print(f"\nHold at FF by port, the router's reading at the ECO against sign-off's, in ps")
    missing = sorted(name for name, (direction, slack) in router.items()
                     if name not in signoff and re.match(r"(chain|result)_(in|out)\[", name))
    if missing:
        fail(f"sign-off times no hold at {len(missing)} bus ports that the router times, first {missing[0]}")
    rows = []
    for name in sorted(signoff):
        if name not in router:
            fail(f"the router times no hold at {name}, which sign-off times")
        rows.append((name, router[name][0], router[name][1], signoff[name][1], router[name][1] - signoff[name][1]))
    print(f"{'ports':<12} {'count':>6} {'router':>8} {'sign-off':>9} {'largest excess':>15} {'at':<20}")
    failed = []
    for direction in ("input", "output"):
        group = [row for row in rows if row[1] == direction]
        if not group:
            fail(f"no {direction} port is timed by both")
        worst = max(group, key=lambda row: row[4])
        print(f"{direction + 's':<12} {len(group):>6} {min(row[2] for row in group):>8.2f} "
              f"{min(row[3] for row in group):>9.2f} {worst[4]:>15.2f} {worst[0]:<20}")
        failed += [row for row in group if row[4] > tolerance]
    print(f"router and sign-off: the worst slack of each group; excess: router minus sign-off at one port")
    if out:
        with open(out, "w") as stream:
            stream.write("port\tdirection\trouter_ps\tsignoff_ps\texcess_ps\n")
            for row in rows:
                stream.write(f"{row[0]}\t{row[1]}\t{row[2]:.2f}\t{row[3]:.2f}\t{row[4]:.2f}\n")
        print(f"hold drift: ports written to {out}")
    if failed:
        worst = max(failed, key=lambda row: row[4])
        fail(f"the router reads {len(failed)} ports more than {tolerance:g} ps above sign-off, "
             f"worst {worst[0]} by {worst[4]:.2f} ps")
    print(f"PASS the router reads every port at most {tolerance:g} ps above sign-off")


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("steps", nargs="+", help="NAME=REPORT, in flow order")
    parser.add_argument("--near", type=float, default=30.0, help="endpoints with less slack than this at the earlier step")
    parser.add_argument("--out", help="TSV of the losses")
    parser.add_argument("--router-ports", help="the ECO's hold at FF by port")
    parser.add_argument("--signoff-timing", help="sign-off's timing table of the functional mode at FF")
    parser.add_argument("--port-tolerance", type=float, default=1.0, help="most that the router may read a port above sign-off, in ps")
    parser.add_argument("--ports-out", help="TSV of the port comparison")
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
    if args.router_ports or args.signoff_timing:
        if not (args.router_ports and args.signoff_timing):
            fail("give both --router-ports and --signoff-timing")
        compare_ports(args.router_ports, args.signoff_timing, args.port_tolerance, args.ports_out)


if __name__ == "__main__":
    main()
