#!/usr/bin/env python3
# Hand-off views manifest

import argparse
import hashlib
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def design_lines(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return [line for line in handle if not line.startswith("#")]


def library_name(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            found = re.match(r"\s*library\s*\(\s*(\S+?)\s*\)", line)
            if found:
                return found.group(1)
    return None


def view_mode(name, library):
    """The mode that a Liberty model or a constraints file serves, or - for any other view"""
    if name.endswith(".lib"):
        return "shift" if library and "_shift_" in library else "func"
    found = re.search(r"_(%s)\.sdc$" % "|".join(MODES), name)
    return found.group(1) if found else "-"


def main():
    parser = argparse.ArgumentParser(description="Write and check the manifest of the hand-off views")
    parser.add_argument("--views", required=True)
    parser.add_argument("--database", required=True, help="final database the views were written from")
    parser.add_argument("--database-def", required=True, help="DEF written from that database in the views session")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF that sign-off judges")
    parser.add_argument("--gds", required=True, help="final GDS that sign-off judges")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []

    def check(ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    for path in (args.views, args.database, args.database_def, args.def_file, args.gds, args.report):
        if not os.path.exists(path):
            print(f"FAIL  missing {path}")
            return 1

    # Read what sign-off judged
    with open(args.report) as handle:
        report = json.load(handle)
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        print(f"FAIL  {args.report} has no inputs section")
        return 1
    judged = {}
    for kind, path in (("DEF", args.def_file), ("GDS", args.gds)):
        matches = [key for key in inputs if os.path.normpath(os.path.abspath(key)) == os.path.normpath(os.path.abspath(path))]
        if len(matches) != 1:
            print(f"FAIL  sign-off's inputs do not name the final {kind} {path}")
            return 1
        judged[kind] = inputs[matches[0]]
    print(f"views: sign-off verdict {report.get('verdict')}, release bars {report.get('release')}")

    # Compare the final layout with what sign-off judged
    def_hash = sha256(args.def_file)
    gds_hash = sha256(args.gds)
    check(def_hash == judged["DEF"], f"final DEF is the one sign-off judged ({def_hash[:16]})")
    check(gds_hash == judged["GDS"], f"final GDS is the one sign-off judged ({gds_hash[:16]})")
    same_design = design_lines(args.database_def) == design_lines(args.def_file)
    check(same_design, "DEF written from the views' database equals the judged DEF, comment lines aside")

    # List every view with its mode, size and hash
    names = sorted(name for name in os.listdir(args.views)
                   if os.path.isfile(os.path.join(args.views, name)) and not name.endswith(".log")
                   and os.path.abspath(os.path.join(args.views, name)) != os.path.abspath(args.out))
    rows = []
    corners = {mode: set() for mode in MODES}
    for name in names:
        path = os.path.join(args.views, name)
        library = None
        if name.endswith(".lib"):
            library = library_name(path)
            check(library == name[:-len(".lib")], f"{name} holds the library {library}")
            corners[view_mode(name, library)].add((library or "").rsplit("_", 1)[-1])
        rows.append((name, view_mode(name, library), os.path.getsize(path), sha256(path)))

    # Check each mode's timing models
    for mode in MODES:
        found = ", ".join(sorted(corners[mode])) or "none"
        check(corners[mode] == set(CORNERS), f"{mode} timing models at {', '.join(CORNERS)}, found {found}")
    gds_views = [row for row in rows if row[0].endswith(".gds")]
    check(len(gds_views) == 1 and gds_views[0][3] == judged["GDS"], "GDS view is the GDS sign-off judged")
    check(len(rows) > 0, f"{len(rows)} view files listed")

    with open(args.out, "w") as table:
        table.write(f"# Hand-off views of {report.get('top')}, built from commit {args.commit}\n")
        table.write(f"# Database {os.path.basename(args.database)} {sha256(args.database)}\n")
        table.write(f"# Sign-off verdict {report.get('verdict')} on DEF {judged['DEF']} and GDS {judged['GDS']}\n")
        table.write("file\tmode\tbytes\tsha256\n")
        for name, mode, size, digest in rows:
            table.write(f"{name}\t{mode}\t{size}\t{digest}\n")
    print(f"views: manifest of {len(rows)} files in {args.out}")

    if failures:
        print(f"views: FAIL, {len(failures)} checks failed")
        return 1
    print("views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
