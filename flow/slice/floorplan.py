#!/usr/bin/env python3
"""Slice floorplan on the frozen outline."""

import argparse
import math
import re
from pathlib import Path

# The outline was set at RTL freeze from 52% utilization of the first
# synthesis. A later netlist moves the utilization, never the outline.
CORE_SITES = 1960
CORE_ROWS = 263
UTILIZATION_LIMIT = 0.60
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 8 * SITE_WIDTH
MARGIN_Y = ROW_HEIGHT
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# west edge, northern part, listed from north to south, on alternate layers
# The pitch is three horizontal tracks of 0.42 um, so every pin sits on one.
PIN_LAYERS = ("Metal3", "Metal5")
PIN_PITCH = 1.26
PIN_TOP_MARGIN = 20.0
PIN_ORDER = [
    "link_data", "link_valid", "link_ready", "line_sync",
    "clk_core", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out",
    "status", "pix_row_start", "pix_data",
]


def lef_sizes(paths):
    """Width and height of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_cells(path):
    """Ports as (name, width) and the master of every instance."""
    text = Path(path).read_text()
    ports = []
    for _, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M):
        ports.append((name, abs(int(msb) - int(lsb)) + 1 if msb else 0))
    masters = re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", text, re.M)
    return ports, masters


def scan_twin(master):
    """Scan flop that replaces a plain one."""
    return re.sub(r"^sg13g2_df", "sg13g2_sdf", master)


def outline(masters, sizes):
    """Die and core boxes of the frozen outline, and the netlist's utilization."""
    cells = sum(math.prod(sizes[scan_twin(m)]) for m in masters if m != SRAM)
    srams = [sizes[m] for m in masters if m == SRAM]
    macro_area = sum(w * h for w, h in srams)
    core_width = round(CORE_SITES * SITE_WIDTH, 3)
    core_height = round(CORE_ROWS * ROW_HEIGHT, 3)
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)
    die = (0.0, 0.0, round(core[2] + MARGIN_X, 3), round(core[3] + MARGIN_Y, 3))
    utilization = (cells + macro_area) / (core_width * core_height)
    print(f"cells {len(masters) - len(srams)}, {cells:.0f} um2 with scan flops; SRAMs {macro_area:.0f} um2")
    print(f"core {core_width:.2f} x {core_height:.2f} um, die {die[2]:.2f} x {die[3]:.2f} um, "
          f"utilization {utilization:.3f}")
    if utilization > UTILIZATION_LIMIT:
        raise SystemExit(f"utilization {utilization:.3f} on the frozen outline is over {UTILIZATION_LIMIT}")
    return die, core


def sram_places(core, size):
    """North SRAM in R0 and south SRAM in MX, both flush with the east edge."""
    width, height = size
    x = core[0] + math.floor((core[2] - core[0] - width) / SITE_WIDTH) * SITE_WIDTH
    return {"north": (x, core[3] - height, "R0"), "south": (x, core[1], "MX")}


def pin_places(ports, die):
    """Pins down the west edge from near its north end, in PIN_ORDER."""
    widths = dict(ports)
    missing = [name for name in widths if name not in PIN_ORDER]
    if missing:
        raise SystemExit(f"no pin place for {', '.join(missing)}")
    bits = []
    for name in PIN_ORDER:
        width = widths[name]
        bits += [f"{name}[{index}]" for index in range(width)] if width else [name]
    top = math.floor((die[3] - PIN_TOP_MARGIN) / PIN_PITCH) * PIN_PITCH
    return [(bit, PIN_LAYERS[index % len(PIN_LAYERS)], die[0], round(top - index * PIN_PITCH, 3))
            for index, bit in enumerate(bits)]


def write_plan(folder, die, core, srams, pins):
    folder.mkdir(parents=True, exist_ok=True)
    area = lambda box: " ".join(f"{value:.2f}" for value in box)
    (folder / "outline.mk").write_text(
        "# Slice outline, written by floorplan.py\n"
        f"export DIE_AREA = {area(die)}\n"
        f"export CORE_AREA = {area(core)}\n")
    lines = ["# Slice macro and pin plan, written by floorplan.py", ""]
    lines.append(f"set sram_master {SRAM}")
    lines.append("set sram_places {")
    lines += [f"  {side} {{{x:.2f} {y:.2f} {orient}}}" for side, (x, y, orient) in srams.items()]
    lines.append("}")
    lines.append("set pin_places {")
    lines += [f"  {{{bit}}} {{{layer} {x:.2f} {y:.2f}}}" for bit, layer, x, y in pins]
    lines.append("}")
    (folder / "plan.tcl").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    ports, masters = netlist_cells(args.netlist)
    die, core = outline(masters, sizes)
    srams = sram_places(core, sizes[SRAM])
    pins = pin_places(ports, die)
    write_plan(Path(args.out), die, core, srams, pins)
    print(f"{len(pins)} pins from y = {pins[0][3]:.2f} to {pins[-1][3]:.2f} um on the west edge")


if __name__ == "__main__":
    main()
