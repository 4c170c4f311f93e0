#!/usr/bin/env python3
"""Macro power check"""

import argparse
import csv
import sys
import tomllib

# Power that the specification's IR-drop limit assumes for each macro, in mW
REQUIRED_MW = {
    "fakeram7_256x256": 3.0,
    "fakeram_256x128": 1.5,
}
MACRO_COUNT = {
    "fakeram7_256x256": 4,
    "fakeram_256x128": 3,
}


def fail(text):
    print(f"macro power: FAIL, {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--config", default="signoff/kumquat_bsel.toml", help="sign-off configuration with [power] macro_mw")
    args = parser.parse_args()

    # Read the power that sign-off adds to each macro
    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.config}: {error}")
    added = config.get("power", {}).get("macro_mw", {})
    print(f"macro power: added by {args.config}: " + ", ".join(f"{name} {added.get(name, 0.0)} mW" for name in REQUIRED_MW))

    # Read each macro's Liberty power at the workload
    try:
        with open(args.instances, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {args.instances}: {error}")
    if not rows or "cell" not in rows[0] or "total_w" not in rows[0]:
        fail(f"{args.instances} has no cell and total_w columns")

    # Compare each macro's counted power with its figure
    found = {name: 0 for name in REQUIRED_MW}
    low = 0
    for row in rows:
        cell = row["cell"]
        if cell not in REQUIRED_MW:
            continue
        found[cell] += 1
        try:
            liberty_mw = float(row["total_w"]) * 1000.0
        except ValueError:
            fail(f"unreadable power {row['total_w']!r} for {row['instance']}")
        counted_mw = liberty_mw + float(added.get(cell, 0.0))
        verdict = "ok" if counted_mw >= REQUIRED_MW[cell] else "LOW"
        if verdict == "LOW":
            low += 1
        print(f"{verdict:4} {row['instance']} ({cell}): Liberty {liberty_mw:.3f} mW + added "
              f"{float(added.get(cell, 0.0)):.3f} mW = {counted_mw:.3f} mW, at least {REQUIRED_MW[cell]:.1f} mW")

    # Refuse a table that lacks a macro
    for name, count in MACRO_COUNT.items():
        if found[name] != count:
            fail(f"{found[name]} instances of {name} in {args.instances}, not {count}")
    if low:
        fail(f"{low} macros count less than their figure")
    print("macro power: every macro counts at least its figure")


if __name__ == "__main__":
    main()
