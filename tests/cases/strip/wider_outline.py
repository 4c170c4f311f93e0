#!/usr/bin/env python3
"""Block outline one site wider"""

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "strip"))
from gds import BLOCK, layer_map, outline_layers  # noqa: E402

SITE_WIDTH = 0.054


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the block's layout with a wider outline")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Widen the outline shape by one site to the east
    layers = layer_map(options.lyt)
    layout = db.Layout()
    layout.read(options.gds)
    cell = layout.cell(BLOCK)
    names = outline_layers(layout, cell, layers)
    if not names:
        print("wider outline: no outline layer to widen")
        return 1
    for name in names:
        index = layout.find_layer(*layers[name])
        shapes = cell.shapes(index)
        box = cell.bbox(index)
        shapes.clear()
        shapes.insert(db.Box(box.left, box.bottom, box.right + round(SITE_WIDTH / layout.dbu), box.top))
        print(f"wider outline: {name} now {cell.dbbox(index)}")
    layout.write(options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
