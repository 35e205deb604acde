#!/usr/bin/env python3
# Port timing of one hardened level on its own

import argparse
import os
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import CORNERS, ROOT, condense_ports, liberty_files, netlist_modules, say, spef_design

SCRIPT = ROOT / "scripts" / "level_timing.tcl"


def run_case(mode, corner, options, netlist, spef):
    folder = options.work / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    environment = dict(os.environ)
    environment.update({
        "LEVEL_REPORTS": str(folder),
        "LEVEL_ROOT": str(ROOT),
        "LEVEL_TOP": options.top,
        "LEVEL_SDC": str(options.sdc[mode]),
        "LEVEL_LIBERTY": " ".join(str(path) for path in liberty_files(corner, ROOT / CORNERS[corner]["receiver"])),
        "LEVEL_NETLIST": str(netlist),
        "LEVEL_SPEF": str(spef[corner]),
    })
    say(f"running {mode} at {corner}")
    start = time.time()
    with open(folder / "level_timing.log", "w") as log:
        result = subprocess.run(shlex.split(options.tool) + [str(SCRIPT)], stdout=log, stderr=subprocess.STDOUT,
                                env=environment, cwd=folder)
    say(f"finished {mode} at {corner} in {time.time() - start:.0f} s, exit {result.returncode}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Port timing of one hardened level on its own")
    parser.add_argument("--run", required=True, help="sign-off run folder of the level, or one laid out like it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--tool", required=True, help="command line of the layout tool, without the script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()

    def absolute(path):
        path = Path(path)
        return path if path.is_absolute() else ROOT / path

    options.work = absolute(options.work)
    run = absolute(options.run)
    options.sdc = dict(entry.partition("=")[::2] for entry in options.sdc)
    options.sdc = {mode: absolute(path) for mode, path in options.sdc.items()}
    netlist = run / "layout" / "final.v"
    spef = {corner: run / "parasitics" / f"{names['name']}.spef" for corner, names in CORNERS.items()}

    # inputs
    needed = [SCRIPT, netlist, *spef.values(), *options.sdc.values()]
    needed += [path for corner in CORNERS for path in liberty_files(corner, ROOT / CORNERS[corner]["receiver"])]
    missing = [str(path) for path in needed if not path.is_file()]
    for path in missing:
        say(f"missing: {path}")
    if missing:
        say(f"FAIL level timing: {len(missing)} input files are missing")
        return 1
    problems = []
    if options.top not in netlist_modules(netlist):
        problems.append(f"{netlist} does not define {options.top}")
    for corner, path in spef.items():
        if spef_design(path) != options.top:
            problems.append(f"{path} does not describe {options.top}")
    if problems:
        for problem in problems:
            say(f"problem: {problem}")
        say("FAIL level timing: the inputs do not fit together")
        return 1

    # sessions
    cases = [(mode, corner) for mode in options.sdc for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        codes = list(pool.map(lambda case: run_case(*case, options, netlist, spef), cases))

    # port tables
    for (mode, corner), code in zip(cases, codes):
        folder = options.work / f"{mode}_{corner}"
        log = folder / "level_timing.log"
        if code or not log.is_file() or "level timing finished" not in log.read_text():
            problems.append(f"{mode} at {corner}: the session did not finish (see {log})")
            continue
        case_problems = []
        rows = condense_ports(folder, case_problems)
        problems += [f"{mode} at {corner}: {problem}" for problem in case_problems]
        if rows:
            timed = [row for row in rows if row.get("slack_ns")]
            worst = min(timed, key=lambda row: float(row["slack_ns"]), default=None)
            say(f"{mode} at {corner}: {len(rows)} port rows, {len(timed)} with a path"
                + (f", worst {worst['slack_ns']} ns at {worst['pin']} ({worst['side']})" if worst else ""))
    for problem in problems:
        say(f"problem: {problem}")
    if problems:
        say(f"FAIL level timing: {len(problems)} problems")
        return 1
    say("level timing finished")
    return 0


if __name__ == "__main__":
    sys.exit(main())
