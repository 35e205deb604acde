#!/usr/bin/env python3
# Layer density in the kit's windows

import argparse
import csv
import fnmatch
import json
import multiprocessing
import sys
from pathlib import Path

import klayout.db as db

from kit_layers import LayerMapError, layer_map, lef_macros

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
REST = "logic and channels"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def kit_rules(path, layer):
    """Rule names and limits of one layer, from the kit's rule values."""
    values = json.loads(path.read_text())["drc_rules"]
    if layer == "Activ":
        rules = {"global": ("AFil.g", "AFil_g", "AFil.g1", "AFil_g1"), "window": ("AFil.g2", "AFil_g2", "AFil.g3", "AFil_g3")}
    elif layer == "GatPoly":
        rules = {"global": ("GFil.g", "GFil_g", "none", None), "window": None}
    elif layer == "Metal1":
        rules = {"global": ("M1.j", "M1_j", "M1.k", "M1_k"), "window": ("M1Fil.h", "MFil_h", "M1Fil.k", "MFil_k")}
    elif layer.startswith("Metal"):
        number = layer[-1]
        rules = {"global": (f"M{number}.j", "Mn_j", f"M{number}.k", "Mn_k"),
                 "window": (f"M{number}Fil.h", "MFil_h", f"M{number}Fil.k", "MFil_k")}
    else:
        short = "TM" + layer[-1]
        rules = {"global": (f"{short}.c", f"{short}_c", f"{short}.d", f"{short}_d"), "window": None}
    result = {}
    for kind, names in rules.items():
        if names is None:
            result[kind] = None
            continue
        low_name, low_key, high_name, high_key = names
        if low_key not in values or (high_key is not None and high_key not in values):
            fail(f"{path} has no value for {low_key} or {high_key}")
        high = float(values[high_key]) if high_key is not None else 1.0
        result[kind] = (low_name, float(values[low_key]), high_name, high)
    if "MFil_h_w" not in values:
        fail(f"{path} has no density window size MFil_h_w")
    result["size"] = float(values["MFil_h_w"])
    return result


def kit_windows(chip, size):
    """Windows as the kit's deck places them: stepped by half their size from
    the lower left, plus a row and a column that end on the top and right
    edges where the steps fall short, each clipped to the chip."""
    step = size / 2
    width, height = chip.width(), chip.height()
    count_x = max(1 + int((width - size) // step), 1)
    count_y = max(1 + int((height - size) // step), 1)
    origins = [(i * step, j * step) for i in range(count_x) for j in range(count_y)]
    need_top = height > size + (count_y - 1) * step
    need_right = width > size + (count_x - 1) * step
    top_y = max(height - size, 0)
    right_x = max(width - size, 0)
    if need_top:
        origins += [(i * step, top_y) for i in range(max(2, count_x))]
    if need_right:
        origins += [(right_x, j * step) for j in range(max(2, count_y))]
    if (need_top and width > size) or (need_right and height > size):
        origins += [(right_x, top_y + j * step) for j in range(2)]
    windows = []
    for x, y in origins:
        box = db.DBox(chip.left + x, chip.bottom + y, chip.left + x + size, chip.bottom + y + size) & chip
        if not box.empty() and box.area() > 0 and box not in windows:
            windows.append(box)
    return windows


def grid_cells(chip, windows, piece):
    """Rectangles that tile the chip, with every window edge on a cell edge."""
    def edges(low, high, window_edges):
        points = {round(value, 3) for value in window_edges if low <= value <= high}
        points |= {low, high}
        value = low
        while value < high:
            points.add(round(value, 3))
            value += piece
        return sorted(points)
    xs = edges(chip.left, chip.right, [w.left for w in windows] + [w.right for w in windows])
    ys = edges(chip.bottom, chip.top, [w.bottom for w in windows] + [w.top for w in windows])
    return [db.DBox(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])]


def macro_boxes(layout, top, patterns, sizes):
    """Placed boxes of the cells that match each pattern, at any depth.
    A match inside a match of the same class is left out."""
    boxes = {name: [] for name, _ in patterns}
    names = {}
    for cell in layout.each_cell():
        for name, pattern in patterns:
            if fnmatch.fnmatch(cell.name, pattern):
                names[cell.cell_index()] = name
                break
    below = {}
    for cell in layout.each_cell():
        below[cell.cell_index()] = {names[called] for called in cell.called_cells() if called in names}

    def walk(cell, trans, inside):
        for instance in cell.each_inst():
            index = instance.cell_index
            name = names.get(index)
            found = name is not None and name not in inside
            within = inside | {name} if found else inside
            descend = bool(below[index] - within)
            if not found and not descend:
                continue
            child = layout.cell(index)
            for member in instance.dcell_inst.each_cplx_trans():
                placed = trans * member
                if found:
                    outline = child.dbbox()
                    if outline.empty():
                        if child.name not in sizes:
                            fail(f"cell {child.name} is empty and no LEF gives its size")
                        outline = db.DBox(0, 0, *sizes[child.name])
                    boxes[name].append(placed * outline)
                if descend:
                    walk(child, placed, within)
    walk(top, db.DCplxTrans(), set())
    return boxes


def area_classes(chip, boxes, patterns):
    """Chip area split into the classes in order, and the rest."""
    classes = {}
    taken = db.Region()
    for name, _ in patterns:
        region = db.Region()
        for box in boxes[name]:
            region.insert(box.to_itype(DBU))
        region = region.merged() & db.Region(chip.to_itype(DBU))
        classes[name] = region - taken
        taken = (taken + region).merged()
    classes[REST] = db.Region(chip.to_itype(DBU)) - taken
    return classes


# Each worker process inherits the loaded layout from its parent.
LAYOUT = None
TOP = None
DBU = 0.001
SOURCES = {}
CLASSES = {}


def measure_cell(job):
    layer, box = job
    ibox = box.to_itype(DBU)
    material = db.Region()
    for kind in ("drawing", "filler", "mask"):
        index = SOURCES[layer].get(kind)
        if index is not None:
            material += db.Region(db.RecursiveShapeIterator(LAYOUT, TOP, index, ibox, False))
    material = material.merged() & db.Region(ibox)
    if SOURCES[layer]["slit"] is not None:
        material -= db.Region(db.RecursiveShapeIterator(LAYOUT, TOP, SOURCES[layer]["slit"], ibox, False))
    per_class = {name: (material & (region & db.Region(ibox))).area() * DBU * DBU for name, region in CLASSES.items()}
    return layer, box, material.area() * DBU * DBU, per_class


def share_text(region, classes):
    total = region.area()
    if total == 0:
        return ""
    parts = []
    for name, class_region in classes.items():
        share = (region & class_region).area() / total
        if share >= 0.005:
            parts.append(f"{name} {100 * share:.0f}%")
    return ", ".join(parts)


def measure_design(top_name, gds, names, rules, patterns, sizes, jobs):
    global LAYOUT, TOP, DBU, SOURCES, CLASSES

    # read the layout
    print(f"reading {gds}")
    LAYOUT = db.Layout()
    try:
        LAYOUT.read(gds)
    except RuntimeError as error:
        fail(f"{gds} cannot be read: {error}")
    TOP = LAYOUT.cell(top_name)
    if TOP is None:
        fail(f"{gds} has no cell {top_name}")
    DBU = LAYOUT.dbu

    # find each layer's drawing, fill and slit shapes
    SOURCES = {}
    for layer in LAYERS:
        # The kit's deck adds Activ's mask datatype to Activ; only metals have slits.
        kinds = ("drawing", "filler", "mask") if layer == "Activ" else ("drawing", "filler") if layer == "GatPoly" \
            else ("drawing", "filler", "slit")
        SOURCES[layer] = {"slit": None}
        for kind in kinds:
            key = f"{layer}.{kind}"
            if key not in names:
                fail(f"the layer properties have no layer {key}")
            SOURCES[layer][kind] = LAYOUT.find_layer(*names[key])
        if SOURCES[layer]["drawing"] is None:
            print(f"  {gds} has no {layer} shapes")

    # take the chip area as the kit's deck does
    chip = None
    for key in ("prBoundary.drawing", "EdgeSeal.boundary"):
        if key not in names:
            fail(f"the layer properties have no layer {key}")
        index = LAYOUT.find_layer(*names[key])
        if index is not None:
            outline = db.Region(TOP.begin_shapes_rec(index))
            if not outline.is_empty():
                chip = outline.bbox().to_dtype(DBU)
                print(f"  chip area from {key}")
                break
    if chip is None:
        chip = TOP.dbbox()
        print("  chip area from the layout extent")
    chip_area = chip.area()

    # place the windows and split the chip into classes
    size = rules["Metal1"]["size"]
    windows = kit_windows(chip, size)
    cells = grid_cells(chip, windows, size / 4)
    boxes = macro_boxes(LAYOUT, TOP, patterns, sizes)
    CLASSES = {}
    for name, region in area_classes(chip, boxes, patterns).items():
        if not region.is_empty():
            CLASSES[name] = region
            print(f"  area class {name}: {region.area() * DBU * DBU / 1e6:.3f} mm2")
    print(f"  {len(windows)} windows of {size:g} um over {chip.width():g} x {chip.height():g} um, "
          f"measured in {len(cells)} pieces a layer on {jobs} processes")

    # measure every piece of every layer
    work = [(layer, cell) for layer in LAYERS for cell in cells]
    pieces = {layer: [] for layer in LAYERS}
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        for count, (layer, box, area, per_class) in enumerate(pool.imap_unordered(measure_cell, work), 1):
            pieces[layer].append((box, area, per_class))
            if count % (2 * len(cells)) == 0 or count == len(work):
                print(f"  {count} of {len(work)} pieces measured")

    # sum windows, classes and the whole chip
    rows, class_rows, window_rows = [], [], []
    for layer in LAYERS:
        total = sum(area for _, area, _ in pieces[layer])
        density = total / chip_area
        low_name, low, high_name, high = rules[layer]["global"]
        window_rule = rules[layer]["window"]
        densities = []
        for window in windows:
            inside = sum(area for box, area, _ in pieces[layer] if window.contains(box.center()))
            densities.append(inside / window.area())
        below, above = db.Region(), db.Region()
        below_count = above_count = 0
        for window, value in zip(windows, densities):
            verdict = ""
            if window_rule and value < window_rule[1]:
                verdict = "below"
                below_count += 1
                below.insert(window.to_itype(DBU))
            elif window_rule and value > window_rule[3]:
                verdict = "above"
                above_count += 1
                above.insert(window.to_itype(DBU))
            elif window_rule:
                verdict = "within"
            window_rows.append([top_name, layer, f"{window.left:.2f}", f"{window.bottom:.2f}", f"{window.right:.2f}",
                                f"{window.top:.2f}", f"{100 * value:.1f}", verdict,
                                share_text(db.Region(window.to_itype(DBU)), CLASSES)])
        below.merge()
        above.merge()
        rows.append({
            "design": top_name, "layer": layer,
            "global_pct": f"{100 * density:.1f}",
            "global_rule": (f"{low_name} >= {100 * low:g}, {high_name} <= {100 * high:g}" if high < 1.0
                            else f"{low_name} >= {100 * low:g}"),
            "global_verdict": "below" if density < low else "above" if density > high else "within",
            "window_min_pct": f"{100 * min(densities):.1f}",
            "window_max_pct": f"{100 * max(densities):.1f}",
            "window_rule": (f"{window_rule[0]} >= {100 * window_rule[1]:g}, {window_rule[2]} <= {100 * window_rule[3]:g}"
                            if window_rule else "none"),
            "windows": len(windows),
            "below": below_count if window_rule else "",
            "below_mm2": f"{below.area() * DBU * DBU / 1e6:.2f}" if window_rule else "",
            "above": above_count if window_rule else "",
            "above_mm2": f"{above.area() * DBU * DBU / 1e6:.2f}" if window_rule else "",
            "below_over": share_text(below, CLASSES),
            "above_over": share_text(above, CLASSES),
        })
        for name, region in CLASSES.items():
            class_area = region.area() * DBU * DBU
            covered = sum(per_class[name] for _, _, per_class in pieces[layer])
            class_rows.append([top_name, layer, name, f"{class_area / 1e6:.3f}", f"{100 * covered / class_area:.1f}"])
    return rows, class_rows, window_rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="append", required=True, metavar="TOP=GDS")
    parser.add_argument("--layer-properties", required=True, help="the kit's .lyp file")
    parser.add_argument("--rule-values", required=True, help="the kit's rule values (JSON)")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a cell with no layout")
    parser.add_argument("--area", action="append", default=[], metavar="NAME=CELLS",
                        help="area class of the cells that match a pattern, first match wins")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True, help="folder of the tables")
    args = parser.parse_args()

    # check the inputs
    designs = []
    for text in args.design:
        if "=" not in text:
            fail(f"--design {text} is not TOP=GDS")
        designs.append(tuple(text.split("=", 1)))
    for path in [gds for _, gds in designs] + [args.layer_properties, args.rule_values] + args.lef:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            fail(f"{path} is missing or empty")
    patterns = []
    for text in args.area:
        if "=" not in text:
            fail(f"--area {text} is not NAME=CELLS")
        patterns.append(tuple(text.split("=", 1)))
    try:
        names = layer_map(args.layer_properties)
    except LayerMapError as error:
        fail(str(error))
    rules = {layer: kit_rules(Path(args.rule_values), layer) for layer in LAYERS}
    sizes = {name: macro["size"] for name, macro in lef_macros(args.lef).items() if macro["size"]}

    # measure each design
    rows, class_rows, window_rows = [], [], []
    for top_name, gds in designs:
        design_rows, design_class_rows, design_window_rows = measure_design(
            top_name, gds, names, rules, patterns, sizes, args.jobs)
        rows += design_rows
        class_rows += design_class_rows
        window_rows += design_window_rows

    # write the tables
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "density.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    with open(out / "density_areas.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["design", "layer", "area", "area_mm2", "density_pct"])
        writer.writerows(class_rows)
    with open(out / "density_windows.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["design", "layer", "x1", "y1", "x2", "y2", "density_pct", "verdict", "window_over"])
        writer.writerows(window_rows)

    # print the summary
    lines = [f"{'design':11} {'layer':9} {'global %':>8} {'global rule':24} {'':6} {'window %':>10} "
             f"{'window rule':28} {'below':>5} {'mm2':>5} {'above':>5} {'mm2':>5}"]
    for row in rows:
        lines.append(f"{row['design']:11} {row['layer']:9} {row['global_pct']:>8} {row['global_rule']:24} "
                     f"{row['global_verdict']:6} {row['window_min_pct']:>4}-{row['window_max_pct']:<5} "
                     f"{row['window_rule']:28} {str(row['below']):>5} {row['below_mm2']:>5} "
                     f"{str(row['above']):>5} {row['above_mm2']:>5}")
    area_names = list(dict.fromkeys(row[2] for row in class_rows))
    width = max(len(name) for name in area_names) + 2
    lines += ["", "density % by area", f"{'design':11} {'layer':9} " + "".join(f"{name:>{width}}" for name in area_names)]
    by_area = {(row[0], row[1], row[2]): row[4] for row in class_rows}
    for row in rows:
        lines.append(f"{row['design']:11} {row['layer']:9} " + "".join(
            f"{by_area.get((row['design'], row['layer'], name), ''):>{width}}" for name in area_names))
    lines += ["", "area mm2", f"{'design':11} {'':9} " + "".join(f"{name:>{width}}" for name in area_names)]
    for design in dict.fromkeys(row[0] for row in class_rows):
        sizes = {row[2]: row[3] for row in class_rows if row[0] == design}
        lines.append(f"{design:11} {'':9} " + "".join(f"{sizes.get(name, ''):>{width}}" for name in area_names))
    (out / "density.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"wrote density.csv, density_areas.csv, density_windows.csv and density.txt in {out}")


if __name__ == "__main__":
    main()
