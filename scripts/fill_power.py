#!/usr/bin/env python3
# Workload power of a level from its extraction

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "fill_power.tcl"
GROUPS = ("clock", "sequential", "combinational", "macro")


def say(text=""):
    print(text, flush=True)


def fail(text):
    say(f"FAIL fill power: {text}")
    sys.exit(1)


# Liberty of each cell at the corner
# A kit file is named CELL_CORNER.lib, and a view of the project's own may
# carry only the corner's first word (lid_slice_typ.lib).
def find_liberty(cell, corner, folders):
    for folder in folders:
        for name in (f"{cell}_{corner}.lib", f"{cell}_{corner.split('_')[0]}.lib"):
            path = Path(folder) / name
            if path.is_file():
                return path
    return None


def library_cells(path):
    return set(re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", path.read_text(), re.M))


def netlist_cells(path):
    text = path.read_text()
    modules = set(re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M))
    cells = set(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+\\?\S+\s*\(\s*\.", text, re.M))
    return cells - modules - {"module"}


def nominal_voltage(path):
    match = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)", path.read_text(), re.M)
    if not match:
        fail(f"{path} gives no nom_voltage")
    return float(match.group(1))


def run_step(step, command, environment, work):
    environment = dict(environment, POWER_STEP=step)
    log = work / f"{step}.log"
    started = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment, cwd=work)
    text = log.read_text()
    say(f"{step}: {time.time() - started:.0f} s, exit {result.returncode}, log {log}")
    problems = [line.strip() for line in text.splitlines() if re.match(r"^(Error|\[ERROR|NO LIBERTY)", line)]
    finish = {"groups": "power groups finished", "power": "power finished"}[step]
    if result.returncode or finish not in text or problems:
        say("\n".join(text.splitlines()[-10:]))
        fail(f"the {step} step did not finish: {'; '.join(problems[:3]) or f'exit {result.returncode}'}")
    return text


def read_groups(path):
    clock, register = set(), set()
    for line in path.read_text().splitlines():
        kind, _, name = line.partition("\t")
        (clock if kind == "clock" else register).add(name.replace("\\", ""))
    return clock, register


def sum_instances(path, stdcells, clock, register):
    figures = {group: 0.0 for group in GROUPS}
    macros = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{path} has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path.name} line {number} does not parse")
        name, cell = fields[0].replace("\\", ""), fields[1]
        total = float(fields[5]) * 1e3
        if cell not in stdcells:
            macros.setdefault(cell, []).append(total)
            figures["macro"] += total
        elif name in clock:
            figures["clock"] += total
        elif name in register:
            figures["sequential"] += total
        else:
            figures["combinational"] += total
    return figures, macros


def net_groups(path, voltage):
    groups = {}
    lines = path.read_text().splitlines()
    for line in lines[1:]:
        group, net, wire, density, driver = line.split("\t")
        entry = groups.setdefault(group, {"nets": 0, "wire_pf": 0.0, "switching_mw": 0.0, "undriven": 0})
        entry["nets"] += 1
        entry["wire_pf"] += float(wire)
        # Only the wire's share of the switching power, 0.5 C V^2 per transition.
        entry["switching_mw"] += 0.5 * float(wire) * 1e-12 * voltage ** 2 * float(density) * 1e3
        entry["undriven"] += not driver
    return groups


def main():
    parser = argparse.ArgumentParser(description="Power of a level on the workload's activity and an extraction")
    parser.add_argument("--run", required=True, help="sign-off run folder of the level, or one laid out like it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corner", default="typ_1p20V_25C")
    parser.add_argument("--cell-library", default="sg13g2_stdcell")
    parser.add_argument("--liberty-dir", action="append", default=[], help="folder of Liberty files")
    parser.add_argument("--sdc", required=True, help="functional mode constraints, for the clock groups and loads")
    parser.add_argument("--tool", required=True, help="timer command line, the script follows")
    parser.add_argument("--work", required=True)
    parser.add_argument("--signoff-report", required=True, help="the level's sign-off report.json")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=JSON",
                        help="a hardened block's fill_power.json, counted for each instance")
    parser.add_argument("--fixed-power", help="sign-off configuration whose [power] macro_mw is added")
    parser.add_argument("--net-group", action="append", nargs=3, default=[], metavar=("NAME", "PORTS", "PINS"),
                        help="nets reached from these ports and pins through buffers, reported together")
    parser.add_argument("--reference", help="fill_power.json of the same level on another extraction")
    parser.add_argument("--label", default="this run", help="name of this run in the comparison")
    parser.add_argument("--reference-label", default="reference", help="name of the reference in the comparison")
    parser.add_argument("--match-signoff", type=float, metavar="PERCENT",
                        help="fail unless the level's figures are this close to sign-off's")
    parser.add_argument("--target", action="append", default=[], metavar="FIGURE=MW",
                        help="upper limit of total_mw or own_logic_mw")
    options = parser.parse_args()

    def absolute(path):
        path = Path(path)
        return path if path.is_absolute() else ROOT / path

    run = absolute(options.run)
    work = absolute(options.work)
    netlist = run / "layout" / "final.v"
    spef = run / "parasitics" / f"{options.corner}.spef"
    activity = run / "activity" / "activity.tcl"
    report_path = absolute(options.signoff_report)
    needed = [SCRIPT, netlist, spef, activity, absolute(options.sdc), report_path]
    needed += [absolute(path) for path in [options.reference, options.fixed_power] if path]
    needed += [absolute(entry.partition("=")[2]) for entry in options.block]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")
    say(f"power of {options.top} at {options.corner}: {netlist}, {spef}, activity {activity}")
    if work.exists():
        shutil.rmtree(work)
    (work / "liberty").mkdir(parents=True)

    # find Liberty for every cell
    folders = [absolute(folder) for folder in options.liberty_dir]
    stdcell_liberty = find_liberty(options.cell_library, options.corner, folders)
    if stdcell_liberty is None:
        fail(f"no Liberty of {options.cell_library} at {options.corner}")
    stdcells = library_cells(stdcell_liberty)
    liberty = [stdcell_liberty]
    say(f"  Liberty {stdcell_liberty}")
    for cell in sorted(netlist_cells(netlist) - stdcells):
        path = find_liberty(cell, options.corner, folders)
        if path is None:
            fail(f"no Liberty of cell {cell} at {options.corner}")
        # The macros' clock-to-output arcs are read as combinational arcs, so
        # that the logic behind a macro output keeps its own activity.
        text, arcs = re.subn(r"timing_type\s*:\s*(rising_edge|falling_edge)\s*;", "timing_type : combinational ;",
                             path.read_text())
        copy = work / "liberty" / path.name
        copy.write_text(text)
        liberty.append(copy)
        say(f"  Liberty {path}, {arcs} output arcs read as combinational")
    voltage = nominal_voltage(stdcell_liberty)

    # run the two steps
    groups_text = " ".join("{%s} {%s} {%s}" % tuple(group) for group in options.net_group)
    environment = dict(os.environ, POWER_WORK=str(work), POWER_ROOT=str(ROOT), POWER_TOP=options.top,
                       POWER_LIBERTY=" ".join(str(path) for path in liberty), POWER_NETLIST=str(netlist),
                       POWER_SDC=str(absolute(options.sdc)), POWER_SPEF=str(spef), POWER_ACTIVITY=str(activity),
                       POWER_NET_GROUPS=groups_text)
    command = shlex.split(options.tool) + [str(SCRIPT)]
    run_step("groups", command, environment, work)
    text = run_step("power", command, environment, work)

    # judge the annotation
    counts = re.search(r"^PINS (\d+) UNANNOTATED (\d+)$", text, re.M)
    if not counts:
        fail("the power step gave no pin count")
    pins, unannotated = int(counts.group(1)), int(counts.group(2))
    say(f"activity on {pins - unannotated} of {pins} pins")
    if unannotated > 0.05 * pins:
        fail(f"{unannotated} of {pins} pins lack the workload's activity (unannotated.txt)")
    loaded = re.search(r"^LOADED UNANNOTATED (\d+)$", text, re.M)
    if not loaded or int(loaded.group(1)):
        fail(f"{loaded.group(1) if loaded else 'an unknown number of'} loaded drivers lack parasitics (parasitics.rpt)")

    # sum by group
    clock, register = read_groups(work / "groups.tsv")
    figures, macros = sum_instances(work / "instances.tsv", stdcells, clock, register)
    report = json.loads(report_path.read_text())["figures"]
    result = {"top": options.top, "run": str(run), "spef": str(spef), "corner": options.corner,
              "groups_mw": figures, "macros_mw": {cell: sum(values) for cell, values in macros.items()}}
    own_logic = sum(figures[group] for group in GROUPS if group != "macro")
    result["own_logic_mw"] = own_logic
    signoff_own = report["power_mw"] - report["macro_power_mw"]

    # add what the level's session cannot measure
    # A hardened block counts with its own run's figure, the receiver with its
    # fixed figure, and the other macros with what sign-off gave them.
    blocks = {}
    for entry in options.block:
        cell, _, path = entry.partition("=")
        blocks[cell] = json.loads(absolute(path).read_text())
    fixed = {}
    if options.fixed_power:
        config = tomllib.loads(absolute(options.fixed_power).read_text())
        fixed = {cell: float(value) for cell, value in config.get("power", {}).get("macro_mw", {}).items()}
    measured_macros = 0.0
    counted_macros = report["macro_power_mw"]
    rows = []
    for cell, values in sorted(macros.items()):
        count = len(values)
        if cell in blocks:
            block = blocks[cell]
            rows.append((f"{count} x {cell} from {Path(block['run']).name}", count * block["total_mw"]))
            counted_macros -= count * block["signoff_mw"]
        elif cell in fixed:
            rows.append((f"{count} x {cell} fixed figure", count * fixed[cell]))
            counted_macros -= count * fixed[cell]
        else:
            measured_macros += sum(values)
    if blocks or fixed:
        rows.append(("other macros as sign-off gives them", counted_macros))
        result["other_macros_mw"] = counted_macros
        result["other_macros_measured_mw"] = measured_macros
        total = own_logic + sum(value for _, value in rows)
    else:
        total = own_logic + figures["macro"]
    result["total_mw"] = total
    result["signoff_mw"] = report["power_mw"]
    result["signoff_own_logic_mw"] = signoff_own

    # print the figures
    say()
    say(f"{'power, mW':<52}{'here':>10}{'sign-off':>10}")
    for group in GROUPS:
        key = f"{group}_power_mw"
        say(f"{group:<52}{figures[group]:>10.3f}{report.get(key, float('nan')):>10.3f}")
    say(f"{options.top + ' own logic':<52}{own_logic:>10.3f}{signoff_own:>10.3f}")
    for label, value in rows:
        say(f"{label[:51]:<52}{value:>10.3f}")
    if blocks or fixed:
        say(f"{'  (other macros as measured here)':<52}{measured_macros:>10.3f}")
    say(f"{options.top + ' total':<52}{total:>10.3f}{report['power_mw']:>10.3f}")

    # net groups
    problems = []
    before = json.loads(absolute(options.reference).read_text()) if options.reference else {}
    if options.net_group:
        groups = net_groups(work / "nets.tsv", voltage)
        result["net_groups"] = groups
        reference = before.get("net_groups", {})
        say()
        say(f"{'net group':<14}{'nets':>6}{'wire pF':>10}{options.reference_label:>14}{'added':>9}"
            f"{'wire mW':>10}{options.reference_label:>14}{'added':>9}")
        for name, entry in groups.items():
            other = reference.get(name)
            cells = f"{name:<14}{entry['nets']:>6}{entry['wire_pf']:>10.3f}"
            if other:
                cells += f"{other['wire_pf']:>14.3f}{100 * (entry['wire_pf'] / other['wire_pf'] - 1):>8.1f}%"
            else:
                cells += f"{'':>23}"
            cells += f"{entry['switching_mw']:>10.3f}"
            if other:
                cells += f"{other['switching_mw']:>14.3f}{entry['switching_mw'] - other['switching_mw']:>+9.3f}"
            say(cells)
            if entry["undriven"]:
                problems.append(f"{entry['undriven']} nets of {name} have no driver")
        say(f"wire switching power is 0.5 C V^2 per transition of the driver, at {voltage:g} V")

    # compare with sign-off and the targets
    say()
    if options.match_signoff is not None:
        pairs = [("total", total, report["power_mw"])]
        if blocks or fixed:
            pairs.append(("own logic", own_logic, signoff_own))
        for label, here, there in pairs:
            off = 100 * (here / there - 1)
            verdict = "met" if abs(off) <= options.match_signoff else "missed"
            say(f"{label} {here:.3f} mW against sign-off's {there:.3f} mW: {off:+.2f}%, "
                f"within {options.match_signoff:g}% {verdict}")
            if verdict != "met":
                problems.append(f"{label} is {off:+.2f}% from sign-off's")
    result["targets"] = {}
    if options.target:
        say(f"{options.top + ', mW':<40}{options.label:>12}{options.reference_label:>14}{'target':>10}  verdict")
    for entry in options.target:
        name, _, limit = entry.partition("=")
        value = {"total_mw": total, "own_logic_mw": own_logic}.get(name)
        if value is None:
            fail(f"--target {entry}: name total_mw or own_logic_mw")

        # judge sign-off's figure plus the fill's change
        # Sign-off's netlist leaves out the decap and fill cells, whose
        # leakage sign-off counts from the layout, so this run's figure
        # without fill lies a little below sign-off's. The target is judged
        # on sign-off's figure with the change that the fill makes here.
        if name in before:
            signed = {"total_mw": report["power_mw"], "own_logic_mw": signoff_own}[name]
            measured = value
            value = signed + measured - before[name]
            say(f"{name}: {measured:.3f} mW here with fill, {before[name]:.3f} mW without, "
                f"{signed:.3f} mW at sign-off, so {value:.3f} mW with fill")
        verdict = "met" if value <= float(limit) else "missed"
        result["targets"][name] = {"value": value, "limit": float(limit), "verdict": verdict}
        other = f"{before[name]:.3f}" if name in before else "none"
        label = {"total_mw": "total", "own_logic_mw": "own logic"}[name]
        say(f"{label:<40}{value:>12.3f}{other:>14}{'<= ' + limit:>10}  {verdict}")
        if verdict != "met":
            problems.append(f"{name} is {value:.3f} mW, over {float(limit):g}")
    (work / "fill_power.json").write_text(json.dumps(result, indent=2) + "\n")
    for problem in problems:
        say(f"problem: {problem}")
    if problems:
        fail(f"{len(problems)} problem{'s' if len(problems) > 1 else ''}")
    say(f"PASS fill power: {options.top} {total:.3f} mW (fill_power.json in {work})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
