#!/usr/bin/env python3
# Summary of the strict antenna report

import argparse
import csv
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# value that the deck stores for each cumulative rule
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_KEYS = {}
for metal, key in zip(METALS, METAL_SUMS):
    RATIO_KEYS[f"Ant.b_{metal}"] = key
    RATIO_KEYS[f"Ant.e_{metal}"] = key
for via, key in zip(VIAS, VIA_SUMS):
    RATIO_KEYS[f"Ant.d_{via}"] = key
    RATIO_KEYS[f"Ant.f_{via}"] = key

# per-layer ratios, to name the layer that adds most
LAYER_KEYS = {"m1_ratio": "Metal1", "m2_ratio": "Metal2", "m3_ratio": "Metal3", "m4_ratio": "Metal4",
              "m5_ratio": "Metal5", "tm1_ratio": "TopMetal1", "tm2_ratio": "TopMetal2"}

VALUE = re.compile(r"^\[#(\w+)\] float: ([-+0-9.eE]+|nan|inf)$")
POLYGON = re.compile(r"^(?:polygon|box): \(([-0-9.,; ]+)\)$")
LIMIT = re.compile(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--margin", type=float, required=True, help="allowed ratio as a multiple of the rule's limit")
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    # read the report
    report = Path(args.report)
    if not report.is_file() or report.stat().st_size == 0:
        fail(f"{report} is missing or empty")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"{report} cannot be parsed: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        fail(f"{report} is not a complete marker database")
    print(f"reading {report}")

    # collect the rules and their limits
    limits = {}
    for category in root.find("categories").findall("category"):
        name = (category.findtext("name") or "").strip()
        description = category.findtext("description") or ""
        match = LIMIT.search(description)
        limits[name] = float(match.group(1)) if match else None
    if not limits:
        fail(f"{report} holds no rules")
    missing = [name for name in RATIO_KEYS if name not in limits]
    if missing:
        fail(f"{report} lacks the rules {', '.join(missing)}, so the run did not finish")
    for name in RATIO_KEYS:
        if limits[name] is None:
            fail(f"the limit of {name} cannot be read from its description")
    print(f"{len(limits)} rules in the report")

    # read every marker
    markers = []
    for item in root.find("items").findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        if rule not in limits:
            fail(f"a marker names the unknown rule '{rule}'")
        values, location = {}, None
        for value in item.find("values").findall("value") if item.find("values") is not None else []:
            text = (value.text or "").strip()
            number = VALUE.match(text)
            shape = POLYGON.match(text)
            if number:
                values[number.group(1)] = float(number.group(2))
            elif text.startswith("[#"):
                fail(f"a marker of {rule} holds a value that cannot be read: {text}")
            elif shape:
                points = [tuple(float(c) for c in point.split(",")) for point in shape.group(1).split(";")]
                location = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        if location is None:
            fail(f"a marker of {rule} has no shape")
        ratio = None
        if rule in RATIO_KEYS:
            if RATIO_KEYS[rule] not in values:
                fail(f"a marker of {rule} at {location} has no value {RATIO_KEYS[rule]}")
            ratio = values[RATIO_KEYS[rule]]
            if ratio != ratio:
                fail(f"a marker of {rule} at {location} has no number for {RATIO_KEYS[rule]}")
        layers = {LAYER_KEYS[key]: value for key, value in values.items() if key in LAYER_KEYS}
        largest = max(layers, key=layers.get) if layers and max(layers.values()) > 0 else ""
        markers.append({"rule": rule, "x": location[0], "y": location[1], "ratio": ratio, "largest_layer": largest})

    # judge each rule
    failed = []
    print(f"{'rule':18} {'markers':>7} {'worst ratio':>11} {'limit':>8} {'allowed':>8}")
    for rule, limit in limits.items():
        found = [marker for marker in markers if marker["rule"] == rule]
        if not found:
            continue
        if rule in RATIO_KEYS:
            allowed = args.margin * limit
            worst = max(marker["ratio"] for marker in found)
            over = [marker for marker in found if marker["ratio"] > allowed]
            print(f"{rule:18} {len(found):>7} {worst:>11.1f} {limit:>8g} {allowed:>8g}")
        else:
            over = found
            print(f"{rule:18} {len(found):>7} {'none':>11} {'':>8} {'':>8}")
        for marker in over:
            marker["over"] = True
        failed += over

    # write the markers
    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["rule", "gate_x", "gate_y", "ratio", "largest_layer", "over_allowed"])
        for marker in markers:
            ratio = "" if marker["ratio"] is None else f"{marker['ratio']:.1f}"
            writer.writerow([marker["rule"], f"{marker['x']:.2f}", f"{marker['y']:.2f}", ratio,
                             marker["largest_layer"], "yes" if marker.get("over") else "no"])

    # report the result
    gates = {(round(marker["x"], 2), round(marker["y"], 2)) for marker in markers}
    ratios = [marker for marker in markers if marker["ratio"] is not None and marker["rule"].startswith("Ant.b_")]
    if ratios:
        worst = max(ratios, key=lambda marker: marker["ratio"])
        print(f"worst metal ratio {worst['ratio']:.1f} on {worst['rule']} at gate ({worst['x']:.2f}, {worst['y']:.2f})")
    else:
        print("no metal ratio reaches its rule's limit (the deck reports only nets at or over it)")
    for marker in failed[:40]:
        ratio = "no ratio" if marker["ratio"] is None else f"ratio {marker['ratio']:.1f}"
        print(f"  over: {marker['rule']} {ratio} at gate ({marker['x']:.2f}, {marker['y']:.2f}), "
              f"most from {marker['largest_layer'] or 'unknown'}")
    print(f"wrote {args.csv}")
    if failed:
        fail(f"{len(failed)} markers over the allowed ratio, {len(markers)} markers on {len(gates)} gates")
    print(f"PASS {len(markers)} markers on {len(gates)} gates, none over {args.margin:g} times its rule's limit")


if __name__ == "__main__":
    main()
