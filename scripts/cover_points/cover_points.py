#!/usr/bin/env python3
"""Cover points of the test plan, summed over the bench runs"""

import argparse
import itertools
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COVER_LINE = re.compile(r"^COVER (\S+) (.+) (\d+)$")


def expand(pattern):
    """Expand {a,b} and {m..n} groups of one line of the bin list."""
    parts = re.split(r"(\{[^}]*\})", pattern)
    choices = []
    for part in parts:
        if part.startswith("{"):
            body = part[1:-1]
            span = re.fullmatch(r"(-?\d+)\.\.(-?\d+)", body)
            if span:
                low, high = int(span.group(1)), int(span.group(2))
                step = 1 if high >= low else -1
                choices.append([str(n) for n in range(low, high + step, step)])
            else:
                choices.append(body.split(","))
        else:
            choices.append([part])
    return ["".join(combination) for combination in itertools.product(*choices)]


def read_bins(path):
    bins = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            bins.extend(expand(line))
    return bins


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", "_").replace("=", "-")


def bench_logs():
    """Run every bench run as tb/run.sh does and return the log of each."""
    runs = json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]
    print(f"cover points: running the bench's {len(runs)} runs", flush=True)
    status = subprocess.run(["tb/run.sh"], cwd=ROOT).returncode
    if status != 0:
        print(f"cover points: the bench exited with {status}")
    return {run: ROOT / "build/tb/bench" / f"{run_name(run)}.log" for run in runs}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bins", type=Path, default=ROOT / "scripts/cover_points/plan_bins.txt")
    parser.add_argument("--logs", type=Path, help="read the outputs in this folder instead of running the bench")
    options = parser.parse_args()

    problems = []
    if not options.bins.is_file():
        print(f"cover points: FAIL, no bin list {options.bins}")
        return 1
    plan = read_bins(options.bins)
    print(f"cover points: {len(plan)} bins in {options.bins}")

    if options.logs and not options.logs.is_dir():
        print(f"cover points: FAIL, no folder {options.logs}")
        return 1
    if options.logs:
        logs = {path.stem: path for path in sorted(options.logs.iterdir()) if path.is_file()}
    else:
        logs = bench_logs()
    if not logs:
        problems.append("no run output to read")

    # Read each run's verdict and cover lines
    totals = {name: 0 for name in plan}
    runs_hitting = {name: [] for name in plan}
    for run, path in logs.items():
        short = run_name(run).removeprefix("test-")
        if not path.is_file():
            problems.append(f"{run}: no output {path}")
            continue
        verdicts = []
        seen = set()
        for line in path.read_text(errors="replace").splitlines():
            if line in ("BENCH PASS", "BENCH FAIL"):
                verdicts.append(line)
            if not line.startswith("COVER"):
                continue
            match = COVER_LINE.match(line)
            if not match:
                problems.append(f"{run}: cannot read '{line}'")
                continue
            name = f"{match.group(1)} {match.group(2)}"
            if name not in totals:
                problems.append(f"{run}: bin '{name}' is not in the plan")
                continue
            if name in seen:
                problems.append(f"{run}: bin '{name}' printed twice")
            seen.add(name)
            hits = int(match.group(3))
            totals[name] += hits
            if hits:
                runs_hitting[name].append(short)
        if not verdicts:
            problems.append(f"{run}: no verdict")
        elif verdicts[-1] != "BENCH PASS":
            problems.append(f"{run}: {verdicts[-1]}")
        missing = [name for name in plan if name not in seen]
        for name in missing:
            problems.append(f"{run}: bin '{name}' missing from the output")
        print(f"cover points: {run}: {len(seen)} bins read, verdict {verdicts[-1] if verdicts else 'none'}")

    # Print the table by bin and name every bin without a hit
    width = max(len(name) for name in plan)
    print(f"\n{'Bin':{width}}  {'Hits':>7}  Runs")
    for name in plan:
        print(f"{name:{width}}  {totals[name]:7d}  {', '.join(runs_hitting[name]) or '-'}")
        if totals[name] == 0:
            problems.append(f"no hit: {name}")
    # Sum up each point
    print(f"\n{'Point':6}  {'Bins':>4}  {'Hit':>4}  {'Fewest':>6}  {'Hits':>8}  Runs")
    points = list(dict.fromkeys(name.split()[0] for name in plan))
    for point in points:
        names = [name for name in plan if name.split()[0] == point]
        runs = sorted({run for name in names for run in runs_hitting[name]})
        print(f"{point:6}  {len(names):4d}  {sum(1 for name in names if totals[name]):4d}  "
              f"{min(totals[name] for name in names):6d}  {sum(totals[name] for name in names):8d}  {', '.join(runs)}")
    reached = sum(1 for name in plan if totals[name] > 0)
    print(f"\ncover points: {reached} of {len(plan)} bins hit, points {' '.join(points)}")

    if problems:
        for problem in problems:
            print(f"cover points: {problem}")
        print("cover points: FAIL")
        return 1
    print("cover points: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
