#!/usr/bin/env python3
"""Abstract of a hardened level against its GDS."""

import argparse
import re
import sys
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}


class Fault(Exception):
    pass


# LEF
def lef_tokens(path):
    """Tokens of a LEF file with their line numbers, comments removed."""
    tokens = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = re.sub(r'#.*$', "", line) if '"' not in line else line
        tokens += [(token, number) for token in re.findall(r'"[^"]*"|;|[^\s;]+', line)]
    return tokens


def read_statement(tokens, position):
    """Words of one statement up to its semicolon, and the next position."""
    words = []
    while position < len(tokens) and tokens[position][0] != ";":
        words.append(tokens[position][0])
        position += 1
    if position == len(tokens):
        raise Fault(f"line {tokens[position - 1][1]}: statement '{' '.join(words[:4])}' has no semicolon")
    return words, position + 1


def read_geometry(tokens, position, path):
    """Shapes of a PORT or OBS block as {layer: [polygon as a list of points]}."""
    shapes = {}
    layer = None
    while True:
        word, line = tokens[position]
        if word == "END":
            return shapes, position + 1
        words, position = read_statement(tokens, position)
        if words[0] == "LAYER":
            layer = words[1]
            shapes.setdefault(layer, [])
        elif words[0] in ("RECT", "POLYGON"):
            numbers = words[1:]
            if numbers[:1] == ["MASK"]:
                numbers = numbers[2:]
            try:
                values = [float(value) for value in numbers]
            except ValueError:
                raise Fault(f"{path} line {line}: {words[0]} with '{' '.join(numbers)}' does not parse")
            if layer is None or (words[0] == "RECT" and len(values) != 4) or len(values) % 2 or len(values) < 4:
                raise Fault(f"{path} line {line}: {words[0]} does not parse")
            if words[0] == "RECT":
                x1, y1, x2, y2 = values
                values = [x1, y1, x2, y1, x2, y2, x1, y2]
            shapes[layer].append(list(zip(values[0::2], values[1::2])))
        elif words[0] in ("WIDTH", "SPACING", "DESIGNRULEWIDTH", "CLASS"):
            continue
        else:
            raise Fault(f"{path} line {line}: '{words[0]}' in a shape list is not read by this check")


def read_lef(path, cell):
    """Size, pins and obstructions of one macro."""
    try:
        return read_macro(path, cell)
    except IndexError:
        raise Fault(f"{path}: the file ends inside macro {cell}")
    except Fault as fault:
        if str(fault).startswith(str(path)):
            raise
        raise Fault(f"{path} {fault}")


def read_macro(path, cell):
    tokens = lef_tokens(path)
    start = next((index for index, (word, _) in enumerate(tokens[:-1])
                  if word == "MACRO" and tokens[index + 1][0] == cell), None)
    if start is None:
        raise Fault(f"{path}: no macro {cell}")
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obs": {}}
    position = start + 2
    while True:
        if position >= len(tokens):
            raise Fault(f"{path}: macro {cell} has no END")
        word, line = tokens[position]
        if word == "END" and tokens[position + 1][0] == cell:
            return macro
        if word == "PIN":
            name = tokens[position + 1][0]
            pin = {"use": "SIGNAL", "direction": None, "shapes": {}}
            position += 2
            while not (tokens[position][0] == "END" and tokens[position + 1][0] == name):
                if tokens[position][0] == "PORT":
                    shapes, position = read_geometry(tokens, position + 1, path)
                    for layer, polygons in shapes.items():
                        pin["shapes"].setdefault(layer, []).extend(polygons)
                    continue
                words, position = read_statement(tokens, position)
                if words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "DIRECTION":
                    pin["direction"] = words[1]
            macro["pins"][name] = pin
            position += 2
        elif word == "OBS":
            shapes, position = read_geometry(tokens, position + 1, path)
            for layer, polygons in shapes.items():
                macro["obs"].setdefault(layer, []).extend(polygons)
        else:
            words, position = read_statement(tokens, position)
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise Fault(f"{path} line {line}: SIZE does not parse")
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))


# layer map
def read_map(path):
    """GDS layer and datatype of each purpose of every routing layer."""
    layers = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4:
            raise Fault(f"{path} line {number} does not parse")
        name, purposes, layer, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
        if name == "NAME":
            owner, _, kind = fields[1].partition("/")
            if kind == "PIN":
                layers.setdefault(owner, {})["text"] = (layer, datatype)
            continue
        entry = layers.setdefault(name, {})
        if "NET" in purposes:
            entry["drawn"] = (layer, datatype)
        elif purposes == ["PIN", "LEFPIN"]:
            entry["pin"] = (layer, datatype)
        elif "FILL" in purposes:
            entry["fill"] = (layer, datatype)
    return {name: entry for name, entry in layers.items() if {"drawn", "pin", "text"} <= set(entry)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--map", required=True, help="the platform's LEF to GDS layer map")
    parser.add_argument("--black-box", action="append", default=[], metavar="LEF",
                        help="abstract of a macro placed as an empty cell, whose pins and obstructions count as drawn")
    args = parser.parse_args()

    import klayout.db as db

    for path in [args.lef, args.gds, args.map] + args.black_box:
        if not Path(path).is_file():
            print(f"FAIL {path}: missing")
            return 1
    try:
        print(f"reading {args.lef}")
        macro = read_lef(args.lef, args.cell)
        layers = read_map(args.map)
    except Fault as fault:
        print(f"FAIL {fault}")
        return 1
    if not macro["size"]:
        print(f"FAIL {args.lef}: no SIZE")
        return 1
    if not layers:
        print(f"FAIL {args.map}: no routing layer with drawing, pin and label purposes")
        return 1
    failed = []

    print(f"reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.cell)
    if top is None or [cell.name for cell in layout.top_cells()] != [args.cell]:
        print(f"FAIL {args.gds}: the top cell is not {args.cell} alone")
        return 1
    unit = 1 / layout.dbu

    def region(polygons):
        result = db.Region()
        for points in polygons:
            result.insert(db.Polygon([db.Point(round(x * unit), round(y * unit)) for x, y in points]))
        return result.merged()

    def shapes(pair, near=None):
        index = layout.find_layer(*pair)
        if index is None:
            return db.Region()
        if near is None:
            return db.Region(top.shapes(index)).merged()
        return db.Region(top.begin_shapes_rec_touching(index, near.bbox())).merged()

    # Flattening every cell of a large level takes minutes, so each instance
    # counts first by its box on the layer, and only boxes that stick out of
    # the cover are flattened.
    def uncovered(pair, covered):
        index = layout.find_layer(*pair)
        if index is None:
            return db.Region()
        missing = db.Region(top.shapes(index)) - covered
        boxes = db.Region()
        for instance in top.each_inst():
            box = instance.bbox(index)
            if not box.empty():
                boxes.insert(box)
        for suspect in (boxes - covered).merged().each():
            near = db.Region(suspect)
            missing += (db.Region(top.begin_shapes_rec_touching(index, suspect.bbox())) & near) - covered
        return missing.merged()

    def area(shape_region):
        return shape_region.area() / unit ** 2

    # outline
    width, height = macro["size"]
    origin = macro["origin"]
    outline = db.Box(round(-origin[0] * unit), round(-origin[1] * unit),
                     round((width - origin[0]) * unit), round((height - origin[1]) * unit))
    print(f"abstract: {width} x {height} um, {len(macro['pins'])} pins, obstructions on {len(macro['obs'])} layers")
    unknown = sorted({layer for pin in macro["pins"].values() for layer in pin["shapes"]} | set(macro["obs"]))
    unknown = [layer for layer in unknown if layer not in layers]
    if unknown:
        failed.append(f"the abstract uses layers that the map does not route: {' '.join(unknown)}")

    # black boxes placed as empty cells
    hidden = {}
    for path in args.black_box:
        name = re.search(r"^MACRO\s+(\S+)", Path(path).read_text(), re.M)
        if not name:
            failed.append(f"{path}: no macro")
            continue
        box = read_lef(path, name.group(1))
        instances = [instance for instance in top.each_inst() if instance.cell.name == name.group(1)]
        if not instances:
            failed.append(f"no instance of {name.group(1)} in {args.gds}")
        for instance in instances:
            if not instance.cell.is_empty() or instance.cell.child_cells():
                failed.append(f"{name.group(1)} holds layout, not an empty black box")
            for source in [box["obs"]] + [pin["shapes"] for pin in box["pins"].values()]:
                for layer, polygons in source.items():
                    hidden.setdefault(layer, db.Region()).insert(
                        region(polygons).transformed(instance.cplx_trans))
        print(f"black box {name.group(1)}: {len(instances)} instances, its pins and obstructions count as drawn")

    # pins on their layers and places
    checked = 0
    labels = {}
    for layer, purposes in layers.items():
        index = layout.find_layer(*purposes["text"])
        for shape in top.shapes(index).each() if index is not None else []:
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((layer, shape.text_pos))
    pin_shapes = {layer: shapes(purposes["pin"]) for layer, purposes in layers.items()}
    for name, pin in sorted(macro["pins"].items()):
        if not pin["shapes"]:
            failed.append(f"pin {name} has no shape")
            continue
        for layer, polygons in pin["shapes"].items():
            if layer not in layers:
                continue
            wanted = region(polygons)
            drawn = shapes(layers[layer]["drawn"], near=wanted) & wanted
            missing = wanted - pin_shapes[layer]
            if not missing.is_empty():
                failed.append(f"pin {name}: {area(missing):.3f} um2 of its {layer} shape is not a pin shape "
                              f"in the GDS, near {missing.bbox().to_dtype(layout.dbu)}")
            if not (wanted - drawn).is_empty():
                failed.append(f"pin {name}: its {layer} shape is not drawn in {layer}")
            checked += 1
        placed = [position for layer, position in labels.get(name, [])
                  if layer in pin["shapes"] and region(pin["shapes"][layer]).sized(1).interacting(
                      db.Region(db.Box(position, position).enlarged(1, 1))).count()]
        if not placed:
            failed.append(f"pin {name}: no label of that name on its shape in the GDS")
    print(f"pins: {checked} pin shapes checked against the GDS pin shapes, metal and labels")

    # labels and pin shapes of the GDS that the abstract lacks
    for name, places in sorted(labels.items()):
        if name not in macro["pins"]:
            failed.append(f"the GDS labels a pin {name} that the abstract does not have")
    for layer, purposes in layers.items():
        extra = pin_shapes[layer] - region(
            [polygon for pin in macro["pins"].values() for polygon in pin["shapes"].get(layer, [])])
        if not extra.is_empty():
            failed.append(f"{layer}: {area(extra):.3f} um2 of GDS pin shapes lie outside every pin of the abstract, "
                          f"near {extra.bbox().to_dtype(layout.dbu)}")

    # drawn metal covered by obstructions or pins, layer by layer
    print(f"{'layer':<12}{'blocked um2':>16}{'uncovered um2':>16}")
    for layer, purposes in layers.items():
        blocked = region(macro["obs"].get(layer, []))
        covered = (blocked + region([polygon for pin in macro["pins"].values()
                                     for polygon in pin["shapes"].get(layer, [])])).merged()
        missing = db.Region()
        for purpose in ("drawn", "pin", "fill"):
            if purpose in purposes:
                missing += uncovered(purposes[purpose], covered)
        missing += hidden.get(layer, db.Region()) - covered
        missing = missing.merged()
        outside = uncovered(purposes["drawn"], db.Region(outline))
        print(f"{layer:<12}{area(blocked):16.1f}{area(missing):16.3f}")
        if not missing.is_empty():
            failed.append(f"{layer}: {area(missing):.3f} um2 of drawn metal has no obstruction or pin over it, "
                          f"near {missing.bbox().to_dtype(layout.dbu)}")
        if not outside.is_empty():
            failed.append(f"{layer}: metal is drawn outside the outline")

    for problem in failed:
        print(f"FAIL {problem}")
    print(f"{len(failed)} abstract checks failed" if failed else "abstract matches the GDS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
