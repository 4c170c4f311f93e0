#!/usr/bin/env python3
"""Compare the pins of two abstracts of the same block.

Two LEF abstracts hold the same pins when the macro has the same name, class,
origin and size, and every pin has the same direction, use and shapes (layer
and rectangle) in both. This is what lets either grade drop into the same place
of the strip. Every difference is listed, and any one fails the check.
"""
import argparse
import re
import sys


class Failure(Exception):
    pass


def read_abstract(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    macro = None
    header = {}
    pins = {}
    pin = None
    layer = None
    in_obs = False
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        if words[0] == "MACRO" and macro is None:
            macro = words[1]
        elif macro is None:
            continue
        elif words[0] in ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY") and pin is None and not in_obs:
            header[words[0]] = " ".join(words[1:])
        elif words[0] == "PIN" and pin is None:
            pin = words[1]
            if pin in pins:
                raise Failure(f"{path}:{number}: pin {pin} appears twice")
            pins[pin] = {"DIRECTION": None, "USE": None, "shapes": []}
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
            layer = None
        elif pin is not None and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0]] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise Failure(f"{path}:{number}: unparsed pin shape: {line}")
            try:
                box = tuple(round(float(value), 4) for value in words[1:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed pin shape: {line}")
            pins[pin]["shapes"].append((layer, box))
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
    if macro is None:
        raise Failure(f"{path}: no MACRO")
    if pin is not None:
        raise Failure(f"{path}: pin {pin} has no END")
    if not pins:
        raise Failure(f"{path}: no pins")
    for name, fields in pins.items():
        if not fields["shapes"]:
            raise Failure(f"{path}: pin {name} has no shape")
        fields["shapes"].sort()
    return macro, header, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the abstract that the other must match")
    parser.add_argument("other")
    options = parser.parse_args()
    try:
        first = read_abstract(options.reference)
        second = read_abstract(options.other)
    except Failure as failure:
        print(f"lef pins: FAIL {failure}")
        return 1

    differences = []
    if first[0] != second[0]:
        differences.append(f"macro {first[0]} against {second[0]}")
    for key in sorted(set(first[1]) | set(second[1])):
        if first[1].get(key) != second[1].get(key):
            differences.append(f"{key} {first[1].get(key)} against {second[1].get(key)}")
    for name in sorted(set(first[2]) - set(second[2])):
        differences.append(f"pin {name} is missing from {options.other}")
    for name in sorted(set(second[2]) - set(first[2])):
        differences.append(f"pin {name} is not in {options.reference}")
    for name in sorted(set(first[2]) & set(second[2])):
        for key in ("DIRECTION", "USE", "shapes"):
            if first[2][name][key] != second[2][name][key]:
                differences.append(f"pin {name}: {key} {first[2][name][key]} against {second[2][name][key]}")
    shapes = sum(len(fields["shapes"]) for fields in first[2].values())
    if differences:
        for line in differences[:20]:
            print(f"lef pins: FAIL {line}")
        if len(differences) > 20:
            print(f"lef pins: FAIL and {len(differences) - 20} more differences")
        return 1
    print(f"lef pins: PASS, {len(first[2])} pins with {shapes} shapes and the macro's "
          f"{first[1].get('SIZE', 'size')} match in {options.reference} and {options.other}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
