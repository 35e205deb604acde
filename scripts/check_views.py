#!/usr/bin/env python3
"""Timing views and abstract of a hardened level."""

import argparse
import re
import sys
from pathlib import Path

CELL = "lid_slice"
CLOCK = "clk_core"


def pin_groups(text):
    """Name and body of every pin group of the cell."""
    pins = {}
    for match in re.finditer(r'^\s*pin\("?([^")]+)"?\)\s*\{', text, re.M):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        pins[match.group(1)] = text[match.end():index]
    return pins


def clock_to_output(body):
    """Least table entry of the clock-to-output arcs of one output pin."""
    values = []
    for timing in re.split(r"\btiming\(\)", body)[1:]:
        if f'related_pin : "{CLOCK}"' not in timing or "rising_edge" not in timing:
            continue
        for table in re.findall(r"cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\((.*?)\);", timing, re.S):
            numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table)]
            values.append(numbers[0])
    return min(values) if values else None


def read_view(path):
    text = Path(path).read_text()
    if not re.search(rf'^\s*cell\s*\(\s*"?{CELL}"?\s*\)', text, re.M):
        raise SystemExit(f"FAIL {path}: no cell {CELL}")
    pins = pin_groups(text)
    outputs = {name: clock_to_output(body) for name, body in pins.items() if "direction : output" in body}
    return pins, {name: value for name, value in outputs.items() if value is not None}


def lef_pins(path):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {CELL}\b(.*?)^END {CELL}", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"FAIL {path}: no macro {CELL}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    return set(re.findall(r"^\s*PIN\s+(\S+)", macro.group(1), re.M)), size.groups() if size else None


def main():
    global CELL
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typ", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", default=CELL)
    args = parser.parse_args()
    CELL = args.cell

    failed = 0
    views = {}
    for corner in ("slow", "typ", "fast"):
        path = getattr(args, corner)
        print(f"reading {corner} view {path}")
        views[corner] = read_view(path)
        pins, outputs = views[corner]
        if not outputs:
            print(f"FAIL {corner}: no clock-to-output arc from {CLOCK}")
            failed += 1
            continue
        worst = max(outputs, key=outputs.get)
        print(f"{corner}: {len(pins)} pins, {len(outputs)} outputs timed from {CLOCK}, "
              f"clock to output {min(outputs.values()):.3f} to {outputs[worst]:.3f} ns ({worst})")

    # every output faster at fast than at typ, and at typ than at slow
    slow, typ, fast = (views[corner][1] for corner in ("slow", "typ", "fast"))
    for name in sorted(slow):
        order = [table.get(name) for table in (fast, typ, slow)]
        if None in order or not order[0] < order[1] < order[2]:
            print(f"FAIL {name}: clock to output fast, typ, slow = {order}")
            failed += 1
    if slow and fast:
        print(f"largest clock to output: fast {max(fast.values()):.3f} ns, typ {max(typ.values()):.3f} ns, "
              f"slow {max(slow.values()):.3f} ns")

    # the abstract has every pin of the views
    names, size = lef_pins(args.lef)
    missing = {re.sub(r"\[\d+\]$", "", name) for name in set(views["slow"][0]) - names}
    print(f"abstract: {len(names)} pins, {size[0] if size else '?'} x {size[1] if size else '?'} um")
    if missing or not size:
        print(f"FAIL abstract: no size or no pin for {' '.join(sorted(missing))}")
        failed += 1

    print(f"{failed} of the view checks failed" if failed else "view checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
