#!/usr/bin/env python3
# Planted fault for the timed gate simulation

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True, help="delay file to copy")
    parser.add_argument("--instance", required=True, help="flop whose setup limit on D is raised")
    parser.add_argument("--limit", type=float, required=True, help="new setup limit in ns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # find the flop's cell entry
    text = Path(arguments.sdf).read_text()
    escaped = re.sub(r"([.\[\]$])", r"\\\1", arguments.instance)
    head, *cells = text.split("\n (CELL\n")
    found = [index for index, cell in enumerate(cells) if f"(INSTANCE {escaped})" in cell]
    if len(found) != 1:
        print(f"FAIL gate fault: {len(found)} cells named {arguments.instance} in {arguments.sdf}")
        sys.exit(1)

    # raise the setup limit of both edges of D
    value = f"{arguments.limit:.4f}"
    cell, count = re.subn(r"\(SETUP \((posedge|negedge) D\) \(posedge CLK\) \([^()]*\)\)",
                          lambda match: f"(SETUP ({match.group(1)} D) (posedge CLK) ({value}:{value}:{value}))",
                          cells[found[0]])
    if count != 2:
        print(f"FAIL gate fault: {count} setup checks on D of {arguments.instance}, expected 2")
        sys.exit(1)
    cells[found[0]] = cell
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n (CELL\n".join([head] + cells))
    print(f"setup limit on D of {arguments.instance} raised to {value} ns in {arguments.out}")


if __name__ == "__main__":
    main()
