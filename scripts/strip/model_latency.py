#!/usr/bin/env python3
"""Clock latency of a block timing model"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Print the early and late clock latency that a timing model gives its clock pin")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--cell", default="kumquat_bsel")
    parser.add_argument("--pin", default="clk")
    options = parser.parse_args()

    # Find the clock pin's clock tree path groups
    try:
        with open(options.lib) as stream:
            text = stream.read()
    except OSError as error:
        print(f"model latency: FAIL, {error}", file=sys.stderr)
        return 1
    cell = text.find(f'cell ("{options.cell}")')
    pin = text.find(f'pin("{options.pin}")', cell)
    end = text.find("pin(", pin + 1)
    if cell < 0 or pin < 0:
        print(f"model latency: FAIL, no pin {options.pin} of {options.cell} in {options.lib}", file=sys.stderr)
        return 1

    # Take the rising edge at zero input slew, the first entry of each table
    latency = {}
    for kind in ("min", "max"):
        found = re.search(kind + r'_clock_tree_path\s*;.*?cell_rise\([^)]*\)\s*\{\s*values\("\s*([-\d.]+)', text[pin:end], re.S)
        if not found:
            print(f"model latency: FAIL, no {kind}_clock_tree_path on {options.pin}", file=sys.stderr)
            return 1
        latency[kind] = float(found.group(1))
    print(f"{latency['min']:.2f} {latency['max']:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
