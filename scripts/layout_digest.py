#!/usr/bin/env python3
"""Layout digests of the ECO base"""

import argparse
import csv
import hashlib
import json
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

from kit_layers import KIT_LAYER_PROPERTIES, LayerMapError, fill_datatype, layer_map

BACK_END = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
            "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
TILE_UM = 250
PLACEMENT_STATUS = ("PLACED", "FIXED", "COVER")


class Fault(Exception):
    pass


def report(message):
    print(message, flush=True)


def named_paths(values, option):
    paths = {}
    for value in values or []:
        name, separator, path = value.partition("=")
        if not separator or not name or not path:
            raise Fault(f"{option} {value}: expected NAME=PATH")
        if name in paths:
            raise Fault(f"{option} {name} given twice")
        paths[name] = path
    return paths


def digest_of(value):
    return hashlib.sha256(json.dumps(value, separators=(",", ":")).encode()).hexdigest()


# Layer names
def layer_names():
    try:
        sources = layer_map()
        datatype = fill_datatype(sources)
    except LayerMapError as error:
        raise Fault(f"layer names: {error}")
    names = {source: name for name, source in sources.items()}
    stack = {}
    for (layer, _), name in names.items():
        if name.split(".")[0] in BACK_END:
            stack[layer] = name.split(".")[0]
    if sorted(set(stack.values())) != sorted(BACK_END):
        raise Fault(f"{KIT_LAYER_PROPERTIES}: back-end layers not all found")
    return names, stack, datatype


class LayerNames:
    def __init__(self):
        self.names, self.back_end, self.fill_datatype = layer_names()

    # A layer's stack follows its GDS layer number, so every datatype of it,
    # fill included, counts with it. Activ and GatPoly fill are then base
    # layers, since they join front-end masks, and metal fill is back end.
    def describe(self, layer, datatype):
        name = self.names.get((layer, datatype))
        if not name:
            base_name = self.back_end.get(layer)
            if not base_name:
                base_name = next((known.split(".")[0] for (number, _), known in self.names.items()
                                  if number == layer), "unlisted")
            name = f"{base_name}.{datatype}"
        return name, "back end" if layer in self.back_end else "base"


# GDS digests
def shape_key(shape):
    if shape.is_text():
        return "T" + str(shape.text)
    if shape.is_edge():
        return "E" + str(shape.edge)
    if shape.is_edge_pair():
        return "R" + str(shape.edge_pair)
    if shape.is_point():
        return "D" + str(shape.point)
    polygon = shape.polygon
    if polygon is None:
        raise Fault(f"shape of unknown kind: {shape}")
    return "P" + str(polygon)


def placement_key(instance):
    transform = str(instance.cplx_trans) if instance.is_complex() else str(instance.trans)
    if instance.is_regular_array():
        return f"{transform} a={instance.a} b={instance.b} n={instance.na}x{instance.nb}"
    return transform


def repeats(instance):
    return instance.na * instance.nb if instance.is_regular_array() else 1


# A cell's digest on a layer hashes its sorted shapes and, for each instance,
# the child's digest on that layer with the transformation and array step. The
# top cell's digest then covers the flattened layer, and cell names, properties,
# timestamps and the order of the file never enter it.
class GdsDigest:
    def __init__(self, path, label):
        started = time.time()
        if not Path(path).is_file():
            raise Fault(f"{label}: no file {path}")

        # refuse anything but GDS, because the reader also takes DEF and OASIS
        with open(path, "rb") as stream:
            if stream.read(4) != b"\x00\x06\x00\x02":
                raise Fault(f"{label}: {path} is not a GDS file")
        self.layout = db.Layout()
        try:
            self.layout.read(str(path))
        except RuntimeError as error:
            raise Fault(f"{label}: cannot read {path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise Fault(f"{label}: {len(tops)} top cells in {path}, expected one")
        self.top = tops[0]
        self.layers = {f"{info.layer}/{info.datatype}": index for index in self.layout.layer_indexes()
                       for info in [self.layout.get_info(index)]}
        self.digests = {}
        self.counts = {}

        # digest cells from the leaves up
        for cell_index in self.layout.each_cell_bottom_up():
            self.digest_cell(self.layout.cell(cell_index))

        self.seconds = time.time() - started
        report(f"{label}: read {path}, {self.layout.cells()} cells, top {self.top.name}, "
               f"{len(self.top_layers())} layers, {self.seconds:.1f} s")

    def digest_cell(self, cell):
        placements = defaultdict(list)
        copies = Counter()
        for instance in cell.each_inst():
            placements[instance.cell_index].append(placement_key(instance))
            copies[instance.cell_index] += repeats(instance)
        for keys in placements.values():
            keys.sort()

        for layer_index in self.layout.layer_indexes():
            shapes = sorted(shape_key(shape) for shape in cell.shapes(layer_index).each())
            count = len(shapes)
            children = defaultdict(list)
            for child, keys in placements.items():
                child_digest = self.digests.get((child, layer_index))
                if child_digest:
                    children[child_digest].append(keys)
                    count += copies[child] * self.counts[(child, layer_index)]
            if not shapes and not children:
                continue

            # merge children that are equal on this layer
            instances = []
            for child_digest in sorted(children):
                lists = children[child_digest]
                keys = lists[0] if len(lists) == 1 else sorted(key for keys in lists for key in keys)
                instances.append([child_digest, keys])
            self.digests[(cell.cell_index(), layer_index)] = digest_of([shapes, instances])
            self.counts[(cell.cell_index(), layer_index)] = count

    def top_layers(self):
        return {layer: index for layer, index in self.layers.items()
                if (self.top.cell_index(), index) in self.digests}

    def summary(self, names):
        layers = {}
        for layer, index in sorted(self.top_layers().items(), key=lambda item: layer_order(item[0])):
            name, stack = names.describe(*layer_order(layer))
            layers[layer] = {
                "name": name,
                "stack": stack,
                "shapes": self.counts[(self.top.cell_index(), index)],
                "digest": self.digests[(self.top.cell_index(), index)],
            }
        return {"top": self.top.name, "dbu": self.layout.dbu, "layers": layers}

    def cells_on(self, layer):
        index = self.layers.get(layer)
        return {self.layout.cell(cell_index).name for cell_index, layer_index in self.digests
                if layer_index == index}

    def shapes_of(self, cell, layer):
        index = self.layers.get(layer)
        if index is None or cell is None:
            return Counter()
        return Counter(shape_key(shape) for shape in cell.shapes(index).each())

    def instances_of(self, cell, children):
        if cell is None:
            return Counter()
        return Counter((instance.cell.name, placement_key(instance)) for instance in cell.each_inst()
                       if instance.cell.name in children)


def layer_order(layer):
    number, datatype = layer.split("/")
    return int(number), int(datatype)


# DEF placement
def def_words(text):
    return re.findall(r"[()]|[^\s()]+", text)


def read_placement(path, label, tile_um):
    started = time.time()
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Fault(f"{label}: cannot read {path}: {error}")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not (design and units and die and section):
        raise Fault(f"{label}: {path} lacks DESIGN, UNITS, DIEAREA or COMPONENTS")
    tile = tile_um * int(units[1])

    # parse every component
    entries = []
    tiles = defaultdict(list)
    for statement in section[2].split(";"):
        words = def_words(statement)
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Fault(f"{label}: unparsed component statement: {statement.strip()[:80]}")
        status = None
        for position, word in enumerate(words[:-1]):
            if word != "+":
                continue
            keyword = words[position + 1]
            if keyword == "UNPLACED":
                status, x, y, orientation = keyword, "", "", ""
            elif keyword in PLACEMENT_STATUS:
                place = words[position + 2:position + 7]
                if len(place) != 5 or place[0] != "(" or place[3] != ")":
                    raise Fault(f"{label}: unparsed placement of {words[1]}")
                status, x, y, orientation = keyword, int(place[1]), int(place[2]), place[4]
        if status is None:
            status, x, y, orientation = "UNPLACED", "", "", ""
        entry = f"{words[1]} {words[2]} {status} {x} {y} {orientation}"
        entries.append(entry)
        if status == "UNPLACED":
            tiles["unplaced"].append(entry)
        else:
            tiles[f"{x // tile * tile_um}_{y // tile * tile_um}"].append(entry)
    if len(entries) != int(section[1]):
        raise Fault(f"{label}: COMPONENTS declares {section[1]}, {len(entries)} found")

    placement = {
        "design": design[1],
        "units": int(units[1]),
        "die": " ".join(def_words(die[1])),
        "components": len(entries),
        "digest": digest_of(sorted(entries)),
        "tile_um": tile_um,
        "tiles": {name: {"components": len(members), "digest": digest_of(sorted(members))}
                  for name, members in sorted(tiles.items(), key=lambda item: tile_order(item[0]))},
    }
    report(f"{label}: read {path}, {len(entries)} components in {len(tiles)} tiles, "
           f"{time.time() - started:.1f} s")
    return placement


def tile_order(name):
    if name == "unplaced":
        return (1, 0, 0)
    x, y = name.split("_")
    return (0, int(y), int(x))


def tile_area(name, tile_um):
    if name == "unplaced":
        return "unplaced"
    x, y = (int(value) for value in name.split("_"))
    return f"x {x}-{x + tile_um} um, y {y}-{y + tile_um} um"


# Subcommands
def write(arguments):
    gds_paths = named_paths(arguments.gds, "--gds")
    def_paths = named_paths(arguments.def_, "--def")
    if not gds_paths:
        raise Fault("no --gds given")
    names = LayerNames()
    record = {
        "run": arguments.run,
        "commit": arguments.commit,
        "klayout": db.__version__,
        "gds": {},
        "def": {},
    }
    for label, path in gds_paths.items():
        record["gds"][label] = GdsDigest(path, label).summary(names)
    for label, path in def_paths.items():
        record["def"][label] = read_placement(path, label, TILE_UM)

    # write atomically so a failed run leaves no digests behind
    target = Path(arguments.out)
    target.parent.mkdir(parents=True, exist_ok=True)
    partial = target.with_name(target.name + ".partial")
    partial.write_text(json.dumps(record, indent=1) + "\n")
    partial.replace(target)
    layers = sum(len(entry["layers"]) for entry in record["gds"].values())
    return 0, f"PASS wrote {target}: {layers} layers of {len(gds_paths)} GDS, {len(def_paths)} DEF"


def load_digests(path):
    try:
        record = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Fault(f"digests {path}: {error}")
    if not isinstance(record, dict) or not isinstance(record.get("gds"), dict) \
            or not isinstance(record.get("def"), dict):
        raise Fault(f"digests {path}: no gds and def tables")
    return record


def check(arguments):
    record = load_digests(arguments.digests)
    gds_paths = named_paths(arguments.gds, "--gds")
    def_paths = named_paths(arguments.def_, "--def")
    report(f"released digests {arguments.digests}: run '{record.get('run', '')}', "
           f"commit {record.get('commit', '')}")

    # require every recorded layout, and no other
    for kind, paths in (("gds", gds_paths), ("def", def_paths)):
        for label in paths:
            if label not in record[kind]:
                raise Fault(f"{label}: no {kind.upper()} of that name in {arguments.digests}")
        for label in record[kind]:
            if label not in paths:
                raise Fault(f"{label}: {kind.upper()} recorded in {arguments.digests} but not given")
    if not gds_paths and not def_paths:
        raise Fault("nothing to check")

    # leave out whole datatypes, such as fill added to an unchanged layout
    skipped = set(arguments.skip_datatype or [])
    if skipped:
        report("left out: datatype " + ", ".join(str(datatype) for datatype in sorted(skipped)))

    names = LayerNames()
    failures = []
    checked = Counter()
    for label, path in gds_paths.items():
        released = record["gds"][label]
        current = GdsDigest(path, label).summary(names)
        for field in ("top", "dbu"):
            if current[field] != released[field]:
                report(f"{label:8} {field:7} differs: {current[field]} (released {released[field]})")
                failures.append(f"{label} {field}")
        for layer in sorted(set(released["layers"]) | set(current["layers"]), key=layer_order):
            old = released["layers"].get(layer)
            new = current["layers"].get(layer)
            entry = old or new
            if layer_order(layer)[1] in skipped:
                report(f"{label:8} {layer:7} {entry['name']:20} {entry['stack']:8} left out")
                checked["left out"] += 1
                continue
            if old and new and old["digest"] == new["digest"]:
                result = "equal"
            elif not new:
                result = "differs: missing from the layout"
            elif not old:
                result = f"differs: not in the released layout ({new['shapes']} shapes)"
            else:
                result = f"differs: {new['shapes']} shapes (released {old['shapes']})"
            report(f"{label:8} {layer:7} {entry['name']:20} {entry['stack']:8} {result}")
            checked[entry["stack"]] += 1
            if result != "equal":
                failures.append(f"{label} {layer} {entry['name']} ({entry['stack']})")

    for label, path in def_paths.items():
        released = record["def"][label]
        current = read_placement(path, label, released["tile_um"])
        problems = []
        for field in ("design", "units", "die"):
            if current[field] != released[field]:
                problems.append(f"{field} {current[field]} (released {released[field]})")
        if current["components"] != released["components"]:
            problems.append(f"{current['components']} components (released {released['components']})")
        for tile in sorted(set(released["tiles"]) | set(current["tiles"]), key=tile_order):
            old = released["tiles"].get(tile, {"components": 0, "digest": ""})
            new = current["tiles"].get(tile, {"components": 0, "digest": ""})
            if old["digest"] != new["digest"]:
                problems.append(f"tile {tile_area(tile, released['tile_um'])} with {new['components']} "
                                f"components (released {old['components']})")
        if current["digest"] != released["digest"] and not problems:
            problems.append("placement digest")
        checked["placement"] += 1
        if problems:
            report(f"{label:8} placement differs: " + "; ".join(problems))
            failures.append(f"{label} placement")
        else:
            report(f"{label:8} placement equal ({current['components']} components)")

    scope = ", ".join(f"{checked[kind]} {kind} layers" for kind in ("base", "back end")) + \
        f", {checked['placement']} placement" + ("s" if checked["placement"] != 1 else "")
    if skipped:
        scope += f", {checked['left out']} layers left out"

    # judge a planted change, which must be the only difference
    if arguments.expect:
        label, _, layer = arguments.expect.partition(":")
        planted = [failure for failure in failures if failure.startswith(f"{label} {layer} ")]
        if planted and len(planted) == len(failures):
            return 0, f"PASS base check finds the planted change ({scope}): {planted[0]} differs, the rest is equal"
        return 1, (f"FAIL base check did not find the planted change on {label} {layer} alone ({scope}): "
                   + (", ".join(failures) or "no difference"))
    if failures:
        return 1, f"FAIL base differs from the released digests ({scope}): " + ", ".join(failures)
    return 0, f"PASS base equals the released digests ({scope})"


def masks(arguments):
    record = load_digests(arguments.digests)
    base_paths = named_paths(arguments.base, "--base")
    changed_paths = named_paths(arguments.gds, "--gds")
    if not changed_paths or set(base_paths) != set(changed_paths):
        raise Fault("--base and --gds must name the same layouts")
    for label in changed_paths:
        if label not in record["gds"]:
            raise Fault(f"{label}: no GDS of that name in {arguments.digests}")

    names = LayerNames()
    rows = []
    for label in changed_paths:
        released = record["gds"][label]["layers"]
        base = GdsDigest(base_paths[label], f"{label} base")
        changed = GdsDigest(changed_paths[label], f"{label} changed")

        # confirm that the base is the release, because the counts are taken against it
        base_layers = base.summary(names)["layers"]
        stale = [layer for layer in set(released) | set(base_layers)
                 if released.get(layer, {}).get("digest") != base_layers.get(layer, {}).get("digest")]
        if stale:
            raise Fault(f"{label}: base GDS differs from the released digests on "
                        + ", ".join(sorted(stale, key=layer_order)))

        current = changed.summary(names)["layers"]
        for layer in sorted(set(released) | set(current), key=layer_order):
            old = released.get(layer)
            new = current.get(layer)
            if old and new and old["digest"] == new["digest"]:
                continue
            name, stack = names.describe(*layer_order(layer))
            status = "changed" if old and new else ("new" if new else "removed")
            row = {"gds": label, "layer": layer, "name": name, "stack": stack, "status": status,
                   "shapes_added": 0, "shapes_removed": 0,
                   "instances_added": 0, "instances_removed": 0, "cells": []}

            # An instance counts on this layer when its child cell has shapes
            # there in either layout. A via cell that loses its only cut then
            # shows as one shape removed, not as all its instances removed.
            children = base.cells_on(layer) | changed.cells_on(layer)

            # compare cell by cell
            for cell_name in sorted({cell.name for cell in base.layout.each_cell()}
                                    | {cell.name for cell in changed.layout.each_cell()}):
                before = base.layout.cell(cell_name)
                after = changed.layout.cell(cell_name)
                shapes_before = base.shapes_of(before, layer)
                shapes_after = changed.shapes_of(after, layer)
                placed_before = base.instances_of(before, children)
                placed_after = changed.instances_of(after, children)
                difference = (sum((shapes_after - shapes_before).values()),
                              sum((shapes_before - shapes_after).values()),
                              sum((placed_after - placed_before).values()),
                              sum((placed_before - placed_after).values()))
                if any(difference):
                    row["cells"].append(cell_name)
                    for field, value in zip(("shapes_added", "shapes_removed",
                                             "instances_added", "instances_removed"), difference):
                        row[field] += value
            rows.append(row)

    # write the CSV and print the table
    fields = ["gds", "layer", "name", "stack", "status", "shapes_added", "shapes_removed",
              "instances_added", "instances_removed", "cells"]
    target = Path(arguments.csv)
    target.parent.mkdir(parents=True, exist_ok=True)
    with open(target, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({**row, "cells": " ".join(row["cells"])})
    report(f"{'gds':8} {'layer':7} {'name':20} {'stack':8} {'status':8} "
           f"{'shapes':>8} {'instances':>10}  cells")
    for row in rows:
        note = " ".join(row["cells"]) or "no shape or instance change found"
        report(f"{row['gds']:8} {row['layer']:7} {row['name']:20} {row['stack']:8} {row['status']:8} "
               f"{'+%d/-%d' % (row['shapes_added'], row['shapes_removed']):>8} "
               f"{'+%d/-%d' % (row['instances_added'], row['instances_removed']):>10}  {note}")
    report(f"wrote {target}")

    # fail on any base layer, which a metal-only change must leave alone
    touched = [f"{row['gds']} {row['layer']} {row['name']}" for row in rows if row["stack"] == "base"]
    if touched:
        return 1, f"FAIL base layers differ from the release: {', '.join(touched)}"

    # fail on metal fill made again on a layer whose drawn shapes did not change
    drawn = {(row["gds"], layer_order(row["layer"])[0]) for row in rows if layer_order(row["layer"])[1] == 0}
    refilled = [f"{row['gds']} {row['layer']} {row['name']}" for row in rows
                if layer_order(row["layer"])[1] == names.fill_datatype
                and (row["gds"], layer_order(row["layer"])[0]) not in drawn]
    if refilled:
        return 1, f"FAIL fill differs on layers that the change does not touch: {', '.join(refilled)}"
    return 0, f"PASS {len(rows)} back-end layers differ from the release, no base layer"


def plant(arguments):
    """Copy of a GDS with one shape moved, for the base check to find."""
    number, separator, datatype = arguments.layer.partition("/")
    if not separator or not number.isdigit() or not datatype.isdigit():
        raise Fault(f"--layer {arguments.layer}: expected LAYER/DATATYPE")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        raise Fault(f"cannot read {arguments.gds}: {error}")
    cell = layout.cell(arguments.cell)
    index = layout.find_layer(int(number), int(datatype))
    if cell is None or index is None or cell.shapes(index).is_empty():
        raise Fault(f"{arguments.gds}: no shape on {arguments.layer} in cell {arguments.cell}")

    # move the lowest leftmost shape by the step
    shape = min(cell.shapes(index).each(), key=lambda item: (item.bbox().bottom, item.bbox().left))
    before = shape.dbbox()
    step = db.DVector(*(float(value) for value in arguments.step.split(",")))
    shape.transform(db.DTrans(step))
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    layout.write(arguments.out)
    report(f"moved {arguments.layer} shape {before} of {arguments.cell} by {step} um")
    return 0, f"PASS wrote {arguments.out}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("write")
    command.add_argument("--gds", action="append", metavar="NAME=PATH", required=True)
    command.add_argument("--def", dest="def_", action="append", metavar="NAME=PATH")
    command.add_argument("--run", required=True, metavar="TEXT")
    command.add_argument("--commit", required=True, metavar="HASH")
    command.add_argument("--out", required=True)

    command = commands.add_parser("check")
    command.add_argument("--digests", required=True)
    command.add_argument("--gds", action="append", metavar="NAME=PATH")
    command.add_argument("--def", dest="def_", action="append", metavar="NAME=PATH")
    command.add_argument("--skip-datatype", type=int, action="append", metavar="DATATYPE",
                         help="leave every layer of this datatype out of the comparison")
    command.add_argument("--expect", metavar="NAME:LAYER",
                         help="pass only when this layer alone differs, as after a planted change")

    command = commands.add_parser("masks")
    command.add_argument("--digests", required=True)
    command.add_argument("--base", action="append", metavar="NAME=PATH", required=True)
    command.add_argument("--gds", action="append", metavar="NAME=PATH", required=True)
    command.add_argument("--csv", required=True)

    command = commands.add_parser("plant")
    command.add_argument("--gds", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--layer", required=True, metavar="LAYER/DATATYPE")
    command.add_argument("--step", default="0.48,0", metavar="X,Y", help="um, one site by default")
    command.add_argument("--out", required=True)

    arguments = parser.parse_args()
    started = time.time()
    try:
        status, verdict = {"write": write, "check": check, "masks": masks,
                           "plant": plant}[arguments.command](arguments)
    except Fault as error:
        prefix = "FAIL base" if arguments.command == "check" else "FAIL"
        status, verdict = 2, f"{prefix} {arguments.command}: {error}"
    report(f"{arguments.command}: {time.time() - started:.1f} s")
    report(verdict)
    return status


if __name__ == "__main__":
    sys.exit(main())
