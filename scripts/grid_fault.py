#!/usr/bin/env python3
# Planted fault for the current density check: a supply strap necked down

import argparse
import json
import re
import sys
from pathlib import Path


def say(text=""):
    print(text, flush=True)


def main():
    parser = argparse.ArgumentParser(description="Neck one special wire of a supply net in a copy of a DEF")
    parser.add_argument("--def", dest="source", required=True, help="routed DEF of the level")
    parser.add_argument("--net", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--from-um", type=float, required=True, help="west end of the neck")
    parser.add_argument("--to-um", type=float, required=True, help="east end of the neck")
    parser.add_argument("--width-um", type=float, required=True, help="width of the neck")
    parser.add_argument("--out", required=True, help="the copy of the DEF")
    parser.add_argument("--expect", required=True, help="JSON that names the net, layer and box of the fault")
    options = parser.parse_args()

    text = Path(options.source).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"{options.source} gives no units")
    scale = int(units.group(1))

    # the net's one horizontal wire on the layer in SPECIALNETS
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        sys.exit(f"{options.source} has no SPECIALNETS")
    entry = re.search(r"^    - " + re.escape(options.net) + r" .*?;\n", special.group(1), re.M | re.S)
    if not entry:
        sys.exit(f"{options.net} is not a special net of {options.source}")
    wire = re.compile(r"(\+ ROUTED|NEW) " + re.escape(options.layer) +
                      r" (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    found = list(wire.finditer(entry.group(0)))
    low = round(options.from_um * scale)
    high = round(options.to_um * scale)
    chosen = [match for match in found
              if match.group(5) == match.group(7) and min(int(match.group(4)), int(match.group(6))) < low
              and max(int(match.group(4)), int(match.group(6))) > high]
    if len(chosen) != 1:
        sys.exit(f"{len(chosen)} wires of {options.net} on {options.layer} span {options.from_um} to "
                 f"{options.to_um} um, not one")
    match = chosen[0]
    lead, width, shape, x0, y, x1 = match.group(1), int(match.group(2)), match.group(3), \
        int(match.group(4)), int(match.group(5)), int(match.group(6))
    west, east = min(x0, x1), max(x0, x1)
    neck = round(options.width_um * scale)
    if neck >= width:
        sys.exit(f"the neck of {options.width_um} um is no narrower than the wire's {width / scale} um")

    # the wire in three pieces, the middle one narrow
    pieces = (f"{lead} {options.layer} {width} + SHAPE {shape} ( {west} {y} ) ( {low} {y} )\n"
              f"      NEW {options.layer} {neck} + SHAPE {shape} ( {low} {y} ) ( {high} {y} )\n"
              f"      NEW {options.layer} {width} + SHAPE {shape} ( {high} {y} ) ( {east} {y} )")
    new_entry = entry.group(0)[:match.start()] + pieces + entry.group(0)[match.end():]
    start = special.start(1) + entry.start()
    changed = text[:start] + new_entry + text[start + len(entry.group(0)):]
    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(changed)

    box = [low / scale, (y - neck / 2) / scale, high / scale, (y + neck / 2) / scale]
    Path(options.expect).write_text(json.dumps({"net": options.net, "layer": options.layer, "box": box}) + "\n")
    say(f"necked {options.net} on {options.layer} at y = {y / scale} um from {width / scale} um to "
        f"{options.width_um} um between x = {options.from_um} and {options.to_um} um in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
