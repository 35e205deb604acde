#!/usr/bin/env python3
"""Slice GDS for the cluster's merge."""

import argparse
import sys
from collections import Counter

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def drawing(layout, cell):
    """Shapes and instances of one cell, each counted, texts by string and place."""
    found = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            if shape.is_text():
                found[(info.layer, info.datatype, "text", shape.text_string, str(shape.text_trans))] += 1
            else:
                found[(info.layer, info.datatype, str(shape))] += 1
    for instance in cell.each_inst():
        found[("instance", instance.cell.name, str(instance.cplx_trans), str(instance.a), str(instance.b),
               instance.na, instance.nb)] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the slice's GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--merged", action="append", default=[],
                        help="a kit GDS that the cluster's merge reads itself")
    parser.add_argument("--kit", action="append", default=[], help="a kit GDS whose cells the slice holds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"{args.gds}: top cells {' '.join(tops)}, not {args.top} alone")
    print(f"{args.gds}: {layout.cells()} cells")

    # find the cells that the merge reads from the kit
    dropped = set()
    problems = []
    for path in args.merged:
        kit = read(path)
        names = [cell.name for cell in kit.each_cell() if layout.cell(cell.name) is not None]
        for name in names:
            if drawing(layout, layout.cell(name)) != drawing(kit, kit.cell(name)):
                problems.append(f"{name} is drawn otherwise than in {path}")
        dropped.update(names)
        print(f"  {len(names)} cells left to {path}")
    if args.top in dropped:
        problems.append(f"{args.top} is also a kit cell")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)

    # leave only their names, which bind to the kit's cells in the merge
    for name in sorted(dropped):
        cell = layout.cell(name)
        if cell is None:
            continue
        cell.prune_subcells()
        cell.clear()
        cell.ghost_cell = True

    # rename the vias that the slice's DEF made, since the cluster's DEF makes
    # via cells of the same names and the merge would add the two together
    kept = set()
    for path in args.kit:
        kept.update(cell.name for cell in read(path).each_cell())
    renamed = 0
    for cell in layout.each_cell():
        if cell.ghost_cell or cell.name == args.top or cell.name in kept:
            continue
        cell.name = f"{args.top}_{cell.name}"
        renamed += 1
    print(f"  {renamed} cells of the slice's own renamed with the prefix {args.top}_")

    # write the copy
    tops = [cell.name for cell in layout.top_cells() if not cell.ghost_cell]
    if tops != [args.top]:
        sys.exit(f"the copy has the top cells {' '.join(tops)}, not {args.top} alone")
    layout.write(args.out)
    ghosts = sum(1 for cell in layout.each_cell() if cell.ghost_cell)
    print(f"{args.out}: {layout.cells() - ghosts} cells defined, {ghosts} referenced by name only")


if __name__ == "__main__":
    main()
