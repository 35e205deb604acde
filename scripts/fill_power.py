#!/usr/bin/env python3
# Workload power of a level from its extraction

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

from power_session import (ROOT, SCRIPT, SessionError, combinational_arcs, environment, find_liberty,
                           instance_power, library_cells, problems, read_clocks, read_groups)

GROUPS = ("clock", "sequential", "combinational", "macro")


def say(text=""):
    print(text, flush=True)


def fail(text):
    say(f"FAIL fill power: {text}")
    sys.exit(1)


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


def run_step(step, command, session, work):
    session = dict(session, POWER_STEP=step)
    log = work / f"{step}.log"
    started = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=session, cwd=work)
    text = log.read_text()
    say(f"{step}: {time.time() - started:.0f} s, exit {result.returncode}, log {log}")
    found = problems(step, result.returncode, text)
    if found:
        say("\n".join(text.splitlines()[-10:]))
        fail(f"the {step} step did not finish: {'; '.join(found[:3])}")
    return text


def sum_instances(path, stdcells, clock, register):
    figures = {group: 0.0 for group in GROUPS}
    macros = {}
    try:
        rows = instance_power(path, stdcells, clock, register)
    except SessionError as error:
        fail(str(error))
    for _, cell, group, values in rows:
        if group == "macro":
            macros.setdefault(cell, []).append(values[3])
        figures[group] += values[3]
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
    parser.add_argument("--run", required=True, help="the level's fill extraction folder, laid out like a sign-off run")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist",
                        help="netlist of every instance of the level, decap and fill cells included "
                             "(layout/final_all.v of the run, which the fill extraction writes)")
    parser.add_argument("--period", type=float, default=8.5106, help="period of the core clock in ns")
    parser.add_argument("--clock", default="clk_core", help="the core clock, which the constraints give --period")
    parser.add_argument("--activity", help="the workload's activity as sign-off writes it "
                                           "(activity/activity.tcl of the run)")
    parser.add_argument("--corner", default="typ_1p20V_25C")
    parser.add_argument("--macro-corner", help="corner name of the macros' Liberty where it differs from --corner")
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
    netlist = absolute(options.netlist) if options.netlist else run / "layout" / "final_all.v"
    spef = run / "parasitics" / f"{options.corner}.spef"
    activity = absolute(options.activity) if options.activity else run / "activity" / "activity.tcl"
    if activity.suffix != ".tcl":
        fail(f"--activity {activity} is not an activity file as sign-off writes it (.tcl)")
    report_path = absolute(options.signoff_report)
    needed = [SCRIPT, netlist, spef, activity, absolute(options.sdc), report_path]
    needed += [absolute(path) for path in [options.reference, options.fixed_power] if path]
    needed += [absolute(entry.partition("=")[2]) for entry in options.block]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")
    say(f"power of {options.top} at {options.corner}, {options.clock} at {options.period:g} ns: {netlist}, {spef}, "
        f"activity {activity}")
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
        if path is None and options.macro_corner:
            path = find_liberty(cell, options.macro_corner, folders)
        if path is None:
            fail(f"no Liberty of cell {cell} at {options.corner}")
        text, arcs = combinational_arcs(path.read_text())
        copy = work / "liberty" / path.name
        copy.write_text(text)
        liberty.append(copy)
        say(f"  Liberty {path}, {arcs} output arcs read as combinational")
    voltage = nominal_voltage(stdcell_liberty)

    # run the two steps
    groups_text = " ".join("{%s} {%s} {%s}" % tuple(group) for group in options.net_group)
    session = environment(work=work, top=options.top, liberty=liberty, netlists=[netlist], sdc=absolute(options.sdc),
                          period=options.period, port_commands="set_load", spef=spef, activity=activity,
                          net_groups=groups_text)
    command = shlex.split(options.tool) + [str(SCRIPT)]
    run_step("groups", command, session, work)
    text = run_step("power", command, session, work)

    # judge the annotation
    counts = re.search(r"^PINS (\d+) UNANNOTATED (\d+) DRIVERS \d+$", text, re.M)
    if not counts:
        fail("the power step gave no pin count")
    pins, unannotated = int(counts.group(1)), int(counts.group(2))
    say(f"activity on {pins - unannotated} of {pins} pins")
    if unannotated > 0.05 * pins:
        fail(f"{unannotated} of {pins} pins lack the workload's activity (unannotated.txt)")
    loaded = re.search(r"^LOADED UNANNOTATED (\d+)$", text, re.M)
    if not loaded or int(loaded.group(1)):
        fail(f"{loaded.group(1) if loaded else 'an unknown number of'} loaded drivers lack parasitics (parasitics.rpt)")
    physical = sum(1 for line in netlist.read_text().splitlines() if re.match(r"\s*sg13g2_(decap|fill)_\d+\s", line))
    say(f"{physical} decap and fill cells in the netlist")
    if not physical:
        fail(f"{netlist} holds no decap or fill cell")

    # The constraints must take the period, and the activity must run at it.
    try:
        clocks = read_clocks(text)
    except SessionError as error:
        fail(str(error))
    if options.clock not in [name for name, _, _, _ in clocks]:
        fail(f"the constraints give no clock {options.clock} with a source")
    for name, period, pin, annotated in clocks:
        say(f"clock {name}: {period:.4f} ns in the constraints, {annotated:.4f} ns in the activity at {pin}")
        if name == options.clock and abs(period - options.period) > 0.0005:
            fail(f"the constraints give {name} {period:.4f} ns, not the {options.period:g} ns asked for")
        if abs(annotated - period) > 0.01 * period:
            fail(f"the activity runs {name} at {annotated:.4f} ns, not at its {period:.4f} ns")

    # sum by group
    try:
        clock, register = read_groups(work / "groups.tsv")
    except SessionError as error:
        fail(str(error))
    figures, macros = sum_instances(work / "instances.tsv", stdcells, clock, register)
    report = json.loads(report_path.read_text())["figures"]
    result = {"top": options.top, "run": str(run), "netlist": str(netlist), "spef": str(spef), "corner": options.corner,
              "period_ns": options.period, "activity": str(activity), "groups_mw": figures, "macros_mw": {cell: sum(values) for cell, values in macros.items()}}
    own_logic = sum(figures[group] for group in GROUPS if group != "macro")
    result["own_logic_mw"] = own_logic
    result["clock_mw"] = figures["clock"]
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
        value = {"total_mw": total, "own_logic_mw": own_logic, "clock_mw": figures["clock"]}.get(name)
        if value is None:
            fail(f"--target {entry}: name total_mw, own_logic_mw or clock_mw")
        verdict = "met" if value <= float(limit) else "missed"
        result["targets"][name] = {"value": value, "limit": float(limit), "verdict": verdict}
        other = f"{before[name]:.3f}" if name in before else "none"
        label = {"total_mw": "total", "own_logic_mw": "own logic", "clock_mw": "clock network"}[name]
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
