#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


# LAYER MAP
def read_layer_map(properties_file):
    """Map (LEF layer, purpose) to (GDS layer, datatype) from the kit's layer properties."""
    try:
        text = open(properties_file).read()
    except OSError as error:
        sys.exit(f"macro_layouts: cannot read {properties_file}: {error}")
    layers = {}
    for number, datatype, name, purpose in re.findall(
            r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\w+)\s*</name>", text):
        layers[(name, purpose.lower())] = (int(number), int(datatype))
    if ("BOUNDARY", "drawing") not in layers:
        sys.exit(f"macro_layouts: {properties_file} has no BOUNDARY layer")
    return layers


# LEF ABSTRACTS
def read_macros(lef_file):
    """Return {name: macro} with the outline, pin shapes and obstructions in microns."""
    try:
        lines = open(lef_file).read().splitlines()
    except OSError as error:
        sys.exit(f"macro_layouts: cannot read {lef_file}: {error}")
    macros = {}
    macro = None
    pin = None
    section = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = {"name": words[1], "size": None, "pins": [], "obstructions": []}
            macros[macro["name"]] = macro
        elif macro is None:
            continue
        elif keyword == "END" and len(words) == 1:
            section = None
        elif keyword == "END" and pin is not None and words[1] == pin["name"]:
            pin = None
        elif keyword == "END" and words[1] == macro["name"]:
            macro = None
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
            sys.exit(f"macro_layouts: {lef_file}:{number}: an origin away from 0 0 is not drawn")
        elif keyword == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            macro["pins"].append(pin)
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword in ("PORT", "OBS"):
            section = keyword
        elif keyword == "LAYER" and section is not None:
            layer = words[1]
        elif keyword == "RECT" and section is not None:
            x1, y1, x2, y2 = (float(word) for word in words[-4:])
            points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
            if section == "PORT":
                pin["shapes"].append((layer, points))
            else:
                macro["obstructions"].append((layer, points))
        elif keyword in ("POLYGON", "VIA") and section is not None:
            sys.exit(f"macro_layouts: {lef_file}:{number}: {keyword} is not drawn")
    return macros


# DRAWING
def layer_index(layout, layers, name, purpose, source):
    if (name, purpose) not in layers:
        sys.exit(f"macro_layouts: {source}: layer {name} has no {purpose} datatype in the layer map")
    number, datatype = layers[(name, purpose)]
    return layout.layer(number, datatype)


def draw_macro(layout, cell, macro, layers, source):
    """Draw outline, pins with labels, and obstructions on their blockage datatype."""
    def polygon(points):
        return db.DPolygon([db.DPoint(x, y) for x, y in points])

    width, height = macro["size"]
    boundary = layer_index(layout, layers, "BOUNDARY", "drawing", source)
    cell.shapes(boundary).insert(db.DBox(0, 0, width, height))

    # Pin shapes go on drawing and pin datatypes, so that wires of the level
    # above join them. Each pin gets one label at the middle of its first shape.
    for pin in macro["pins"]:
        for position, (name, points) in enumerate(pin["shapes"]):
            shape = polygon(points)
            cell.shapes(layer_index(layout, layers, name, "drawing", source)).insert(shape)
            cell.shapes(layer_index(layout, layers, name, "pin", source)).insert(shape)
            if position == 0:
                centre = shape.bbox().center()
                label = db.DText(pin["name"], db.DTrans(centre.x, centre.y))
                cell.shapes(layer_index(layout, layers, name, "label", source)).insert(label)

    # Obstructions cover the pins of their layer. Drawn as metal they would
    # join every pin of the macro into one net, so they go on the blockage
    # datatype, which no connectivity rule of the kit reads.
    for name, points in macro["obstructions"]:
        cell.shapes(layer_index(layout, layers, name, "blockage", source)).insert(polygon(points))

    note = layer_index(layout, layers, "TEXT", "drawing", source)
    cell.shapes(note).insert(db.DText(f"{macro['name']} abstract from LEF", db.DTrans(width / 2, height / 2)))


def is_empty(cell):
    return cell.child_cells() == 0 and all(cell.shapes(index).is_empty() for index in cell.layout().layer_indexes())


# MAIN
def main():
    parser = argparse.ArgumentParser(
        description="Fills the empty macro cells of a merged GDS with layouts drawn from their LEF abstracts.")
    parser.add_argument("--gds", required=True, help="merged GDS of the level, left unchanged")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files that hold the macro abstracts")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--out", required=True, help="hand-off GDS")
    arguments = parser.parse_args()

    if os.path.abspath(arguments.out) == os.path.abspath(arguments.gds):
        sys.exit("macro_layouts: the hand-off GDS must not replace the merged GDS")
    layers = read_layer_map(arguments.layers)
    macros = {}
    sources = {}
    for lef_file in arguments.lef:
        for name, macro in read_macros(lef_file).items():
            macros[name] = macro
            sources[name] = lef_file

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        sys.exit(f"macro_layouts: cannot read {arguments.gds}: {error}")
    empty = sorted(cell.name for cell in layout.each_cell() if is_empty(cell))
    missing = [name for name in empty if name not in macros or macros[name]["size"] is None]
    if missing:
        sys.exit(f"macro_layouts: no LEF abstract for the empty cells {', '.join(missing)}")

    for name in empty:
        macro = macros[name]
        draw_macro(layout, layout.cell(name), macro, layers, sources[name])
        pins = sum(1 for pin in macro["pins"] if pin["use"] not in ("POWER", "GROUND"))
        supplies = len(macro["pins"]) - pins
        obstruction_layers = sorted({layer for layer, _ in macro["obstructions"]})
        print(f"Filled {name} from {os.path.basename(sources[name])}: {pins} signal pins, "
              f"{supplies} supply pins, obstructions on {' '.join(obstruction_layers) or 'no layer'}")

    left = [cell.name for cell in layout.each_cell() if is_empty(cell)]
    if left:
        sys.exit(f"macro_layouts: cells still empty: {', '.join(left)}")
    layout.write(arguments.out)
    print(f"Wrote {arguments.out}: {len(empty)} macro cells filled")


if __name__ == "__main__":
    main()
