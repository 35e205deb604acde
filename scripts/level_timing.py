#!/usr/bin/env python3
# Port timing of one hardened level on its own

import argparse
import json
import os
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import CORNERS, ROOT, condense_ports, liberty_files, load_checks, netlist_modules, say, spef_design, \
    worst_by_group

SCRIPT = ROOT / "scripts" / "level_timing.tcl"

# Clock arrival and worst paths
# Sourced after the port reports. A sink is counted as sign-off counts it:
# every edge-triggered register of the clock but macros, memories and cells
# that drive a clock, each at the midpoint of its early and late arrival. A
# port register starts or ends the worst path to one endpoint from or to a
# port, in a clock's own group, so the asynchronous paths of a reset input
# are left out.
ARRIVAL_TCL = r"""
report_checks -path_delay max -group_path_count 1 -format json > level_setup.json
report_checks -path_delay min -group_path_count 1 -format json > level_hold.json

set port_paths [open port_paths.tsv w]
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input"} {
    set selector [list -from $port]
  } else {
    set selector [list -to $port]
  }
  foreach side {max min} {
    with_output_to_variable report [list report_checks -path_delay $side {*}$selector -group_path_count 10000 \
      -endpoint_path_count 1 -format json]
    puts $port_paths [join [list [get_full_name $port] $side [string map {\n { } \t { }} $report]] \t]
  }
}
close $port_paths

set clock [lindex [get_clocks $env(LEVEL_ARRIVAL_CLOCK)] 0]
set name [get_name $clock]
set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
set sinks [open arrivals.tsv w]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    continue
  }
  set drives_clock 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $output clocks]]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late] && $early ne "---"} {
    puts $sinks "[get_full_name $pin]\t[expr {$early - $rise}]\t[expr {$late - $rise}]"
  }
}
close $sinks
puts "clock arrival measured"
"""


def run_case(mode, corner, options, netlist, spef):
    folder = options.work / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    libraries = liberty_files(corner, ROOT / CORNERS[corner]["receiver"]) + options.liberty.get(corner, [])
    environment = dict(os.environ)
    environment.update({
        "LEVEL_REPORTS": str(folder),
        "LEVEL_ROOT": str(ROOT),
        "LEVEL_TOP": options.top,
        "LEVEL_SDC": str(options.sdc[mode]),
        "LEVEL_LIBERTY": " ".join(str(path) for path in libraries),
        "LEVEL_NETLIST": str(netlist),
        "LEVEL_SPEF": str(spef[corner]),
    })
    if options.endpoint_paths:
        environment["ENDPOINT_PATHS"] = str(options.endpoint_paths)
    script = SCRIPT
    if options.clock_arrival:
        environment["LEVEL_ARRIVAL_CLOCK"] = options.clock_arrival
        script = folder / "session.tcl"
        script.write_text(f"source {{{SCRIPT}}}\n" + ARRIVAL_TCL)
    say(f"running {mode} at {corner}")
    start = time.time()
    with open(folder / "level_timing.log", "w") as log:
        result = subprocess.run(shlex.split(options.tool) + [str(script)], stdout=log, stderr=subprocess.STDOUT,
                                env=environment, cwd=folder)
    say(f"finished {mode} at {corner} in {time.time() - start:.0f} s, exit {result.returncode}")
    return result.returncode


def arrival_figures(folder, clock, problems):
    """Mean arrival of the clock at its port registers and at every sink, and the port skew."""
    sinks = {}
    table = folder / "arrivals.tsv"
    if table.is_file():
        for line in table.read_text().splitlines():
            pin, early, late = line.split("\t")
            sinks[pin.replace("\\", "")] = (float(early) + float(late)) / 2
    if not sinks:
        problems.append(f"no arrival of {clock} was measured ({table.name})")
        return None
    registers = set()
    raw = folder / "port_paths.tsv"
    for number, line in enumerate(raw.read_text().splitlines() if raw.is_file() else [], 1):
        fields = line.split("\t")
        start = fields[-1].find('{"checks"') if len(fields) == 3 else -1
        if start < 0:
            problems.append(f"{raw.name} line {number} does not parse")
            continue
        port = fields[0]
        for check in json.JSONDecoder().raw_decode(fields[2][start:])[0]["checks"]:
            if check["path_group"] != clock:
                continue
            # An input delay's clock path ends at its reference register, not
            # at the register that the port feeds.
            clock_path = check.get("target_clock_path" if check["startpoint"] == port else "source_clock_path")
            if clock_path:
                registers |= {clock_path[-1]["pin"].replace("\\", "")} & set(sinks)
    if not registers:
        problems.append(f"no register of {clock} lies on a port path ({raw.name})")
        return None
    mean = sum(sinks.values()) / len(sinks)
    port_mean = sum(sinks[pin] for pin in registers) / len(registers)
    farthest = max(registers, key=lambda pin: abs(sinks[pin] - mean))
    (folder / "port_registers.txt").write_text("".join(f"{pin}\t{sinks[pin]:.6f}\n" for pin in sorted(registers)))
    raw.unlink()
    return {"sinks": len(sinks), "mean_ns": mean, "port_registers": len(registers), "port_mean_ns": port_mean,
            "port_skew_ns": abs(sinks[farthest] - mean), "farthest": farthest}


def worst_figures(folder, problems):
    worst = {}
    for side in ("setup", "hold"):
        checks = load_checks(folder / f"level_{side}.json", problems)
        for group, check in worst_by_group(checks).items():
            worst.setdefault(side, {})[group] = check["slack"] * 1e9
    return worst


def compare(figures, reference, options):
    """Rows of figure, this run, reference, target and verdict, and the misses."""
    rows = []
    misses = []
    for case, found in figures.items():
        other = reference.get(case, {})
        mode, corner = case.split("_", 1)
        for side in ("setup", "hold"):
            for group, value in sorted(found.get(side, {}).items()):
                before = other.get(side, {}).get(group)
                verdict = "met" if value >= 0 else "missed"
                rows.append((f"{mode} {corner} {side} {group}, ns", value, before, ">= 0", verdict))
        arrival = found.get("arrival")
        if not arrival:
            continue
        before = other.get("arrival", {})
        change = arrival["port_mean_ns"] - before["port_mean_ns"] if before else None
        limit = options.max_arrival_change
        verdict = "-"
        if corner == "slow" and limit is not None:
            verdict = "met" if change is not None and abs(change) <= limit else "missed"
        rows.append((f"{mode} {corner} mean arrival at {arrival['port_registers']} port registers, ns",
                     arrival["port_mean_ns"], before.get("port_mean_ns"),
                     f"within {limit * 1e3:g} ps" if corner == "slow" and limit is not None else "", verdict))
        rows.append((f"{mode} {corner} mean arrival at {arrival['sinks']} sinks, ns", arrival["mean_ns"],
                     before.get("mean_ns"), "", "-"))
        limit = options.max_port_skew
        verdict = "-"
        if corner == "slow" and limit is not None:
            verdict = "met" if arrival["port_skew_ns"] <= limit else "missed"
        rows.append((f"{mode} {corner} port skew, ns", arrival["port_skew_ns"], before.get("port_skew_ns"),
                     f"<= {limit:g}" if corner == "slow" and limit is not None else "", verdict))
    for name, value, before, target, verdict in rows:
        if verdict == "missed":
            misses.append(f"{name}: {value:.4f} against {f'{before:.4f}' if before is not None else 'none'} "
                          f"({target})")
    return rows, misses


def main():
    parser = argparse.ArgumentParser(description="Port timing of one hardened level on its own")
    parser.add_argument("--run", required=True, help="sign-off run folder of the level, or one laid out like it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--tool", required=True, help="command line of the layout tool, without the script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="another Liberty file at slow or fast, such as a hardened block's view")
    parser.add_argument("--clock-arrival", metavar="CLOCK",
                        help="also measure the clock's arrival at the port registers and every clock's worst paths")
    parser.add_argument("--endpoint-paths", type=int, metavar="COUNT",
                        help="also write the worst path of up to COUNT endpoints a path group, for each case")
    parser.add_argument("--figures", help="write the measured figures to this JSON file")
    parser.add_argument("--reference", help="figures of the same level on another extraction, to compare with")
    parser.add_argument("--label", default="this run", help="name of this run in the comparison")
    parser.add_argument("--reference-label", default="reference", help="name of the reference in the comparison")
    parser.add_argument("--max-arrival-change", type=float, metavar="NS",
                        help="limit on the change of the port registers' mean arrival at slow")
    parser.add_argument("--max-port-skew", type=float, metavar="NS", help="limit on the port skew at slow")
    options = parser.parse_args()

    def absolute(path):
        path = Path(path)
        return path if path.is_absolute() else ROOT / path

    options.work = absolute(options.work)
    run = absolute(options.run)
    options.sdc = dict(entry.partition("=")[::2] for entry in options.sdc)
    options.sdc = {mode: absolute(path) for mode, path in options.sdc.items()}
    liberty = {}
    for entry in options.liberty:
        corner, _, path = entry.partition("=")
        if corner not in CORNERS or not path:
            say(f"FAIL --liberty {entry}: give one of {', '.join(CORNERS)} and a file")
            return 1
        liberty.setdefault(corner, []).append(absolute(path))
    options.liberty = liberty
    if (options.figures or options.reference) and not options.clock_arrival:
        say("FAIL level timing: --figures and --reference need --clock-arrival")
        return 1
    netlist = run / "layout" / "final.v"
    spef = {corner: run / "parasitics" / f"{names['name']}.spef" for corner, names in CORNERS.items()}

    # inputs
    needed = [SCRIPT, netlist, *spef.values(), *options.sdc.values()]
    needed += [path for paths in options.liberty.values() for path in paths]
    if options.reference:
        needed.append(absolute(options.reference))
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
    figures = {}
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

        # arrivals and worst paths
        if options.clock_arrival:
            if "clock arrival measured" not in log.read_text():
                problems.append(f"{mode} at {corner}: the arrival step did not finish (see {log})")
                continue
            case_problems = []
            found = worst_figures(folder, case_problems)
            arrival = arrival_figures(folder, options.clock_arrival, case_problems)
            problems += [f"{mode} at {corner}: {problem}" for problem in case_problems]
            if arrival:
                found["arrival"] = arrival
                say(f"{mode} at {corner}: {options.clock_arrival} reaches {arrival['port_registers']} port registers "
                    f"at {arrival['port_mean_ns']:.4f} ns and {arrival['sinks']} sinks at {arrival['mean_ns']:.4f} ns "
                    f"on average; port skew {arrival['port_skew_ns']:.4f} ns at {arrival['farthest']}")
            for side in ("setup", "hold"):
                for group, value in sorted(found.get(side, {}).items()):
                    say(f"{mode} at {corner}: worst {side} of {group} {value:.3f} ns")
            figures[f"{mode}_{corner}"] = found

    # comparison
    if options.figures:
        absolute(options.figures).parent.mkdir(parents=True, exist_ok=True)
        absolute(options.figures).write_text(json.dumps({"top": options.top, "run": str(run), "cases": figures},
                                                        indent=2) + "\n")
    if options.reference and figures:
        reference = json.loads(absolute(options.reference).read_text())["cases"]
        rows, misses = compare(figures, reference, options)
        say()
        say(f"{options.top + ' alone':<58}{options.label:>12}{options.reference_label:>14}{'target':>14}  verdict")
        for name, value, before, target, verdict in rows:
            before_text = f"{before:.4f}" if before is not None else "none"
            say(f"{name:<58}{value:>12.4f}{before_text:>14}{target:>14}  {verdict}")
        problems += misses
    for problem in problems:
        say(f"problem: {problem}")
    if problems:
        say(f"FAIL level timing: {len(problems)} problems")
        return 1
    say("level timing finished")
    return 0


if __name__ == "__main__":
    sys.exit(main())
