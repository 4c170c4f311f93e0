#!/usr/bin/env python3
"""Strip layout and block GDS against the abstract"""

import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_layout import BLOCK, COPIES, Unparsed, read_block_lef  # noqa: E402

TOP = "kumquat_strip"
OUTLINE_LAYERS = ("BOUNDARY", "DIEAREA")


def layer_map(path):
    """Return {name: (layer, datatype)} from the kit's KLayout technology."""
    with open(path) as stream:
        text = stream.read()
    for body in re.findall(r"<layer-map>\s*layer_map\((.*?)\)\s*</layer-map>", text, re.S):
        entries = re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", body)
        if entries:
            return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}
    raise Unparsed(f"no layer map in {path}")


def boxes(cell, index):
    found = []
    for shape in cell.shapes(index).each():
        if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
            found.append(shape.bbox())
        elif not shape.is_text():
            found.append(None)
    return found


def outline_layers(layout, cell, layers):
    found = []
    for name in OUTLINE_LAYERS:
        index = layout.find_layer(*layers[name]) if name in layers else None
        if index is not None and not cell.shapes(index).is_empty():
            found.append(name)
    return found


def check_block(layout, cell, size, pins, layers, scale):
    width, height = (value * scale for value in size)
    faults = []

    # Compare the outline
    outline = db.Box(0, 0, width, height)
    carriers = outline_layers(layout, cell, layers)
    for name in carriers:
        found = boxes(cell, layout.find_layer(*layers[name]))
        if found != [outline]:
            shown = " ".join(str(box.to_dtype(layout.dbu)) if box else "a polygon" for box in found)
            faults.append(("outline", f"{name} holds {shown} um, expected the box {outline.to_dtype(layout.dbu)} um"))
    if not carriers:
        faults.append(("outline", f"no shape on {' or '.join(OUTLINE_LAYERS)}"))
    if cell.bbox() != outline:
        faults.append(("outline", f"cell bounding box {cell.dbbox()} um against the abstract's {size[0] / 1000} x {size[1] / 1000} um"))
    if not any(kind == "outline" for kind, _ in faults):
        on = ", ".join(f"{name} {layers[name][0]}/{layers[name][1]}" for name in carriers)
        print(f"strip gds outline: PASS, {BLOCK} spans {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um in its bounding box "
              f"and on {on}, as the abstract does")

    # Compare the pin shapes and labels
    expected = Counter()
    for pin in pins.values():
        for layer, rect in pin["shapes"]:
            expected[(layer, db.Box(*(value * scale for value in rect)))] += 1
    drawn = Counter()
    labels = []
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        if name.endswith(".PIN"):
            for box in boxes(cell, index):
                drawn[(name[:-len(".PIN")], box)] += 1
        elif name.endswith(".LABEL"):
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    labels.append((name[:-len(".LABEL")], shape.text.string, shape.text.trans.disp))
    missing = expected - drawn
    extra = drawn - expected
    for (layer, box), _ in list(missing.items())[:10]:
        faults.append(("pins", f"abstract pin shape {layer} {box} is not drawn on {layer}.PIN"))
    for (layer, box), _ in list(extra.items())[:10]:
        faults.append(("pins", f"{layer}.PIN shape {box} is in no abstract pin"))
    if missing or extra:
        faults.append(("pins", f"{sum(missing.values())} abstract pin shapes missing and {sum(extra.values())} extra in the GDS"))
    labelled = set()
    for layer, text, point in labels:
        pin = pins.get(text)
        inside = pin and any(shape_layer == layer and db.Box(*(value * scale for value in rect)).contains(point)
                             for shape_layer, rect in pin["shapes"])
        if inside:
            labelled.add(text)
        else:
            faults.append(("labels", f"label '{text}' on {layer}.LABEL at {point} is on no shape of that pin"))
    for name in sorted(set(pins) - labelled)[:10]:
        faults.append(("labels", f"pin {name} has no label on its shape"))
    if len(set(pins) - labelled):
        faults.append(("labels", f"{len(set(pins) - labelled)} pins without a label"))
    if not any(kind == "pins" for kind, _ in faults):
        print(f"strip gds pins: PASS, all {sum(expected.values())} pin shapes of the abstract are drawn on the "
              f"layers' PIN datatype at the same place, none extra")
    if not any(kind == "labels" for kind, _ in faults):
        print(f"strip gds labels: PASS, {len(labels)} labels name {len(labelled)} pins, each on its own pin shape and layer")

    # Report what stands on datatype 16
    census = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 16:
            census[f"{info.layer}/16"] += sum(1 for _ in cell.begin_shapes_rec(index).each())
    pin_types = sorted({f"{layers[name][1]}" for name in layers if re.fullmatch(r"M\d+\.PIN", name)})
    label_types = sorted({f"{layers[name][1]}" for name in layers if re.fullmatch(r"M\d+\.LABEL", name)})
    print(f"strip gds datatypes: {sum(census.values())} shapes on datatype 16{' ' + str(dict(census)) if census else ''}, "
          f"pins on datatype {' '.join(pin_types)} and labels on {' '.join(label_types)}, as the kit's layer map gives")

    # Keep all drawn metal but the chain and result pins off the west and east edges
    edge_faults = 0
    edge_shapes = Counter()
    for name, (number, datatype) in layers.items():
        if not re.fullmatch(r"[MV]\d+", name):
            continue
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for side, strip in (("west", db.Box(0, 0, 1, height)), ("east", db.Box(width - 1, 0, width, height))):
            metal = db.Region(cell.begin_shapes_rec_touching(index, strip)) & db.Region(strip)
            allowed = db.Region()
            for pin in pins.values():
                for layer, rect in pin["shapes"]:
                    box = db.Box(*(value * scale for value in rect))
                    if layer == name and box.overlaps(strip):
                        allowed.insert(box & strip)
            stray = metal - allowed
            edge_shapes[side] += (metal & allowed).merged().count()
            if not stray.is_empty():
                edge_faults += 1
                faults.append(("edges", f"{stray.merged().count()} shapes on {name} reach the {side} edge "
                                        f"outside the pins, first at {stray.merged().bbox()}"))
    if not edge_faults:
        print(f"strip gds edges: PASS, the only drawn metal at the west and east edges is the pin metal "
              f"({edge_shapes['west']} shapes west, {edge_shapes['east']} east)")
    return faults


def build_strip(layout, cell, size, layers, scale, path):
    width, height = (value * scale for value in size)
    top = layout.create_cell(TOP)
    for copy in range(COPIES):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Trans.R0, copy * width, 0)))
    outline = next(iter(outline_layers(layout, cell, layers)), None)
    if outline:
        top.shapes(layout.find_layer(*layers[outline])).insert(db.Box(0, 0, COPIES * width, height))
    layout.write(path)

    # Read the strip back
    faults = []
    strip = db.Layout()
    strip.read(path)
    tops = [item.name for item in strip.top_cells()]
    if tops != [TOP]:
        return [("strip", f"top cells {tops}, expected {TOP}")]
    top = strip.cell(TOP)
    placed = sorted((instance.trans.disp.x, instance.trans.rot, instance.trans.is_mirror(), strip.cell(instance.cell_index).name)
                    for instance in top.each_inst())
    wanted = [(copy * width, 0, False, BLOCK) for copy in range(COPIES)]
    offsets = sorted(instance.trans.disp.y for instance in top.each_inst())
    if placed != wanted or offsets != [0] * COPIES:
        faults.append(("strip", f"instances {placed} at y {offsets}, expected {wanted} at y 0"))
    if top.bbox() != db.Box(0, 0, COPIES * width, height):
        faults.append(("strip", f"strip spans {top.dbbox()}, expected 0 0 {COPIES * size[0] / 1000} {size[1] / 1000} um"))
    if not faults:
        print(f"strip gds: PASS, {path} places {BLOCK} {COPIES} times, R0 at x = N x {size[0] / 1000:.3f} um, "
              f"{COPIES * size[0] / 1000:.3f} x {size[1] / 1000:.3f} um{f' with its outline on {outline}' if outline else ''}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Stream the strip and check the block GDS against the abstract")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the layer map, the abstract and the block's layout
    try:
        layers = layer_map(options.lyt)
        size, pins, _ = read_block_lef(options.lef)
        layout = db.Layout()
        layout.read(options.gds)
    except (OSError, Unparsed, RuntimeError) as error:
        print(f"strip gds: FAIL, can't read the views: {error}")
        return 1
    cell = layout.cell(BLOCK)
    if cell is None or [item.name for item in layout.top_cells()] != [BLOCK]:
        print(f"strip gds: FAIL, {options.gds} has top cells {[item.name for item in layout.top_cells()]}, expected {BLOCK}")
        return 1
    scale = 0.001 / layout.dbu
    if abs(scale - round(scale)) > 1e-9:
        print(f"strip gds: FAIL, database unit {layout.dbu} um is no fraction of 1 nm")
        return 1
    scale = round(scale)
    print(f"strip gds: {options.gds}, unit {layout.dbu} um, {layout.cells()} cells, layer map of {len(layers)} names")

    # Check the block, then build the strip
    faults = check_block(layout, cell, size, pins, layers, scale)
    faults += build_strip(layout, cell, size, layers, scale, options.out)
    for kind, message in faults:
        print(f"strip gds {kind}: FAIL, {message}")
    print(f"strip gds: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
