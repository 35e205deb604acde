#!/usr/bin/env python3
"""Fill seams between the slice and cluster levels"""

import argparse
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

from kit_layers import KIT_LAYER_PROPERTIES, LayerMapError, fill_datatype, layer_map

KIT_DRC = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
TABLES = ("metal1", "metaln", "metalnfiller", "topmetal1", "topmetal1filler", "topmetal2", "topmetal2filler",
          "activfiller", "gatpolyfiller")
RULE_PREFIX = {"Activ": "AFil.", "GatPoly": "GFil.", "Metal1": "M1Fil.", "Metal2": "M2Fil.", "Metal3": "M3Fil.",
               "Metal4": "M4Fil.", "Metal5": "M5Fil.", "TopMetal1": "TM1Fil.", "TopMetal2": "TM2Fil."}
BOUNDARY = "prBoundary.boundary"
SEAMS_TOP = "lid_cluster_seams"


class Fault(Exception):
    pass


def report(message):
    print(message, flush=True)


def read_layout(path):
    if not Path(path).is_file():
        raise Fault(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Fault(f"cannot read {path}: {error}")
    return layout


class Kit:
    """Fill layers of the seams, their datatype and the outline layer."""

    def __init__(self, path):
        try:
            sources = layer_map(path)
            self.fill_datatype = fill_datatype(sources)
        except LayerMapError as error:
            raise Fault(str(error))
        missing = [name for name in [f"{layer}.filler" for layer in RULE_PREFIX] + [BOUNDARY] if name not in sources]
        if missing:
            raise Fault(f"{path} has no layer {', '.join(missing)}")
        self.fill = {layer: sources[f"{layer}.filler"] for layer in RULE_PREFIX}
        self.boundary = sources[BOUNDARY]


def outline(layout, cell, boundary):
    index = layout.find_layer(*boundary)
    if index is not None and not cell.shapes(index).is_empty():
        return cell.bbox_per_layer(index)
    return cell.bbox()


class Levels:
    def __init__(self, layout, top_name, slice_name, kit):
        self.layout = layout
        self.kit = kit
        self.top = layout.cell(top_name)
        self.slice = layout.cell(slice_name)
        if self.top is None or self.slice is None:
            raise Fault(f"no cell {top_name if self.top is None else slice_name} in the layout")
        self.cluster_box = outline(layout, self.top, kit.boundary)
        self.slice_box = outline(layout, self.slice, kit.boundary)

        # find the slice placements
        placements = []
        for instance in self.top.each_inst():
            if instance.cell_index == self.slice.cell_index():
                placements += list(instance.cell_inst.each_cplx_trans())
        self.placements = sorted(placements, key=lambda trans: (self.placed(trans).bottom, self.placed(trans).left))
        if not self.placements:
            raise Fault(f"{top_name} holds no placement of {slice_name}")

    def placed(self, trans):
        return self.slice_box.transformed(trans)

    def um(self, value):
        return int(round(value / self.layout.dbu))

    def name(self, trans):
        box = self.placed(trans)
        return f"slice at {box.left * self.layout.dbu:.2f},{box.bottom * self.layout.dbu:.2f}"

    def fill_layers(self):
        return {name: index for name, source in self.kit.fill.items()
                for index in [self.layout.find_layer(*source)] if index is not None}


# Strips
def strips(levels, width_um):
    width = levels.um(width_um)
    rows = []
    for trans in levels.placements:
        box = levels.placed(trans)
        sides = {
            "south": (db.Box(box.left, box.bottom, box.right, box.bottom + width),
                      db.Box(box.left - width, box.bottom - width, box.right + width, box.bottom)),
            "north": (db.Box(box.left, box.top - width, box.right, box.top),
                      db.Box(box.left - width, box.top, box.right + width, box.top + width)),
            "west": (db.Box(box.left, box.bottom, box.left + width, box.top),
                     db.Box(box.left - width, box.bottom, box.left, box.top)),
            "east": (db.Box(box.right - width, box.bottom, box.right, box.top),
                     db.Box(box.right, box.bottom, box.right + width, box.top)),
        }
        for side, (inner, outer) in sides.items():
            rows.append({"strip": f"{levels.name(trans)} {side} inside", "box": inner & levels.cluster_box,
                         "needs": "slice"})
            rows.append({"strip": f"{levels.name(trans)} {side} outside", "box": outer & levels.cluster_box,
                         "needs": "cluster"})
    box = levels.cluster_box
    for side, edge in (("south", db.Box(box.left, box.bottom, box.right, box.bottom + width)),
                       ("north", db.Box(box.left, box.top - width, box.right, box.top)),
                       ("west", db.Box(box.left, box.bottom, box.left + width, box.top)),
                       ("east", db.Box(box.right - width, box.bottom, box.right, box.top))):
        rows.append({"strip": f"cluster {side} edge", "box": edge, "needs": "cluster"})
    return rows


def abutment(levels, side, width_um):
    """Mirror of an edge strip across that edge, as the chip places the next cluster."""
    box = levels.cluster_box
    width = levels.um(width_um)
    if side == "east":
        return db.Box(box.right - width, box.bottom, box.right, box.top), \
            db.ICplxTrans(db.Trans(db.Trans.M90, db.Vector(2 * box.right, 0)))
    if side == "west":
        return db.Box(box.left, box.bottom, box.left + width, box.top), \
            db.ICplxTrans(db.Trans(db.Trans.M90, db.Vector(2 * box.left, 0)))
    if side == "north":
        return db.Box(box.left, box.top - width, box.right, box.top), \
            db.ICplxTrans(db.Trans(db.Trans.M0, db.Vector(0, 2 * box.top)))
    return db.Box(box.left, box.bottom, box.right, box.bottom + width), \
        db.ICplxTrans(db.Trans(db.Trans.M0, db.Vector(0, 2 * box.bottom)))


def count_fill(levels, rows):
    layers = levels.fill_layers()
    for row in rows:
        row["slice"] = {}
        row["cluster"] = {}
        for name, index in layers.items():
            shapes = db.RecursiveShapeIterator(levels.layout, levels.top, index, row["box"], True)
            while not shapes.at_end():
                inside_slice = any(element.inst().cell_index == levels.slice.cell_index() for element in shapes.path())
                level = row["slice" if inside_slice else "cluster"]
                level[name] = level.get(name, 0) + 1
                shapes.next()
    return layers


# Flat copy of the strips
# Every shape that touches a strip is copied whole, so no wire is cut into a
# sliver that the width rules would flag.
def flatten(levels, rows, abut, width_um, target, fill_target):
    started = time.time()
    region = db.Region()
    for row in rows:
        region.insert(row["box"])
    region.merge()
    report(f"clipping {region.area() * levels.layout.dbu ** 2 / 1e6:.3f} mm2 of strips")

    flat = db.Layout()
    flat.dbu = levels.layout.dbu
    flat_top = flat.create_cell(SEAMS_TOP)
    fill = db.Layout()
    fill.dbu = levels.layout.dbu
    fill_top = fill.create_cell(SEAMS_TOP)
    sources = [(region, db.ICplxTrans())] + [abutment(levels, side, width_um) for side in abut]
    copied = 0
    for index in levels.layout.layer_indexes():
        info = levels.layout.get_info(index)
        for area, mirror in sources:
            shapes = db.Region(db.RecursiveShapeIterator(levels.layout, levels.top, index, area, True))
            shapes.transform(mirror)
            flat_top.shapes(flat.layer(info)).insert(shapes)
            if info.datatype == levels.kit.fill_datatype:
                fill_top.shapes(fill.layer(info)).insert(shapes)
            copied += shapes.count()
    flat.write(str(target))
    fill.write(str(fill_target))
    report(f"wrote {target}: {copied} shapes, {time.time() - started:.0f} s")


# Kit decks
def deck_jobs(flat, fill_only, folder):
    rule_values = KIT_DRC / "rule_decks/sg13g2_tech_default.json"
    tech_values = (KIT_DRC / "../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json").resolve()
    for path in (KIT_DRC / "ihp-sg13g2.drc", KIT_DRC / "rule_decks/sg13g2_maximal.drc", rule_values):
        if not path.is_file():
            raise Fault(f"the kit has no {path}")

    # set the switches as the kit's runner does for a table run
    table_switches = {"run_mode": "deep", "threads": 1, "precheck_drc": "false", "disable_extra_rules": "false",
                      "density": "true", "no_feol": "true", "no_beol": "true", "no_forbidden": "true",
                      "no_pin": "true", "no_offgrid": "true", "no_angle": "true", "no_recommended": "false",
                      "drc_json": tech_values if tech_values.is_file() else rule_values,
                      "drc_json_default": rule_values}
    jobs = []
    for table in TABLES:
        jobs.append({"name": table, "deck": KIT_DRC / "ihp-sg13g2.drc", "input": flat,
                     "switches": {**table_switches, "tables": table},
                     "done": f"KLayout DRC run for tables '{table}' completed"})

    # The extra rules deck holds the fill width and fill-to-fill space rules
    # (MnFil.b, TMnFil.b, AFil.b, GFil.c), which no table of the main deck
    # has. It reads the fill datatypes alone, because its latch-up and device
    # rules would flag cells that the strips cut off. Its fill-to-TRANS rules
    # are then unjudged, and the design holds no TRANS.
    jobs.append({"name": "extra fill rules", "deck": KIT_DRC / "rule_decks/sg13g2_maximal.drc", "input": fill_only,
                 "switches": {"run_mode": "deep", "threads": 1, "fillerRules": "true", "no_recommended": "false"},
                 "done": "KLayout DRC run for maximum ruleSet completed"})
    for job in jobs:
        stem = job["name"].replace(" ", "_")
        job["report"] = folder / f"{stem}.lyrdb"
        job["log"] = folder / f"{stem}.log"
        job["output"] = folder / f"{stem}.out"
    return jobs


def run_deck(job):
    started = time.time()
    for path in (job["report"], job["log"], job["output"]):
        path.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(job["deck"]), "-rd", f"input={job['input']}", "-rd", f"topcell={SEAMS_TOP}",
               "-rd", f"report={job['report']}", "-rd", f"log={job['log']}"]
    for key, value in job["switches"].items():
        command += ["-rd", f"{key}={value}"]
    with open(job["output"], "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    job["seconds"] = time.time() - started
    job["status"] = status
    return job


def read_markers(job):
    """Markers of one deck, or the reason the deck counts as not run."""
    if job["status"] != 0:
        return None, f"klayout exited with {job['status']}, see {job['output']}"
    try:
        log = job["log"].read_text()
    except OSError:
        return None, f"no log {job['log']}"
    if job["done"] not in log:
        return None, f"the log lacks '{job['done']}', see {job['log']}"
    if not job["report"].is_file() or job["report"].stat().st_size == 0:
        return None, f"no report {job['report']}"
    database = rdb.ReportDatabase("")
    try:
        database.load(str(job["report"]))
    except RuntimeError as error:
        return None, f"cannot read {job['report']}: {error}"
    markers = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        box = db.DBox()
        for value in item.each_value():
            for kind, getter in (("is_edge_pair", "edge_pair"), ("is_polygon", "polygon"), ("is_box", "box"),
                                 ("is_edge", "edge"), ("is_path", "path")):
                if getattr(value, kind)():
                    box += getattr(value, getter)().bbox()
        markers.append((category.name(), box))
    return markers, ""


# Check
def check(arguments):
    started = time.time()
    folder = Path(arguments.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    expected = None
    if arguments.expect:
        try:
            expected = json.loads(Path(arguments.expect).read_text())
        except (OSError, ValueError) as error:
            raise Fault(f"fault record {arguments.expect}: {error}")

    # read the merged layout
    report(f"reading {arguments.gds}")
    levels = Levels(read_layout(arguments.gds), arguments.top, arguments.slice, Kit(arguments.layer_properties))
    dbu = levels.layout.dbu
    report(f"{arguments.top}: {levels.cluster_box.to_dtype(dbu)}, {len(levels.placements)} placements of "
           f"{arguments.slice} ({levels.slice_box.width() * dbu:.2f} x {levels.slice_box.height() * dbu:.2f} um)")

    # count the fill of each level in every strip
    rows = strips(levels, arguments.width)
    layers = count_fill(levels, rows)
    report(f"fill layers in the layout: {', '.join(layers) or 'none'}")
    report(f"{'strip':40} {'needs':8} {'slice fill':>10} {'cluster fill':>12}")
    empty = []
    for row in rows:
        slice_count = sum(row["slice"].values())
        cluster_count = sum(row["cluster"].values())
        report(f"{row['strip']:40} {row['needs']:8} {slice_count:10} {cluster_count:12}")
        if not row[row["needs"]]:
            empty.append(f"{row['strip']} holds no {row['needs']} fill")
    by_layer = {name: (sum(row["slice"].get(name, 0) for row in rows), sum(row["cluster"].get(name, 0) for row in rows))
                for name in layers}
    report("fill shapes in the strips by layer (slice, cluster): "
           + ", ".join(f"{name} {counts[0]}/{counts[1]}" for name, counts in by_layer.items()))

    # clip and flatten
    flat = folder / "seams.gds"
    fill_only = folder / "seams_fill.gds"
    flatten(levels, rows, arguments.abut, arguments.width, flat, fill_only)

    # run the kit's decks
    jobs = deck_jobs(flat, fill_only, folder)
    report(f"running {len(jobs)} decks on {arguments.jobs} processes")
    failures = []
    markers = []
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for job in as_completed([pool.submit(run_deck, job) for job in jobs]):
            job = job.result()
            found, problem = read_markers(job)
            if found is None:
                report(f"  {job['name']:18} did not run: {problem}")
                failures.append(f"{job['name']} did not run")
                continue
            report(f"  {job['name']:18} {job['seconds']:5.0f} s, {len(found)} markers")
            markers += found

    # list the markers by rule
    rules = {}
    for rule, box in markers:
        rules.setdefault(rule, []).append(box)
    for rule, boxes in sorted(rules.items()):
        places = "; ".join(f"{box.center().x:.2f},{box.center().y:.2f}" for box in boxes[:4])
        more = f" and {len(boxes) - 4} more" if len(boxes) > 4 else ""
        report(f"  {rule:12} {len(boxes):6} markers at {places}{more}")
        failures.append(f"{rule} {len(boxes)}")
    elapsed = time.time() - started
    report(f"fill seams run time {elapsed // 60:.0f} min {elapsed % 60:.0f} s")

    # judge a planted fault
    if expected is not None:
        hits = [(rule, box) for rule, box in markers if rule.startswith(expected["rule_prefix"])
                and any(box.overlaps(db.DBox(*place).enlarged(1.0, 1.0)) for place in expected["places"])]
        ran = not any(failure.endswith("did not run") for failure in failures)
        if hits and ran:
            rule, box = hits[0]
            return 0, f"PASS fill seams check fails on the planted fault: {rule} at {box.center().x:.2f},{box.center().y:.2f}"
        return 1, (f"FAIL fill seams check did not report {expected['rule_prefix']}* at the moved shape "
                   f"({', '.join(failures) or 'no marker'})")

    if empty:
        failures.append(f"{len(empty)} of {len(rows)} strips lack fill ({'; '.join(empty[:3])}"
                        + (" and more)" if len(empty) > 3 else ")"))
    if failures:
        return 1, "FAIL fill seams: " + ", ".join(failures)
    return 0, f"PASS fill seams: {len(jobs)} decks clean on {len(rows)} strips, fill of both levels in every strip"


# Fault
def fault(arguments):
    levels = Levels(read_layout(arguments.gds), arguments.top, arguments.slice, Kit(arguments.layer_properties))
    layout = levels.layout
    dbu = layout.dbu
    if arguments.layer not in levels.kit.fill:
        raise Fault(f"no fill layer {arguments.layer}")
    index = layout.find_layer(*levels.kit.fill[arguments.layer])
    if index is None:
        raise Fault(f"the layout holds no {arguments.layer} fill")

    # find the cluster fill shape nearest to a slice outline
    reach = levels.um(3.0)
    neighbour = None
    for trans in levels.placements:
        box = levels.placed(trans)
        for shape in levels.top.shapes(index).each_overlapping(box.enlarged(reach, reach)):
            near = shape.bbox()
            gap = max(box.left - near.right, near.left - box.right, box.bottom - near.top, near.bottom - box.top)
            if gap >= 0 and (neighbour is None or gap < neighbour[0]):
                neighbour = (gap, trans, near)
    if neighbour is None:
        raise Fault(f"no {arguments.layer} fill of {arguments.top} within 3 um outside a slice")
    gap, trans, near = neighbour
    box = levels.placed(trans)

    # find the slice fill element nearest to the outline beside it
    centre = near.center()
    if near.left >= box.right:
        side = "east"
        centre = db.Point(box.right, centre.y)
    elif near.right <= box.left:
        side = "west"
        centre = db.Point(box.left, centre.y)
    elif near.bottom >= box.top:
        side = "north"
        centre = db.Point(centre.x, box.top)
    else:
        side = "south"
        centre = db.Point(centre.x, box.bottom)
    elements = [("shape", shape, shape.bbox()) for shape in levels.slice.shapes(index).each()]
    for instance in levels.slice.each_inst():
        child = instance.cell
        if child.bbox_per_layer(index).empty():
            continue
        if all(layout.get_info(other).datatype == levels.kit.fill_datatype or child.bbox_per_layer(other).empty()
               for other in layout.layer_indexes()):
            elements.append(("instance", instance, instance.bbox()))
    if not elements:
        raise Fault(f"{arguments.slice} holds no {arguments.layer} fill")
    local = trans.inverted() * centre
    kind, element, moved = min(elements, key=lambda entry: entry[2].center().sq_distance(local))

    # move it across the outline to 0.1 um from the cluster fill
    # Centred on the outline, a shape taller than twice the gap would
    # overlap the cluster fill and merge with it, which breaks no rule.
    placed = moved.transformed(trans)
    edge = max(gap - levels.um(0.1), 0)
    if side == "east":
        centre = db.Point(box.right + edge - placed.width() // 2, centre.y)
    elif side == "west":
        centre = db.Point(box.left - edge + placed.width() // 2, centre.y)
    elif side == "north":
        centre = db.Point(centre.x, box.top + edge - placed.height() // 2)
    else:
        centre = db.Point(centre.x, box.bottom - edge + placed.height() // 2)
    local = trans.inverted() * centre
    shift = local - moved.center()
    element.transform(db.Trans(shift))
    target = moved.moved(shift)
    place = target.transformed(trans).to_dtype(dbu)

    # write the copy and what the check must find
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(out))
    record = {"gds": str(out), "layer": arguments.layer, "rule_prefix": RULE_PREFIX[arguments.layer],
              "moved": kind, "from": str(moved.to_dtype(dbu)), "to": str(target.to_dtype(dbu)),
              "places": [[round(value, 3) for value in (place.left, place.bottom, place.right, place.top)]],
              "beside": str(near.to_dtype(dbu))}
    out.with_suffix(".json").write_text(json.dumps(record, indent=1) + "\n")
    report(f"moved a {arguments.layer} fill {kind} of {arguments.slice} from {moved.to_dtype(dbu)} to "
           f"{target.to_dtype(dbu)}, onto the outline of the {levels.name(trans)} beside cluster fill "
           f"{near.to_dtype(dbu)}, {gap * dbu:.2f} um outside, to 0.1 um from it")
    return 0, f"PASS wrote {out} and {out.with_suffix('.json')}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("check")
    command.add_argument("--gds", required=True, help="merged cluster GDS with the fill of both levels")
    command.add_argument("--top", required=True)
    command.add_argument("--slice", required=True)
    command.add_argument("--width", type=float, default=20.0, help="strip width on each side of an outline, um")
    command.add_argument("--abut", action="append", default=[], choices=("east", "west", "north", "south"),
                         help="cluster edge at which the chip places a mirrored cluster")
    command.add_argument("--jobs", type=int, default=6)
    command.add_argument("--out", required=True)
    command.add_argument("--expect", metavar="JSON", help="fault record that the check must find")
    command.add_argument("--layer-properties", default=KIT_LAYER_PROPERTIES, help="the kit's KLayout layer properties")

    command = commands.add_parser("fault")
    command.add_argument("--gds", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--slice", required=True)
    command.add_argument("--layer", default="Metal2", choices=sorted(RULE_PREFIX))
    command.add_argument("--layer-properties", default=KIT_LAYER_PROPERTIES, help="the kit's KLayout layer properties")
    command.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        status, verdict = {"check": check, "fault": fault}[arguments.command](arguments)
    except Fault as error:
        status, verdict = 2, f"FAIL fill seams {arguments.command}: {error}"
    report(verdict)
    return status


if __name__ == "__main__":
    sys.exit(main())
