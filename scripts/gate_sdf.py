#!/usr/bin/env python3
# Delay files of both levels for timing-annotated simulation

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import BLOCK_INSTANCES, ROOT, say

SCRIPT = ROOT / "scripts" / "gate_sdf.tcl"
RECEIVER = "lid_rx_phy"
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

# corners as sign-off names them, with the SRAMs' own corner names
CORNERS = {
    "slow": {"name": "slow_1p08V_125C", "sram": "slow_1p08V_125C", "receiver": "views/lid_rx_phy_slow.lib"},
    "fast": {"name": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C", "receiver": "views/lid_rx_phy_fast.lib"},
    "typ": {"name": "typ_1p20V_25C", "sram": "typ_1p20V_25C", "receiver": "views/lid_rx_phy_typ.lib"},
}


def fail(text):
    say(f"FAIL gate delays: {text}")
    sys.exit(1)


def liberty_files(corner):
    flow = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    names = CORNERS[corner]
    files = [flow / "platforms/ihp-sg13g2/lib" / f"sg13g2_stdcell_{names['name']}.lib"]
    files += [pdk / "ihp-sg13g2/libs.ref/sg13g2_sram/lib" / f"{sram}_{names['sram']}.lib" for sram in SRAMS]
    files.append(ROOT / names["receiver"])
    return files


def split_cells(text):
    head, *cells = text.split("\n (CELL\n")
    return head, cells


def cell_type(cell):
    match = re.search(r'\(CELLTYPE "([^"]+)"\)', cell)
    return match.group(1) if match else None


def cell_instance(cell):
    match = re.search(r"\(INSTANCE ?([^)]*)\)", cell)
    return match.group(1).strip() if match else None


# Receiver
# The testbench's receiver model launches its outputs 0.8 to 2.5 ns after
# rx_clk by itself, so the receiver's Liberty arcs would count twice. Its
# cell entry is taken out, and the wires at its pins stay.
def drop_receiver(path):
    head, cells = split_cells(path.read_text())
    kept = [cell for cell in cells if cell_type(cell) != RECEIVER]
    dropped = len(cells) - len(kept)
    path.write_text("\n (CELL\n".join([head] + kept))
    return dropped, len(kept)


# Arcs that a specify path can't hold start at an output pin. The file
# written with them may differ from the other only in the receiver's cell.
def output_arcs_only_in_receiver(path, with_outputs):
    _, plain = split_cells(path.read_text())
    _, extended = split_cells(with_outputs.read_text())
    if len(plain) != len(extended):
        return [f"{len(plain)} cells against {len(extended)}"]
    return [cell_instance(cell) for cell, other in zip(plain, extended)
            if cell != other and cell_type(cell) != RECEIVER]


def write_level(tool, level, corner, inputs, work, period):
    folder = work / "sessions" / f"{level}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    sdf = work / f"{level}_{corner}.sdf"
    environment = dict(os.environ)
    environment.update({
        "SDF_LIBERTY": " ".join(str(path) for path in liberty_files(corner)),
        "SDF_NETLISTS": " ".join(str(path) for path in inputs["netlists"]),
        "SDF_TOP": inputs["top"],
        "SDF_SPEF": str(inputs["spef"][corner]),
        "SDF_BLOCK_SPEF": str(inputs["block_spef"][corner]) if inputs["block_spef"] else "",
        "SDF_BLOCK_INSTANCES": " ".join(inputs["instances"]),
        "SDF_SDC": str(inputs["sdc"]),
        "SDF_PERIOD": period,
        "SDF_ROOT": str(ROOT),
        "SDF_WORK": str(folder.resolve()),
        "SDF_FILE": str(sdf.resolve()),
    })
    started = time.time()
    log = folder / "session.log"
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(tool) + [str(SCRIPT)], stdout=output, stderr=subprocess.STDOUT,
                                env=environment, cwd=folder)
    text = log.read_text()
    problems = []
    if result.returncode != 0:
        problems.append(f"exit {result.returncode}")
    for line in text.splitlines():
        if re.search(r"\bError\b|\[ERROR", line):
            problems.append(line.strip())
    if "delays written to" not in text:
        problems.append("the session did not finish")
    if not sdf.exists() or not Path(f"{sdf}.outputs").exists():
        problems.append("no delay file")
    return level, corner, sdf, folder, time.time() - started, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-run", required=True, help="the slice's extraction run (layout/, parasitics/)")
    parser.add_argument("--cluster-run", required=True, help="the cluster's extraction run")
    parser.add_argument("--slice-sdc", required=True)
    parser.add_argument("--cluster-sdc", required=True)
    parser.add_argument("--period", default="", help="clk_core period in ns, where the constraints take one")
    parser.add_argument("--corners", default="slow,fast,typ")
    parser.add_argument("--tool", required=True, help="timing tool command line")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    slice_run = Path(arguments.slice_run).resolve()
    cluster_run = Path(arguments.cluster_run).resolve()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    corners = arguments.corners.split(",")

    # check the inputs
    levels = {
        "cluster": {
            "top": "lid_cluster",
            "netlists": [slice_run / "layout/final.v", cluster_run / "layout/final.v"],
            "spef": {corner: cluster_run / "parasitics" / f"{CORNERS[corner]['name']}.spef" for corner in corners},
            "block_spef": {corner: slice_run / "parasitics" / f"{CORNERS[corner]['name']}.spef" for corner in corners},
            "instances": BLOCK_INSTANCES,
            "sdc": Path(arguments.cluster_sdc).resolve(),
        },
        "slice": {
            "top": "lid_slice",
            "netlists": [slice_run / "layout/final.v"],
            "spef": {corner: slice_run / "parasitics" / f"{CORNERS[corner]['name']}.spef" for corner in corners},
            "block_spef": None,
            "instances": [],
            "sdc": Path(arguments.slice_sdc).resolve(),
        },
    }
    missing = []
    for level in levels.values():
        paths = level["netlists"] + list(level["spef"].values()) + [level["sdc"]]
        if level["block_spef"]:
            paths += list(level["block_spef"].values())
        missing += [str(path) for path in paths if not path.exists()]
    for corner in corners:
        missing += [str(path) for path in liberty_files(corner) if not path.exists()]
    if missing:
        fail("missing " + ", ".join(missing))
    say(f"slice run:   {slice_run}")
    say(f"cluster run: {cluster_run}")

    # write every level and corner
    jobs = [(level, corner) for corner in corners for level in levels]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: write_level(arguments.tool, job[0], job[1], levels[job[0]], work,
                                                        arguments.period), jobs))

    # take the receiver's cell out and check the rest
    failed = []
    for level, corner, sdf, folder, seconds, problems in results:
        say(f"{level} {corner}: {seconds:.0f} s, log {folder / 'session.log'}")
        if problems:
            failed.append(f"{level} {corner}: {'; '.join(problems[:3])}")
            continue
        outputs = Path(f"{sdf}.outputs")
        stray = output_arcs_only_in_receiver(sdf, outputs)
        if stray:
            failed.append(f"{level} {corner}: arcs from output pins outside the receiver, such as {stray[0]}")
        outputs.unlink()
        dropped, kept = drop_receiver(sdf)
        expected = 1 if level == "cluster" else 0
        if dropped != expected:
            failed.append(f"{level} {corner}: {dropped} receiver cells, expected {expected}")
        say(f"  {kept} cells written to {sdf}, receiver cells taken out: {dropped}")
    if failed:
        for line in failed:
            say(f"  {line}")
        fail(f"{len(failed)} of {len(results)} delay files")
    say(f"PASS gate delays: {len(results)} files in {work}")


if __name__ == "__main__":
    main()
