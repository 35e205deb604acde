#!/usr/bin/env python3
"""Failing paths by cause"""

import argparse
import json
import re
import sys
from pathlib import Path

# causes, in the order in which a path is given one
SLICE_PREFIX = re.compile(r'^u_slice\d/')
CAUSES = [
    ("history SRAM reads", lambda start, end: "u_hist_ctrl" in start and "u_macro/A_DOUT" in start),
    ("receive SRAM reads", lambda start, end: "u_rxbuf_sram" in start and "u_macro/B_DOUT" in start),
    ("SRAM inputs", lambda start, end: "u_macro/" in end),
    ("predict-and-correct", lambda start, end: "u_pc_engine" in start or "u_pc_engine" in end),
    ("dose stages", lambda start, end: "dose" in start or "dose" in end),
    ("links and ports", lambda start, end: "/" not in start or "/" not in end.rstrip("/")
     or bool(SLICE_PREFIX.match(start)) != bool(SLICE_PREFIX.match(end))
     or any(unit in start + end for unit in ("u_link_in", "u_link_tx"))),
]


def unit_of(pin):
    """The RTL instance that holds a pin, below the slice instance where there is one."""
    name = SLICE_PREFIX.sub("", pin)
    unit = name.split(".")[0].split("/")[0]
    return "clock gate enables" if unit.startswith("clockgate") else unit


def cause_of(start, end):
    for name, test in CAUSES:
        if test(start, end):
            return name
    return f"other: {unit_of(end)}"


def stages(check):
    """Cells, the slowest cell, and the wire delay along the data path, in ns."""
    path = check["source_path"]
    cells, wire, slowest = 0, 0.0, (0.0, "")
    for before, after in zip(path, path[1:]):
        step = (after["arrival"] - before["arrival"]) * 1e9
        if after["instance"] == before["instance"]:
            cells += 1
            if step > slowest[0]:
                slowest = (step, f"{after['instance']} ({after['cell']})")
        else:
            wire += step
    launch = check["source_clock_path"][-1]["arrival"] * 1e9 if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] * 1e9 if check.get("target_clock_path") else 0.0
    return cells, slowest, wire, capture - launch


def describe(check):
    cells, slowest, wire, skew = stages(check)
    return {"start": check["startpoint"], "end": check["endpoint"], "slack_ns": round(check["slack"] * 1e9, 3),
            "cells": cells, "slowest_ns": round(slowest[0], 3), "slowest": slowest[1], "wire_ns": round(wire, 3),
            "skew_ns": round(skew, 3)}


def read(folder, kind):
    path = Path(folder) / f"{kind}_endpoints.json"
    if not path.is_file():
        sys.exit(f"FAIL {path} is missing")
    checks = json.loads(path.read_text() or "{}").get("checks")
    if checks is None:
        sys.exit(f"FAIL {path} holds no checks")
    return [check for check in checks if check.get("path_group") not in ("asynchronous",)]


def main():
    parser = argparse.ArgumentParser(description="Group the failing setup or hold endpoints of timing sessions by cause")
    parser.add_argument("--session", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a timing session's report folder that holds setup_endpoints.json and hold_endpoints.json")
    parser.add_argument("--kind", choices=("setup", "hold"), default="setup")
    parser.add_argument("--worst", type=int, default=3, help="paths listed in each group")
    parser.add_argument("--json", help="write the groups to this file")
    options = parser.parse_args()

    result = {}
    for entry in options.session:
        label, _, folder = entry.partition("=")
        if not folder:
            sys.exit(f"FAIL --session {entry}: give LABEL=FOLDER")
        checks = read(folder, options.kind)
        if not checks:
            sys.exit(f"FAIL {folder}: no {options.kind} path reported")
        groups = {}
        for check in checks:
            start = check["startpoint"]
            end = check["endpoint"]
            groups.setdefault(cause_of(start, end), []).append(check)
        failing = sum(1 for check in checks if check["slack"] < 0)
        print(f"\n{label}: {options.kind}, {len(checks)} endpoints reported, {failing} failing")
        worst_paths = [describe(check) for check in sorted(checks, key=lambda check: check["slack"])[:options.worst]]
        print("  worst paths:")
        for path in worst_paths:
            print(f"    {path['slack_ns']:7.3f}  {path['start']} -> {path['end']}  ({cause_of(path['start'], path['end'])})")
        print(f"  {'cause':32} {'failing':>7} {'worst ns':>9}")
        rows = []
        for cause, members in sorted(groups.items(), key=lambda item: min(c["slack"] for c in item[1])):
            members.sort(key=lambda check: check["slack"])
            misses = [check for check in members if check["slack"] < 0]
            worst = members[0]["slack"] * 1e9
            print(f"  {cause:32} {len(misses):7d} {worst:9.3f}")
            paths = [describe(check) for check in members[:options.worst]]
            rows.append({"cause": cause, "failing": len(misses), "worst_ns": round(worst, 3), "paths": paths})
        for row in rows:
            print(f"  {row['cause']}:")
            for path in row["paths"]:
                print(f"    {path['slack_ns']:7.3f}  {path['start']} -> {path['end']}")
                print(f"             {path['cells']} cells, slowest {path['slowest_ns']:.3f} ns in {path['slowest']}, "
                      f"wire {path['wire_ns']:.3f} ns, capture minus launch clock {path['skew_ns']:+.3f} ns")
        result[label] = {"kind": options.kind, "endpoints": len(checks), "failing": failing, "worst": worst_paths,
                         "groups": rows}
    if options.json:
        Path(options.json).write_text(json.dumps(result, indent=1) + "\n")


if __name__ == "__main__":
    main()
