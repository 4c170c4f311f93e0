#!/usr/bin/env python3
"""Scan output slack from sign-off's timing tables"""

import argparse
import os
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
WIDTH = 16

parser = argparse.ArgumentParser(description="Worst setup and hold at scan_out in each mode and corner")
parser.add_argument("--signoff", required=True, help="sign-off output folder")
parser.add_argument("--table", help="a sta.tsv to read in place of every mode and corner, for a case")
parser.add_argument("--out", required=True)
options = parser.parse_args()

# Read each table's slack rows that end at a scan_out bit
failures = []
rows = []
for mode in MODES:
    for corner in CORNERS:
        path = options.table or os.path.join(options.signoff, "timing", mode, corner, "sta.tsv")
        if not os.path.isfile(path):
            failures.append(f"no timing table {path}")
            continue
        worst = {}
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7 or not fields[5].startswith("scan_out["):
                continue
            kind = {"max": "setup", "min": "hold"}.get(fields[1])
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                failures.append(f"{path}:{number}: unparsed slack '{fields[4]}'")
                continue
            if kind is None:
                failures.append(f"{path}:{number}: unknown check '{fields[1]}'")
                continue
            entry = worst.setdefault(kind, {"bits": set(), "slack": None})
            entry["bits"].add(fields[5])
            if entry["slack"] is None or slack < entry["slack"][0]:
                entry["slack"] = (slack, fields[5], fields[6])
        for kind in ("setup", "hold"):
            entry = worst.get(kind)
            if entry is None or len(entry["bits"]) != WIDTH:
                count = 0 if entry is None else len(entry["bits"])
                failures.append(f"{mode} {corner} {kind}: {count} of {WIDTH} scan_out bits timed")
                continue
            slack, endpoint, start = entry["slack"]
            rows.append((mode, corner, kind, slack, endpoint, start))
            print(f"scan out slack: {mode:5s} {corner} {kind:5s} {slack:9.1f} ps at {endpoint} from {start}")
            if slack < 0:
                failures.append(f"{mode} {corner} {kind} at {endpoint} is {slack:.1f} ps")
            if not start.startswith("scan_out_register_"):
                failures.append(f"{mode} {corner} {kind} at {endpoint} starts at {start}, not at a scan_out register")

# Write the table and give the verdict
with open(options.out, "w") as stream:
    stream.write("mode\tcorner\tcheck\tslack_ps\tendpoint\tstartpoint\n")
    for row in rows:
        stream.write("\t".join([row[0], row[1], row[2], f"{row[3]:.1f}", row[4], row[5]]) + "\n")
for failure in failures:
    print(f"scan out slack: FAIL, {failure}")
if failures:
    sys.exit(1)
print("scan out slack: PASS")
