#!/usr/bin/env python3
# Current density of the power grid against the kit's limits

import argparse
import csv
import json
import math
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_sum import feed_currents, read_log  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SHAPES_SCRIPT = ROOT / "scripts" / "grid_shapes.py"
TECH_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
WORST_SHOWN = 10
NODE_TOLERANCE_UM = 0.001
VIA_REACH_UM = 12.0
BUCKET_UM = 25.0
POWER_BALANCE = 0.01


def say(text=""):
    print(text, flush=True)


# DCCURRENTDENSITY AVERAGE of every layer, in mA/um or mA a cut
def read_limits(path, problems):
    limits = {}
    kinds = {}
    order = []
    layer = None
    if not path.is_file():
        problems.append(f"{path} is missing")
        return limits, kinds, order
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            order.append(layer)
            continue
        if layer is None:
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
            continue
        if words[0] == "TYPE":
            kinds[layer] = words[1].rstrip(";")
        if words[0] == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                problems.append(f"{path}:{number}: unparsed current limit: {line.strip()}")
                continue
            limits[layer] = float(words[2])
    return limits, kinds, order


# solver branches of one net: layer, x, y of each end, current in A
def read_branches(path, problems):
    branches = []
    if not path.is_file():
        problems.append(f"{path} is missing")
        return branches
    with path.open() as handle:
        reader = csv.reader(handle)
        head = next(reader, None)
        if not head or len(head) != 7 or head[-1].strip() != "Current":
            problems.append(f"{path}: unexpected head {head}")
            return branches
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                branches.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                                 float(row[6]), number))
            except ValueError:
                problems.append(f"{path}:{number}: unparsed branch: {row}")
    return branches


class Shapes:
    """Boxes of one layer in buckets, for point look-up."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, shape):
        x0, y0, x1, y1 = shape["box"]
        for i in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for j in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                self.buckets[(i, j)].append(shape)

    def at(self, x, y):
        found = []
        for shape in self.buckets.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), ()):
            x0, y0, x1, y1 = shape["box"]
            if x0 - NODE_TOLERANCE_UM <= x <= x1 + NODE_TOLERANCE_UM and \
                    y0 - NODE_TOLERANCE_UM <= y <= y1 + NODE_TOLERANCE_UM:
                found.append(shape)
        return found

    def near(self, x, y, reach):
        seen = {}
        for i in range(int((x - reach) // BUCKET_UM), int((x + reach) // BUCKET_UM) + 1):
            for j in range(int((y - reach) // BUCKET_UM), int((y + reach) // BUCKET_UM) + 1):
                for shape in self.buckets.get((i, j), ()):
                    seen[id(shape)] = shape
        return list(seen.values())


def distance(box, x, y):
    x0, y0, x1, y1 = box
    dx = max(x0 - x, 0.0, x - x1)
    dy = max(y0 - y, 0.0, y - y1)
    return math.hypot(dx, dy)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# width that a branch sees in a box: across its direction, or the narrow side
def width_in(box, x0, y0, x1, y1):
    across_x = box[2] - box[0]
    across_y = box[3] - box[1]
    if abs(y0 - y1) < NODE_TOLERANCE_UM and abs(x0 - x1) >= NODE_TOLERANCE_UM:
        return across_y
    if abs(x0 - x1) < NODE_TOLERANCE_UM and abs(y0 - y1) >= NODE_TOLERANCE_UM:
        return across_x
    return min(across_x, across_y)


def read_shapes(path, problems):
    shapes = defaultdict(list)
    with path.open() as handle:
        for number, row in enumerate(csv.DictReader(handle), 2):
            try:
                shape = {
                    "kind": row["kind"], "net": row["net"], "layer": row["layer"],
                    "box": tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1")),
                    "cuts": int(row["cuts"]) if row["cuts"] else 0,
                    "owner": row["owner"], "detail": row["detail"],
                }
            except (KeyError, ValueError):
                problems.append(f"{path}:{number}: unparsed shape: {row}")
                continue
            if shape["kind"] not in ("wire", "port", "pin", "enclosure", "via"):
                problems.append(f"{path}:{number}: unknown shape kind {shape['kind']}")
                continue
            if shape["kind"] == "pin":
                shape["kind"] = "macro pin" if shape["detail"].endswith(":BLOCK") else "cell pin"
            shapes[shape["net"]].append(shape)
    return shapes


def classify_segment(layer_shapes, branch):
    layer, x0, y0, _, x1, y1 = branch[:6]
    first = layer_shapes[layer].at(x0, y0) if layer in layer_shapes else []
    second = layer_shapes[layer].at(x1, y1) if layer in layer_shapes else []
    common = [shape for shape in first if any(shape is other for other in second)]

    # the narrowest box that holds both ends, by kind
    for kinds, name in ((("wire", "port"), "grid"), (("macro pin",), "macro pin"),
                        (("cell pin",), "cell pin"), (("enclosure",), "via enclosure")):
        held = [shape for shape in common if shape["kind"] in kinds]
        if held:
            shape = min(held, key=lambda s: width_in(s["box"], x0, y0, x1, y1))
            return name, width_in(shape["box"], x0, y0, x1, y1), shape

    # ends in two touching boxes: the narrower one limits the branch
    if first and second:
        pairs = [(a, b) for a in first for b in second if overlaps(a["box"], b["box"])]
        if pairs:
            ends = [s for pair in pairs for s in pair]
            shape = min(ends, key=lambda s: width_in(s["box"], x0, y0, x1, y1))
            kinds = {s["kind"] for s in ends}
            name = "cell pin" if "cell pin" in kinds else "macro pin" if "macro pin" in kinds else "grid"
            return name, width_in(shape["box"], x0, y0, x1, y1), shape
    return None, None, None


def main():
    parser = argparse.ArgumentParser(description="Current density of the power grid against the kit's limits")
    parser.add_argument("--run", required=True, help="sign-off run folder whose IR branches are judged")
    parser.add_argument("--level", required=True, help="level name for the report")
    parser.add_argument("--grade", required=True, help="frequency label for the report")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--pdk-root", required=True)
    parser.add_argument("--tool", required=True, help="OpenROAD's Python command line, for the shape dump")
    parser.add_argument("--config", help="sign-off configuration whose [power] feed points are reported")
    parser.add_argument("--source-layer", help="layer of the level's supply pins, whose via arrays must carry "
                                                 "the net's whole current")
    parser.add_argument("--expect", help="JSON of a planted fault: the net, layer and box that must fail")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    def absolute(path):
        path = Path(path)
        return path if path.is_absolute() else ROOT / path

    run = absolute(options.run)
    out = absolute(options.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []
    say(f"{options.level} at {options.grade}: run {run}")

    # kit limits
    limits, layer_kinds, layer_order = read_limits(Path(options.pdk_root) / TECH_LEF, problems)
    say("limits from the technology LEF: " + ", ".join(
        f"{layer} {limits[layer]:g} mA/{'cut' if layer_kinds.get(layer) == 'CUT' else 'um'}"
        for layer in layer_order if layer in limits))

    # supply shapes of the database
    shapes_file = out / "shapes.csv"
    database = run / "layout" / "final.odb"
    if not database.is_file():
        problems.append(f"{database} is missing")
    else:
        say(f"dumping the supply shapes of {database}")
        command = shlex.split(options.tool) + [str(SHAPES_SCRIPT)]
        environment = dict(os.environ, GRID_DB=str(database), GRID_NETS=" ".join(options.nets),
                           GRID_OUT=str(shapes_file))
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
        (out / "shapes.log").write_text(result.stdout + result.stderr)
        for line in result.stdout.splitlines():
            if re.match(r"^\w+: \d+ wires", line):
                say("  " + line)
        if result.returncode != 0 or not shapes_file.is_file():
            problems.append(f"the shape dump failed (exit {result.returncode}); see {out / 'shapes.log'}")

    shapes = read_shapes(shapes_file, problems) if shapes_file.is_file() else {}
    rows = []
    summary = {"level": options.level, "grade": options.grade, "run": str(run), "nets": {}}

    for net in options.nets:
        log = read_log(run / "ir" / f"{net}.log", net, problems)
        branches = read_branches(run / "ir" / f"{net}.current.csv", problems)
        if net not in shapes:
            problems.append(f"no supply shapes of {net} in the database")
            continue
        net_total_ma = None
        if log and "Total power" in log and log.get("Supply voltage"):
            net_total_ma = log["Total power"] / log["Supply voltage"] * 1e3
        elif log and "Total power" in log:
            net_total_ma = log["Total power"] / 1.2 * 1e3

        # look-up of every shape by layer
        by_layer = defaultdict(Shapes)
        vias = defaultdict(Shapes)
        for shape in shapes[net]:
            if shape["kind"] == "via":
                vias[shape["layer"]].add(shape)
                shape["amperes"] = 0.0
                shape["branches"] = 0
            else:
                by_layer[shape["layer"]].add(shape)

        unmatched = 0
        counts = defaultdict(int)
        for branch in branches:
            layer0, x0, y0, layer1, x1, y1, amperes, number = branch
            for layer in (layer0, layer1):
                if layer not in layer_kinds:
                    problems.append(f"{net}:{number}: layer {layer} is not in the technology LEF")
            if layer0 not in layer_kinds or layer1 not in layer_kinds:
                continue
            milliamperes = abs(amperes) * 1e3

            # a branch along one layer
            if layer0 == layer1:
                kind, width, shape = classify_segment(by_layer, branch)
                if kind is None:
                    unmatched += 1
                    if unmatched <= 10:
                        problems.append(f"{net} branch on line {number} ({layer0} {x0},{y0} to {x1},{y1}) "
                                        f"lies in no shape of the net")
                    continue
                if layer0 not in limits:
                    problems.append(f"{layer0} has no current limit in the technology LEF")
                    continue
                counts[kind] += 1
                density = milliamperes / width if width > 0 else math.inf
                rows.append({
                    "net": net, "layer": layer0, "kind": kind, "x0": x0, "y0": y0, "x1": x1, "y1": y1,
                    "current_ma": milliamperes, "width_um": width, "cuts": None,
                    "limit": limits[layer0], "ratio": density / limits[layer0],
                    "owner": shape["owner"], "line": number,
                })
                continue

            # a branch through a via array
            low, high = sorted((layer0, layer1), key=layer_order.index)
            between = layer_order[layer_order.index(low) + 1:layer_order.index(high)]
            cut_layers = [layer for layer in between if layer_kinds.get(layer) == "CUT"]
            if len(cut_layers) != 1:
                problems.append(f"{net}:{number}: {low} to {high} is not one cut layer apart")
                continue
            cut = cut_layers[0]
            (xl, yl), (xh, yh) = ((x0, y0), (x1, y1)) if layer0 == low else ((x1, y1), (x0, y0))
            best = None
            for shape in vias[cut].near((xl + xh) / 2, (yl + yh) / 2, VIA_REACH_UM) if cut in vias else []:
                reach = distance(shape["box"], xl, yl) + distance(shape["box"], xh, yh)
                if best is None or reach < best[0]:
                    best = (reach, shape)
            if best is None or best[0] > VIA_REACH_UM:
                unmatched += 1
                if unmatched <= 10:
                    problems.append(f"{net} branch on line {number} ({low} {xl},{yl} to {high} {xh},{yh}) "
                                    f"meets no {cut} array of the net")
                continue
            best[1]["amperes"] += abs(amperes)
            best[1]["branches"] += 1
            counts["via branch"] += 1

        if unmatched:
            problems.append(f"{net}: {unmatched} solver branches match no shape of the net")

        # via arrays: the array's current shared by its cuts
        idle_arrays = defaultdict(int)
        for shape in shapes[net]:
            if shape["kind"] != "via":
                continue
            cut = shape["layer"]
            if shape["branches"] == 0:
                idle_arrays[cut] += 1
                continue
            if cut not in limits:
                problems.append(f"{cut} has no current limit in the technology LEF")
                continue
            per_cut = shape["amperes"] * 1e3 / shape["cuts"]
            x0, y0, x1, y1 = shape["box"]
            rows.append({
                "net": net, "layer": cut, "kind": "via array", "x0": x0, "y0": y0, "x1": x1, "y1": y1,
                "current_ma": shape["amperes"] * 1e3, "width_um": None, "cuts": shape["cuts"],
                "limit": limits[cut], "ratio": per_cut / limits[cut],
                "owner": shape["owner"], "line": None, "shape": shape,
            })

        # the solver's current against the net's power
        if net_total_ma is not None:
            summary["nets"][net] = {"total_ma": net_total_ma}
        say(f"{net}: {len(branches)} branches, " + ", ".join(f"{counts[k]} {k}" for k in sorted(counts))
            + (f"; {net_total_ma:.2f} mA at the net's power" if net_total_ma is not None else ""))
        for cut, count in sorted(idle_arrays.items()):
            say(f"  {count} {cut} arrays carry no branch of the solver's network")

    # worst ten of each net and layer
    report = []
    worst = defaultdict(list)
    for row in rows:
        worst[(row["net"], row["layer"])].append(row)
    layer_rank = {layer: index for index, layer in enumerate(layer_order)}
    over = [row for row in rows if row["ratio"] > 1.0]
    for (net, layer) in sorted(worst, key=lambda key: (options.nets.index(key[0]), layer_rank.get(key[1], 99))):
        group = sorted(worst[(net, layer)], key=lambda row: -row["ratio"])
        unit = "mA/cut" if layer_kinds.get(layer) == "CUT" else "mA/um"
        head = group[0]
        summary["nets"].setdefault(net, {}).setdefault("layers", {})[layer] = {
            "worst_ratio": head["ratio"], "current_ma": head["current_ma"], "kind": head["kind"],
            "place": [head["x0"], head["y0"], head["x1"], head["y1"]], "owner": head["owner"],
            "count": len(group), "limit": head["limit"], "unit": unit,
        }
        report.append(f"{net} {layer}: {len(group)} {'arrays' if unit == 'mA/cut' else 'branches'}, "
                      f"limit {head['limit']:g} {unit}, worst ratio {head['ratio']:.4f}")
        for row in group[:WORST_SHOWN]:
            if row["cuts"]:
                size = f"{row['cuts']:>3} cuts  {row['current_ma'] / row['cuts']:9.5f} mA/cut"
            else:
                size = f"{row['width_um']:7.3f} um  {row['current_ma'] / row['width_um']:9.5f} mA/um"
            owner = f"  {row['owner']}" if row["owner"] else ""
            report.append(f"  {row['ratio']:8.4f}  {row['current_ma']:9.5f} mA  {size}  {row['kind']:<13} "
                          f"({row['x0']:.2f}, {row['y0']:.2f}) to ({row['x1']:.2f}, {row['y1']:.2f}){owner}")
    for line in report:
        say(line)
    (out / "report.txt").write_text("\n".join(report) + "\n")

    # every row, for later reading
    with (out / "branches.csv").open("w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["net", "layer", "kind", "x0", "y0", "x1", "y1", "current_ma", "width_um", "cuts",
                        "limit", "ratio", "owner"])
        for row in sorted(rows, key=lambda row: -row["ratio"]):
            table.writerow([row["net"], row["layer"], row["kind"], row["x0"], row["y0"], row["x1"], row["y1"],
                            f"{row['current_ma']:.6g}", row["width_um"] if row["width_um"] is not None else "",
                            row["cuts"] or "", row["limit"], f"{row['ratio']:.6g}", row["owner"]])

    # where the current gathers: each macro's supply pins
    for net in options.nets:
        pins = defaultdict(list)
        for shape in shapes.get(net, []):
            if shape["kind"] == "macro pin":
                pins[shape["owner"]].append(shape)
        for owner in sorted(pins):
            layers = {shape["layer"] for shape in pins[owner]}
            entry = {"master": pins[owner][0]["detail"].split(":")[0], "vias": {}, "pins": {}}
            for row in rows:
                if row["net"] != net:
                    continue
                if row["kind"] == "via array":
                    ends = set(row["shape"]["detail"].split(":"))
                    if not ends & layers or not any(
                            overlaps(row["shape"]["box"], pin["box"]) for pin in pins[owner] if pin["layer"] in ends):
                        continue
                    group = entry["vias"].setdefault(row["layer"], {"arrays": 0, "current_ma": 0.0, "worst_ratio": 0.0,
                                                                    "worst_ma_per_cut": 0.0})
                    group["arrays"] += 1
                    group["current_ma"] += row["current_ma"]
                    if row["ratio"] > group["worst_ratio"]:
                        group["worst_ratio"] = row["ratio"]
                        group["worst_ma_per_cut"] = row["current_ma"] / row["cuts"]
                elif row["layer"] in layers and (row["owner"] == owner or row["kind"] == "grid") and any(
                        min(row["x0"], row["x1"]) <= pin["box"][2] and max(row["x0"], row["x1"]) >= pin["box"][0]
                        and min(row["y0"], row["y1"]) <= pin["box"][3] and max(row["y0"], row["y1"]) >= pin["box"][1]
                        for pin in pins[owner] if pin["layer"] == row["layer"]):
                    group = entry["pins"].setdefault(row["layer"], {"worst_ratio": 0.0, "worst_ma_per_um": 0.0})
                    if row["ratio"] > group["worst_ratio"]:
                        group["worst_ratio"] = row["ratio"]
                        group["worst_ma_per_um"] = row["current_ma"] / row["width_um"]
            summary["nets"].setdefault(net, {}).setdefault("macros", {})[owner] = entry
            parts = [f"{cut} {group['arrays']} arrays carry {group['current_ma']:.3f} mA, worst "
                     f"{group['worst_ma_per_cut']:.4f} mA a cut (ratio {group['worst_ratio']:.4f})"
                     for cut, group in sorted(entry["vias"].items())]
            parts += [f"{layer} pins worst {group['worst_ma_per_um']:.4f} mA/um (ratio {group['worst_ratio']:.4f})"
                      for layer, group in sorted(entry["pins"].items())]
            say(f"{net} at {owner} ({entry['master']}): " + ("; ".join(parts) or "no branch"))

    # current into the level's supply pins from above
    for net in options.nets:
        total = summary["nets"].get(net, {}).get("total_ma")
        if options.source_layer and total is not None:
            into = sum(row["current_ma"] for row in rows if row["net"] == net and row["kind"] == "via array"
                       and row["shape"]["detail"].split(":")[1] == options.source_layer)
            summary["nets"][net]["into_source_layer_ma"] = into
            say(f"{net}: {into:.3f} mA pass the via arrays up to {options.source_layer}, "
                f"{total:.3f} mA at the net's power")
            if abs(into - total) > POWER_BALANCE * total:
                problems.append(f"{net}: the via arrays up to {options.source_layer} carry {into:.3f} mA, "
                                f"the net's power gives {total:.3f} mA")

    # feed points of the level
    if options.config:
        currents = feed_currents(absolute(options.config), run, problems)
        for (net, y), amperes in sorted(currents.items()):
            summary["nets"].setdefault(net, {}).setdefault("feeds", {})[f"{y:.3f}"] = amperes * 1e3
        for net in options.nets:
            feeds = summary["nets"].get(net, {}).get("feeds")
            total = summary["nets"].get(net, {}).get("total_ma")
            if not feeds or total is None:
                continue
            fed = sum(feeds.values())
            say(f"{net} feed points: {fed:.2f} mA in all, {min(feeds.values()):.2f} to "
                f"{max(feeds.values()):.2f} mA a point")
            if abs(fed - total) > POWER_BALANCE * total:
                problems.append(f"{net}: the feed points carry {fed:.2f} mA, the net's power gives {total:.2f} mA")

    # verdict
    summary["over_limit"] = len(over)
    summary["worst"] = max((row["ratio"] for row in rows), default=None)
    for row in sorted(over, key=lambda row: -row["ratio"])[:20]:
        problems.append(f"{row['net']} {row['layer']} {row['kind']} at ({row['x0']:.2f}, {row['y0']:.2f}) to "
                        f"({row['x1']:.2f}, {row['y1']:.2f}): {row['ratio']:.3f} times its limit")
    if len(over) > 20:
        problems.append(f"{len(over) - 20} more branches or arrays over their limits")
    if not rows:
        problems.append("nothing was judged")
    summary["problems"] = problems
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")

    # a planted fault must be found where it was planted
    if options.expect:
        expect = json.loads(absolute(options.expect).read_text())
        box = expect["box"]
        found = [row for row in over if row["net"] == expect["net"] and row["layer"] == expect["layer"]
                 and min(row["x0"], row["x1"]) <= box[2] and max(row["x0"], row["x1"]) >= box[0]
                 and min(row["y0"], row["y1"]) <= box[3] and max(row["y0"], row["y1"]) >= box[1]]
        say()
        for problem in problems:
            say(f"reported: {problem}")
        if found:
            say(f"PASS planted fault: {expect['net']} {expect['layer']} in {box} is "
                f"{found[0]['ratio']:.3f} times its limit")
            return 0
        say(f"FAIL planted fault: nothing over the limit on {expect['layer']} of {expect['net']} in {box}")
        return 1

    say()
    for problem in problems:
        say(f"problem: {problem}")
    worst_ratio = summary["worst"]
    if problems:
        say(f"FAIL current density of {options.level} at {options.grade}: {len(problems)} problems")
        return 1
    say(f"PASS current density of {options.level} at {options.grade}: worst ratio {worst_ratio:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
