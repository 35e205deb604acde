#!/usr/bin/env python3
"""Space beside wide lines"""

import argparse
import json
import os
import sys
import time
from pathlib import Path

import klayout.db as db

from fill_seams import Fault, read_layout, report
from kit_layers import KIT_LAYER_PROPERTIES, LayerMapError, layer_map

KIT_KLAYOUT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout"
RULE_FILES = (KIT_KLAYOUT / "python/sg13g2_pycell_lib/sg13g2_tech_mod.json",
              KIT_KLAYOUT / "tech/drc/rule_decks/sg13g2_tech_default.json")
SHOWN = 3


def rule_values(rule):
    """Space, width and parallel run in um of a rule such as TM2.bR, from the kit's rule values."""
    key = rule.replace(".", "_")
    for path in RULE_FILES:
        if not path.is_file():
            continue
        try:
            rules = json.loads(path.read_text())["drc_rules"]
            return float(rules[key]), float(rules[f"{key}_w"]), float(rules[f"{key}_cr"]), path
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Fault(f"{path} gives no {key}, {key}_w and {key}_cr: {error}")
    raise Fault(f"the kit has none of {', '.join(str(path) for path in RULE_FILES)}")


def read_top(path, top_name):
    layout = read_layout(path)
    top = layout.cell(top_name)
    if top is None:
        raise Fault(f"no cell {top_name} in {path}")
    return layout, top


def kit_source(layer_properties, name):
    try:
        return layer_map(layer_properties)[name]
    except (LayerMapError, KeyError) as error:
        raise Fault(f"{layer_properties}: no layer {name} ({error})")


def layer_region(layout, top, source):
    index = layout.find_layer(*source)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# Check
def check(arguments):
    started = time.time()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "wide_space.json").unlink(missing_ok=True)
    space, width, run, values = rule_values(arguments.rule)
    report(f"{arguments.rule}: space {space} um beside a line wider than {width} um over a parallel run of more "
           f"than {run} um ({values})")

    # read the layer, without inductor areas
    report(f"reading {arguments.gds}")
    layout, top = read_top(arguments.gds, arguments.top)
    dbu = layout.dbu
    lines = layer_region(layout, top, kit_source(arguments.layer_properties, f"{arguments.layer}.drawing"))
    lines -= layer_region(layout, top, kit_source(arguments.layer_properties, "IND.drawing"))
    lines.merge()
    if lines.is_empty():
        raise Fault(f"{arguments.top} holds no {arguments.layer}")
    half = round(width / 2 / dbu)
    wide = lines.sized(-half).sized(half)
    report(f"{arguments.layer}: {lines.count()} merged shapes, {wide.count()} of them wider than {width} um in part")

    # every space under the limit over more than the parallel run, beside
    # a wide part of either line
    pairs = lines.space_check(round(space / dbu), False, db.Region.Euclidian, None, round(run / dbu) + 1, None)
    markers = []
    for pair in pairs.each():
        between = db.Region(pair.polygon(0)).sized(2)
        if not (between & wide).is_empty():
            markers.append(pair.bbox().to_dtype(dbu))
    markers.sort(key=lambda box: (box.bottom, box.left))
    report(f"{pairs.count()} spaces under {space} um over more than {run} um, {len(markers)} of them beside a wide line")
    places = ", ".join(f"({box.center().x:.2f}, {box.center().y:.2f})" for box in markers[:SHOWN])
    more = f" and {len(markers) - SHOWN} more" if len(markers) > SHOWN else ""
    if markers:
        report(f"rule/{arguments.rule}: {len(markers)} at {places}{more} in {arguments.top}")

    # planted fault
    verdict = not markers
    if arguments.expect:
        try:
            planted = json.loads(Path(arguments.expect).read_text())
            box = db.DBox(*planted["box"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Fault(f"fault record {arguments.expect}: {error}")
        hits = [found for found in markers if found.overlaps(box.enlarged(space, space))]
        report(f"planted line at {box}: {len(hits)} markers beside it")
        verdict = len(hits) > 0

    summary = {"gds": str(arguments.gds), "top": arguments.top, "rule": arguments.rule, "space_um": space,
               "width_um": width, "run_um": run, "shapes": lines.count(), "wide_shapes": wide.count(),
               "markers": [[box.left, box.bottom, box.right, box.top] for box in markers],
               "seconds": round(time.time() - started)}
    (folder / "wide_space.json").write_text(json.dumps(summary, indent=1) + "\n")
    report(f"{len(markers)} markers of {arguments.rule}, {time.time() - started:.0f} s")
    if arguments.expect:
        report("PASS the planted line is found" if verdict else "FAIL the planted line is not found")
    else:
        report(f"PASS {arguments.rule}" if verdict else f"FAIL {arguments.rule}")
    return 0 if verdict else 1


# Planted fault
def plant(arguments):
    """Copy the layout with a line 6 um wide, 4 um beside a wide line over 60 um."""
    source = kit_source(arguments.layer_properties, f"{arguments.layer}.drawing")
    report(f"reading {arguments.gds}")
    layout, top = read_top(arguments.gds, arguments.top)
    dbu = layout.dbu
    lines = layer_region(layout, top, source).merged()

    # put it above the east end of a long horizontal line, where nothing
    # else of the layer lies within 10 um
    um = round(1 / dbu)
    for line in sorted(lines.each(), key=lambda polygon: polygon.bbox().bottom):
        edge = line.bbox()
        if edge.height() <= 6 * um or edge.width() < 200 * um:
            continue
        planted = db.Box(edge.right - 80 * um, edge.top + 4 * um, edge.right - 20 * um, edge.top + 10 * um)
        if ((lines & db.Region(planted.enlarged(10 * um, 10 * um))) - db.Region(line)).is_empty():
            break
    else:
        raise Fault(f"no wide {arguments.layer} line with room beside it")
    top.shapes(layout.layer(*source)).insert(planted)
    layout.write(arguments.out)
    box = planted.to_dtype(dbu)
    Path(arguments.out).with_suffix(".json").write_text(json.dumps({"box": [box.left, box.bottom, box.right,
                                                                            box.top]}) + "\n")
    report(f"planted a {arguments.layer} line at {box}, 4 um above the line at {edge.to_dtype(dbu)}; "
           f"wrote {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("check", "fault"):
        command = commands.add_parser(name)
        command.add_argument("--gds", required=True)
        command.add_argument("--top", required=True)
        command.add_argument("--layer", default="TopMetal2")
        command.add_argument("--layer-properties", default=str(KIT_LAYER_PROPERTIES))
        command.add_argument("--out", required=True)
        if name == "check":
            command.add_argument("--rule", default="TM2.bR")
            command.add_argument("--expect")
    arguments = parser.parse_args()
    try:
        return check(arguments) if arguments.command == "check" else plant(arguments)
    except Fault as error:
        report(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
