#!/usr/bin/env python3
"""Routed cluster checks: layers, receiver halo and dose bus."""

import argparse
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
LANE = re.compile(r"lane_[pn]\[\d\]$")
LANE_LAYERS = ["TopMetal2"]
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
HALO_FREE = ["TopMetal2"]
RECEIVER = "lid_rx_phy"
SLICE = "lid_slice"
DOSE_START = re.compile(r"u_dose_pipe\.north_stage\\?\[\d+\\?\]")
DOSE_END = re.compile(r"u_dose_pipe\.dose_out")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")


def sections(text, name):
    """Statements of a DEF section, one for each object."""
    body = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    return [statement for statement in re.split(r"^\s*- ", body.group(1), flags=re.M) if statement.strip()] if body else []


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        for name, size in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+ BY [\d.]+)", Path(path).read_text(), re.M | re.S):
            width, height = size.split(" BY ")
            sizes[name] = (float(width), float(height))
    return sizes


def components(text, units):
    """{name: (master, x, y)} of the placed components."""
    found = {}
    for statement in sections(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if place:
            found[words[0]] = (words[1], int(place.group(1)) / units, int(place.group(2)) / units)
    return found


def shapes(statement, units, special):
    """(layer, x1, y1, x2, y2) of every wire and via point of a net, in um."""
    found = []
    for part in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", statement)[1:]:
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "RECT":
                # a patch relative to the last point
                dx1, dy1, dx2, dy2 = (int(value) / units for value in words[index + 2:index + 6])
                x, y = points[-1]
                found.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index += 7
            elif words[index] == "(":
                close = words.index(")", index)
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
                index = close + 1
            elif words[index] == "+" and words[index + 1:index + 2] in (["SHAPE"], ["STYLE"], ["MASK"]):
                # special wiring names its shape, style or mask between points
                index += 3
            elif words[index] in ("+", ";"):
                break
            else:
                index += 1
        for start, end in zip(points, points[1:] or points):
            found.append((layer, min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1])))
    return found


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the receiver and the slice")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = macro_sizes(args.lef)
    placed = components(text, units)
    failures = []

    receivers = [(x, y) for master, x, y in placed.values() if master == RECEIVER]
    slices = [x for master, x, y in placed.values() if master == SLICE]
    if len(receivers) != 1 or len(slices) != 4:
        sys.exit(f"expected one receiver and four slices, found {len(receivers)} and {len(slices)}")
    receiver_x, receiver_y = receivers[0]
    halo = (0.0, receiver_y, receiver_x, receiver_y + sizes[RECEIVER][1])
    top_region_east = min(slices)

    # signal layers and the halo
    nets = {}
    for statement in sections(text, "NETS"):
        name = statement.split()[0]
        nets[name] = statement
        allowed = LANE_LAYERS if LANE.match(name) else SIGNAL_LAYERS
        for layer, *box in shapes(statement, units, False):
            if layer not in allowed:
                failures.append(f"signal net {name} uses {layer}")
            if layer not in HALO_FREE and overlaps(box, halo):
                failures.append(f"signal net {name} crosses the receiver halo on {layer}")
    for statement in sections(text, "SPECIALNETS"):
        name = statement.split()[0]
        for layer, *box in shapes(statement, units, True):
            if layer in LAYER_ORDER and layer not in HALO_FREE and overlaps(box, halo):
                failures.append(f"supply or lane net {name} crosses the receiver halo on {layer}")
    halo_cells = [name for name, (master, x, y) in placed.items()
                  if master not in (RECEIVER, SLICE) and halo[0] <= x < halo[2] and halo[1] <= y < halo[3]]
    failures += [f"cell {name} stands in the receiver halo" for name in halo_cells]

    # dose bus, from the first stage through repeaters to the second
    pins = {name: re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]) for name, statement in nets.items()}
    by_instance = {}
    for name, connections in pins.items():
        for instance, _ in connections:
            by_instance.setdefault(instance, []).append(name)
    frontier = [name for name, connections in pins.items()
                if any(DOSE_START.match(instance) and pin == "Q" for instance, pin in connections)]
    dose_nets = set()
    while frontier:
        name = frontier.pop()
        if name in dose_nets:
            continue
        dose_nets.add(name)
        for instance, pin in pins[name]:
            master = placed.get(instance, ("",))[0]
            if REPEATER.match(master) and pin == "A":
                frontier += [other for other in by_instance[instance] if other != name]
    reached = sum(1 for name in dose_nets for instance, pin in pins[name] if DOSE_END.match(instance) and pin == "D")
    if reached != 128:
        failures.append(f"the dose bus reaches {reached} second-stage flops, not 128")
    for name in sorted(dose_nets):
        for layer, *box in shapes(nets[name], units, False):
            if box[2] > top_region_east:
                failures.append(f"dose net {name} leaves the top region on {layer} at x = {box[2]:.2f}")
                break

    print(f"checked {len(nets)} signal nets, the receiver halo ({halo[0]:.2f}, {halo[1]:.2f}) to "
          f"({halo[2]:.2f}, {halo[3]:.2f}) and {len(dose_nets)} dose bus nets west of x = {top_region_east:.2f}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"{len(failures)} routing checks failed")
    print("routing checks passed")


if __name__ == "__main__":
    main()
