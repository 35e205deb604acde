#!/usr/bin/env python3
# Glitch power of the slice and the cluster

import argparse
import collections
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GROUPS = ("clock", "sequential", "combinational", "macro")
LEVELS = ("slice", "cluster")
KINDS = ("zero", "timed")
KIND_NAMES = {"zero": "zero delay", "timed": "with glitches"}
UPPER_BOUND = ("not measured: the simulator reads PATHPULSE and PATHPULSEPERCENT from the SDF without effect, "
               "and an annotated path delay replaces a cell model's PATHPULSE$ limit, so every run rejects "
               "pulses shorter than their path")


def say(text=""):
    print(text, flush=True)


class Failure(Exception):
    pass


def absolute(path):
    path = Path(path)
    return path if path.is_absolute() else ROOT / path


# activity as the power session reads it
def read_activity_tcl(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if match:
            figures[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not figures:
        raise Failure(f"{path} holds no activity")
    return figures


# planted faults of the method check
def plant_fault(figures, fault, level):
    kind, fault_level, value = fault.split(":")
    if fault_level != level:
        return figures
    if kind == "scale":
        return {pin: (density * float(value), duty) for pin, (density, duty) in figures.items()}
    if kind == "drop":
        dropped = set(sorted(figures)[::max(1, len(figures) // int(value))][:int(value)])
        return {pin: entry for pin, entry in figures.items() if pin not in dropped}
    raise Failure(f"--fault {fault}: give scale:LEVEL:FACTOR or drop:LEVEL:COUNT")


def method_check(level, mine, signoff, percent):
    """Every pin that sign-off annotates must be annotated, and the toggles
    summed over those pins must come within percent of sign-off's."""
    missing = sorted(set(signoff) - set(mine))
    total_signoff = sum(density for density, _ in signoff.values())
    total_mine = sum(mine[pin][0] for pin in signoff if pin in mine)
    off = 100.0 * (total_mine / total_signoff - 1.0)
    result = {"signoff_pins": len(signoff), "pins": len(mine), "missing_pins": len(missing),
              "signoff_toggles_per_s": total_signoff, "toggles_per_s": total_mine, "difference_percent": off,
              "limit_percent": percent}
    say(f"{level}: {len(signoff) - len(missing)} of sign-off's {len(signoff)} pins annotated, "
        f"toggles {total_mine:.5g}/s against sign-off's {total_signoff:.5g}/s, {off:+.3f}% (limit {percent:g}%)")
    problems = []
    if missing:
        problems.append(f"{level}: {len(missing)} of sign-off's pins have no activity, such as {', '.join(missing[:5])}")
    if abs(off) > percent:
        problems.append(f"{level}: toggles {off:+.3f}% from sign-off's, outside {percent:g}%")
    result["verdict"] = "met" if not problems else "missed"
    return result, problems


# simulator runs
def start_run(kind, template, options, work):
    folder = work / kind
    folder.mkdir(parents=True, exist_ok=True)
    activity = folder / "activity.saif"
    log = folder / "sim.log"
    command = template.format(files=work / "files.f", activity=activity, violations=folder / "violations.tsv",
                              threads=options.threads, seed=options.seed)
    command += " " + options.plusargs
    (folder / "sim.cmd").write_text(command + "\n")
    if options.reuse_runs and activity.is_file() and log.is_file() and "BENCH PASS" in log.read_text():
        say(f"{kind}: run kept from {log}")
        return kind, None, time.time(), activity, log
    say(f"{kind}: {command}")
    process = subprocess.Popen(shlex.split(command), stdout=open(log, "w"), stderr=subprocess.STDOUT, cwd=ROOT)
    return kind, process, time.time(), activity, log


def finish_run(run, threads):
    kind, process, started, activity, log = run
    seconds = None
    if process is not None:
        code = process.wait()
        seconds = time.time() - started
        say(f"{kind}: exit {code} after {seconds:.0f} s with {threads} threads, log {log}")
        if code:
            raise Failure(f"the {kind} run exited with {code} (see {log})")
    text = log.read_text()
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise Failure(f"the bench did not pass in the {kind} run (see {log})")
    if not activity.is_file():
        raise Failure(f"the {kind} run wrote no activity")
    violations = log.parent / "violations.tsv"
    phase = re.search(r"rx phase (\d+) ps", text)
    cycles = re.search(r"^FIGURE cycles (\d+)", text, re.M)
    return {"log": str(log), "seconds": seconds, "threads": threads, "rx_phase_ps": int(phase.group(1)) if phase else None,
            "cycles": int(cycles.group(1)) if cycles else None,
            "violations": len(violations.read_text().splitlines()) - 1 if violations.is_file() else None}


# power sessions
def run_power(command, activity, work, block=None):
    full = command + f" --activity {activity} --work {work}"
    if block:
        full += f" --block lid_slice={block}"
    log = work.parent / f"{work.name}.log"
    work.parent.mkdir(parents=True, exist_ok=True)
    started = time.time()
    with open(log, "w") as output:
        code = subprocess.run(shlex.split(full), stdout=output, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    say(f"power {work.name}: exit {code} after {time.time() - started:.0f} s, log {log}")
    if code:
        say("\n".join(log.read_text().splitlines()[-8:]))
        raise Failure(f"the power session {work.name} failed (see {log})")
    return json.loads((work / "fill_power.json").read_text())


# netlist connectivity for the attribution
def liberty_outputs(paths):
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r'^\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)', text, re.M)]
        for (start, cell), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            pins = re.findall(r'^\s*pin\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)',
                              text[start:end], re.M)
            outputs[cell] = {pin for pin, direction in pins if direction == "output"}
    return outputs


def clean(name):
    return re.sub(r"\\(\S)", r"\1", name.strip()).strip()


def read_connectivity(path, outputs):
    """Instances with their cells, the nets that each drives, the loads of
    each net, and the module's output ports."""
    text = Path(path).read_text()
    ports = set()
    for width, names in re.findall(r"^\s*output\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    cells, drives, loads = {}, collections.defaultdict(set), collections.defaultdict(set)
    body = text[text.index(";") + 1:]
    for cell, instance, connections in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                                                  body, re.S | re.M):
        if cell in ("input", "output", "inout", "wire"):
            continue
        instance = clean(instance)
        cells[instance] = cell
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            nets = [clean(net) for net in expression.strip().strip("{}").split(",") if net.strip()]
            for net in nets:
                if cell in outputs and pin in outputs[cell]:
                    drives[instance].add(net)
                else:
                    loads[net].add(instance)
    return cells, drives, loads, ports


def module_of(instance, macro=False):
    return instance.split(".")[0] if "." in instance or macro else "(top)"


def attribute(path, outputs, registers, stdcells):
    """The share of each instance that goes to each module. A register or a
    macro goes to the module of its path. Any other cell is split evenly
    over the modules whose registers, macros or output ports its fan-out
    cone reaches before a register."""
    cells, drives, loads, ports = read_connectivity(path, outputs)
    reach = {}
    for start in cells:
        if start in reach:
            continue
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance in reach and not expanded:
                continue
            if instance in registers or cells[instance] not in stdcells:
                reach[instance] = frozenset([module_of(instance, cells[instance] not in stdcells)])
                continue
            followers = [load for net in drives.get(instance, ()) for load in loads.get(net, ())]
            if not expanded:
                reach[instance] = frozenset()
                stack.append((instance, True))
                stack.extend((load, False) for load in followers if load not in reach)
                continue
            modules = set()
            for net in drives.get(instance, ()):
                if net in ports:
                    modules.add("(ports)")
            for load in followers:
                modules |= reach.get(load, frozenset())
            reach[instance] = frozenset(modules)
    shares = {}
    for instance, modules in reach.items():
        if instance in registers or cells[instance] not in stdcells:
            shares[instance] = {module_of(instance, cells[instance] not in stdcells): 1.0}
        elif modules:
            shares[instance] = {module: 1.0 / len(modules) for module in modules}
        else:
            shares[instance] = {"(none)": 1.0}
    return shares


def instance_table(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    for line in lines[1:]:
        fields = line.split("\t")
        rows[fields[0].replace("\\", "")] = (fields[1], float(fields[5]) * 1e3)
    return rows


def read_groups(path):
    clock, register = set(), set()
    for line in Path(path).read_text().splitlines():
        kind, _, name = line.partition("\t")
        (clock if kind == "clock" else register).add(name.replace("\\", ""))
    return clock, register


def module_power(level, power, liberty):
    """Glitch power of each module of a level: timed minus zero delay, per
    instance, shared out as attribute() says."""
    zero_work, timed_work = (Path(power[kind][level]["work"]) for kind in KINDS)
    netlist = power["timed"][level]["netlist"]
    clock, registers = read_groups(timed_work / "groups.tsv")
    zero, timed = instance_table(zero_work / "instances.tsv"), instance_table(timed_work / "instances.tsv")
    stdcells = set(liberty_outputs([liberty]))
    outputs = liberty_outputs([liberty] + sorted((timed_work / "liberty").glob("*.lib")))
    shares = attribute(netlist, outputs, registers, stdcells)
    modules = collections.defaultdict(lambda: {group: 0.0 for group in GROUPS})
    unplaced = 0
    for instance, (cell, total) in timed.items():
        difference = total - zero.get(instance, (cell, 0.0))[1]
        group = ("macro" if cell not in stdcells else "clock" if instance in clock
                 else "sequential" if instance in registers else "combinational")
        share = shares.get(instance)
        if share is None:
            unplaced += 1
            share = {"(none)": 1.0}
        for module, fraction in share.items():
            modules[module][group] += fraction * difference
    return {module: dict(values, total=sum(values.values())) for module, values in modules.items()}, unplaced


def largest_cause(summary, level, key):
    """The module with the most glitch power in the figure that a goal
    judges. The cluster's total counts the four slices as one cause."""
    groups = {"clock": ["clock"], "own logic": ["clock", "sequential", "combinational"]}.get(key, list(GROUPS))
    modules = summary["modules"][level]
    ranked = sorted(modules, key=lambda module: -sum(modules[module][group] for group in groups))
    cause = ranked[0] if ranked else None
    if level == "cluster" and key == "total":
        table = summary["power"]["cluster"]
        slices = table["total"]["glitch_mw"] - table["own logic"]["glitch_mw"] - table["macro"]["glitch_mw"]
        if slices > table["own logic"]["glitch_mw"]:
            cause = f"the four slices ({largest_cause(summary, 'slice', 'total')} in each)"
    return cause


def main():
    parser = argparse.ArgumentParser(description="Glitch power: the workload timed and at zero delay, through the "
                                                 "power session, per level, group and module")
    parser.add_argument("--grade", required=True, help="name of the grade, for the tables")
    parser.add_argument("--work", required=True)
    parser.add_argument("--source", action="append", default=[], help="a simulation source, in order")
    parser.add_argument("--timed", required=True, help="simulator command line with delays and checks")
    parser.add_argument("--zero", required=True, help="simulator command line without paths and checks")
    parser.add_argument("--plusargs", required=True, help="the bench's plusargs of the workload, period last")
    parser.add_argument("--threads", type=int, default=4, help="threads of each run; the two runs go side by side")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--converter", required=True, help="command line that writes one level's activity file")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells at the power corner")
    parser.add_argument("--level", action="append", nargs=4, required=True, metavar=("LEVEL", "SCOPE", "NETLIST", "MODULE"),
                        help="slice or cluster, its instance path in the bench, its netlist and module")
    parser.add_argument("--signoff-activity", action="append", nargs=2, required=True, metavar=("LEVEL", "TCL"),
                        help="sign-off's workload activity of the level")
    parser.add_argument("--power", action="append", nargs=2, required=True, metavar=("LEVEL", "COMMAND"),
                        help="the power session's command line for the level, without --activity and --work")
    parser.add_argument("--match", type=float, default=1.0, help="percent by which the zero-delay toggles may differ")
    parser.add_argument("--goal", action="append", default=[], metavar="LEVEL.FIGURE=MW",
                        help="upper limit of slice.total_mw, slice.clock_mw, cluster.own_logic_mw or cluster.total_mw")
    parser.add_argument("--reuse-runs", action="store_true", help="keep runs that passed in the work folder")
    parser.add_argument("--only-check", action="store_true", help="stop after the check against sign-off")
    parser.add_argument("--fault", help="plant a fault in the zero-delay activity: scale:LEVEL:FACTOR or drop:LEVEL:COUNT")
    options = parser.parse_args()

    work = absolute(options.work)
    work.mkdir(parents=True, exist_ok=True)
    levels = {level: (scope, absolute(netlist), module) for level, scope, netlist, module in options.level}
    signoff = {level: absolute(path) for level, path in options.signoff_activity}
    power_commands = dict(options.power)
    summary = {"grade": options.grade, "plusargs": options.plusargs, "upper_bound": UPPER_BOUND, "problems": []}
    try:
        missing = [str(path) for path in [absolute(source) for source in options.source] + list(signoff.values())
                   + [netlist for _, netlist, _ in levels.values()] if not path.is_file()]
        if missing:
            raise Failure(f"missing {', '.join(missing)}")

        # run the workload timed and at zero delay
        say(f"== workload at grade {options.grade}: {options.plusargs}")
        (work / "files.f").write_text("".join(f"{absolute(source)}\n" for source in options.source))
        runs = [start_run(kind, getattr(options, kind), options, work) for kind in KINDS]
        summary["runs"] = {run[0]: finish_run(run, options.threads) for run in runs}
        phases = {kind: run["rx_phase_ps"] for kind, run in summary["runs"].items()}
        say(f"rx phase {phases['zero']} ps in both runs" if len(set(phases.values())) == 1 else f"rx phases {phases}")

        # convert each run's activity for each level
        activity = {kind: {} for kind in KINDS}
        for kind in KINDS:
            for level, (scope, netlist, module) in levels.items():
                out = work / kind / f"{level}.tcl"
                command = options.converter.format(activity=work / kind / "activity.saif", scope=scope,
                                                   netlist=netlist, module=module, liberty=options.liberty, out=out)
                result = subprocess.run(shlex.split(command), capture_output=True, text=True, cwd=ROOT)
                say(result.stdout.strip())
                held = re.search(r", (\d+) pins on nets the activity does not hold", result.stdout)
                if result.returncode or not held or not out.is_file():
                    raise Failure(f"the {kind} activity of the {level} did not convert: {result.stdout.strip()}")
                if int(held.group(1)):
                    raise Failure(f"{held.group(1)} {level} pins are on nets that the {kind} activity does not hold")
                activity[kind][level] = out

        # check the zero-delay activity against sign-off's
        say()
        say("== zero delay against sign-off's activity")
        summary["method_check"] = {}
        problems = []
        for level in levels:
            mine = read_activity_tcl(activity["zero"][level])
            if options.fault:
                mine = plant_fault(mine, options.fault, level)
            result, found = method_check(level, mine, read_activity_tcl(signoff[level]), options.match)
            summary["method_check"][level] = result
            problems += found
        if problems:
            raise Failure("the zero-delay run does not reproduce sign-off's activity: " + "; ".join(problems))
        say(f"PASS method check: both levels within {options.match:g}% of sign-off's toggles")
        if options.only_check:
            (work / "check.json").write_text(json.dumps(summary, indent=2) + "\n")
            return 0

        # toggles with and without delays
        summary["toggles"] = {}
        for level in levels:
            zero = sum(density for density, _ in read_activity_tcl(activity["zero"][level]).values())
            timed = sum(density for density, _ in read_activity_tcl(activity["timed"][level]).values())
            summary["toggles"][level] = {"zero_per_s": zero, "timed_per_s": timed, "added_percent": 100 * (timed / zero - 1)}
            say(f"{level}: toggles {timed:.5g}/s with delays, {zero:.5g}/s at zero delay, {100 * (timed / zero - 1):+.2f}%")

        # power of each level on each activity
        say()
        say("== power")
        power = {kind: {} for kind in KINDS}
        for kind in KINDS:
            slice_result = run_power(power_commands["slice"], activity[kind]["slice"], work / "power" / f"{kind}_slice")
            power[kind]["slice"] = dict(slice_result, work=str(work / "power" / f"{kind}_slice"))
            cluster_result = run_power(power_commands["cluster"], activity[kind]["cluster"],
                                       work / "power" / f"{kind}_cluster",
                                       block=work / "power" / f"{kind}_slice" / "fill_power.json")
            power[kind]["cluster"] = dict(cluster_result, work=str(work / "power" / f"{kind}_cluster"))

        # glitch power by group and by module
        table = {}
        for level in LEVELS:
            rows = {}
            for group in GROUPS:
                rows[group] = [power[kind][level]["groups_mw"][group] for kind in KINDS]
            rows["own logic"] = [power[kind][level]["own_logic_mw"] for kind in KINDS]
            rows["total"] = [power[kind][level]["total_mw"] for kind in KINDS]
            table[level] = {name: {"zero_mw": values[0], "timed_mw": values[1], "glitch_mw": values[1] - values[0],
                                   "upper_bound_mw": None} for name, values in rows.items()}
        summary["power"] = table
        summary["modules"] = {}
        for level in LEVELS:
            modules, unplaced = module_power(level, power, options.liberty)
            summary["modules"][level] = dict(sorted(modules.items(), key=lambda item: -item[1]["total"]))
            if unplaced:
                say(f"{level}: {unplaced} instances of the power table not in the netlist, counted under (none)")

        # goals, judged with glitches
        summary["goals"] = {}
        goal_misses = []
        for entry in options.goal:
            name, _, limit = entry.partition("=")
            level, _, figure = name.partition(".")
            key = {"total_mw": "total", "clock_mw": "clock", "own_logic_mw": "own logic"}.get(figure)
            if level not in table or key is None:
                raise Failure(f"--goal {entry}: name slice or cluster and total_mw, clock_mw or own_logic_mw")
            row = table[level][key]
            verdict = "met" if row["timed_mw"] <= float(limit) else "missed"
            cause = largest_cause(summary, level, key)
            summary["goals"][name] = {"limit_mw": float(limit), "zero_mw": row["zero_mw"], "timed_mw": row["timed_mw"],
                                      "glitch_mw": row["glitch_mw"], "margin_mw": float(limit) - row["timed_mw"],
                                      "upper_bound_mw": None, "verdict": verdict, "largest_glitch_module": cause}
            if verdict == "missed":
                goal_misses.append(f"{name} {row['timed_mw']:.3f} mW with glitches, over {float(limit):g} mW "
                                   f"(largest glitch power in {cause})")
        summary["problems"] = goal_misses
    except Failure as error:
        summary["problems"].append(str(error))
        (work / ("check.json" if options.only_check else "summary.json")).write_text(json.dumps(summary, indent=2) + "\n")
        say(f"FAIL glitch power: {error}")
        return 1

    # tables
    lines = [f"Glitch power at grade {options.grade} ({options.plusargs}), typical corner, with fill", ""]
    lines.append(f"{'level':<9}{'figure, mW':<16}{'zero delay':>12}{'with glitches':>15}{'glitch':>9}{'upper bound':>14}")
    for level in LEVELS:
        for name, row in summary["power"][level].items():
            lines.append(f"{level:<9}{name:<16}{row['zero_mw']:>12.3f}{row['timed_mw']:>15.3f}{row['glitch_mw']:>+9.3f}"
                         f"{'not measured':>14}")
    lines += ["", f"upper bound without pulse rejection: {UPPER_BOUND}", ""]
    for kind, run in summary["runs"].items():
        seconds = f"{run['seconds']:.0f} s" if run["seconds"] is not None else "kept from an earlier run"
        violations = f", {run['violations']} timing check violations reported" if run["violations"] is not None else ""
        lines.append(f"{KIND_NAMES[kind]} run: {seconds}, {run['threads']} threads, {run['cycles']} cycles, "
                     f"rx phase {run['rx_phase_ps']} ps{violations}")
    for level, toggles in summary["toggles"].items():
        lines.append(f"{level} toggles: {toggles['timed_per_s']:.5g}/s with glitches, {toggles['zero_per_s']:.5g}/s "
                     f"at zero delay ({toggles['added_percent']:+.2f}%)")
    lines.append("")
    for level in LEVELS:
        lines.append(f"{level} glitch power by module, mW{'':<6}{'clock':>9}{'seq':>9}{'comb':>9}{'macro':>9}{'total':>9}")
        for module, values in list(summary["modules"][level].items())[:12]:
            lines.append(f"  {module:<36}" + "".join(f"{values[group]:>+9.3f}" for group in GROUPS)
                         + f"{values['total']:>+9.3f}")
        lines.append("")
    lines.append("Combinational and clock cells are split evenly over the modules whose registers, macros or output "
                 "ports their fan-out cone reaches.")
    lines += ["", f"{'goal':<26}{'limit':>8}{'zero delay':>12}{'with glitches':>15}{'margin':>9}  verdict, largest glitch"]
    for name, goal in summary["goals"].items():
        lines.append(f"{name:<26}{goal['limit_mw']:>8.2f}{goal['zero_mw']:>12.3f}{goal['timed_mw']:>15.3f}"
                     f"{goal['margin_mw']:>+9.3f}  {goal['verdict']}, {goal['largest_glitch_module']}")
    lines.append("Spread between the figures with and without rejection: not measured, so no margin is known to "
                 "cover it.")
    for level, check in summary["method_check"].items():
        lines.append(f"method check {level}: {check['difference_percent']:+.3f}% toggles against sign-off's, "
                     f"{check['signoff_pins'] - check['missing_pins']} of {check['signoff_pins']} pins")
    text = "\n".join(lines) + "\n"
    (work / "summary.txt").write_text(text)
    (work / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    say()
    say(text)
    if summary["problems"]:
        for problem in summary["problems"]:
            say(f"missed: {problem}")
        say(f"FAIL glitch power: {len(summary['problems'])} goal{'s' if len(summary['problems']) > 1 else ''} "
            f"missed with glitches (summary in {work})")
        return 1
    say(f"PASS glitch power: grade {options.grade}, every goal met with glitches (summary in {work})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
