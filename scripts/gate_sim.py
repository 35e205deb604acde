#!/usr/bin/env python3
# Testbench runs on the routed netlists with their delays

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))
sys.path.insert(0, str(ROOT / "scripts"))

from gate_checks import CLASSES, Classifier, Events, Level, Netlist, read_limits  # noqa: E402
from gatesim_report import ReportError, read_annotation, read_violation_total, read_violations  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
MODELS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
]
RECEIVER_MODEL = ROOT / "tb/lid_rx_phy_model.sv"
BENCH_TOP = "lid_cluster_tb"
MONITOR_TOP = "gatesim_monitor"
SLICES = [f"u_slice{index}" for index in range(4)]
CLUSTER_SYNCS = ["u_core_reset_sync", "u_core_receive_reset_sync", "u_rx_reset_ctrl.u_domain_sync",
                 "u_rx_reset_ctrl.u_request_sync"]
ERROR_LINE = re.compile(r"^\s*([0-9.]+)\s*(?:ns)?\s+ERROR (.*)$")


def say(text=""):
    print(text, flush=True)


def fail(text):
    say(f"FAIL gate simulation: {text}")
    sys.exit(1)


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9_.-]+", "_", plusargs.replace("+test=", "").replace("+", "")).strip("_")[:80]


# Scopes of the bench: the cluster, its slices and the bench's own slice
def bench_scopes(sdf_dir, corner):
    cluster_sdf = str(sdf_dir / f"cluster_{corner}.sdf")
    slice_sdf = str(sdf_dir / f"slice_{corner}.sdf")
    scopes = {f"{BENCH_TOP}.dut": {"level": "cluster", "sdf": cluster_sdf, "sdf_prefix": "", "events": ""}}
    for name in SLICES:
        scopes[f"{BENCH_TOP}.dut.{name}"] = {"level": "slice", "sdf": cluster_sdf, "sdf_prefix": f"{name}/",
                                             "events": f"{name}/"}
    scopes[f"{BENCH_TOP}.u_single_slice"] = {"level": "slice", "sdf": slice_sdf, "sdf_prefix": "",
                                             "events": "single/"}
    return scopes


# Monitor
# A second top module prints every change of the resets, the test inputs
# and, where a violation's pin must be named, the candidate pins.
def monitor_signals(pins):
    signals = [("rst_n", f"{BENCH_TOP}.dut.rst_n"), ("rx_rst_n", f"{BENCH_TOP}.dut.rx_rst_n"),
               ("test_mode", f"{BENCH_TOP}.dut.test_mode"), ("scan_en", f"{BENCH_TOP}.dut.scan_en")]
    for sync in CLUSTER_SYNCS:
        signals.append((f"{sync}.in", f"{BENCH_TOP}.dut.\\{sync}.sync_meta$_DFF_PN0_ .RESET_B"))
        signals.append((f"{sync}.out", f"{BENCH_TOP}.dut.\\{sync}.u_bypass .X"))
    for prefix, path in [(f"{name}/", f"{BENCH_TOP}.dut.{name}") for name in SLICES] + \
            [("single/", f"{BENCH_TOP}.u_single_slice")]:
        signals.append((f"{prefix}u_reset_sync.in", f"{path}.\\u_reset_sync.sync_meta$_DFF_PN0_ .RESET_B"))
        signals.append((f"{prefix}u_reset_sync.out", f"{path}.\\u_reset_sync.u_bypass .X"))
    for scope, instance, pin in pins:
        signals.append((f"pin|{scope}|{instance}|{pin}", f"{scope}.\\{instance} .{pin}"))
    return signals


def write_monitor(path, signals):
    lines = ["`timescale 1ns/1ps", f"module {MONITOR_TOP};"]
    for name, reference in signals:
        lines.append(f'  initial $display("EVENT %0.0f {name} %b", $realtime * 1000.0, {reference} );')
        lines.append(f'  always @({reference} ) $display("EVENT %0.0f {name} %b", $realtime * 1000.0, {reference} );')
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def read_events(text):
    rows = []
    for line in text.splitlines():
        if line.startswith("EVENT "):
            _, time, name, value = line.split(" ", 3)
            rows.append((int(float(time)), name, value.strip().lower()))
    return rows


def simulate(arguments, name, plusargs, work, pins, sdf_files):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    monitor = folder / "monitor.sv"
    write_monitor(monitor, monitor_signals(pins))
    files = [str(path) for path in MODELS] + [str(Path(path).resolve()) for path in
                                              (arguments.slice_netlist, arguments.cluster_netlist)]
    files += [str(RECEIVER_MODEL), str(ROOT / "tb/lid_tb_pkg.sv"), str(ROOT / "tb/lid_cluster_tb.sv"), str(monitor)]
    (folder / "files.f").write_text("\n".join(files) + "\n")
    report = folder / "violations.tsv"
    sdf = " ".join(arguments.sdf_option.format(selection=arguments.selection, scope=scope, file=path)
                   for scope, path in sdf_files)
    command = arguments.simulator.format(files=folder / "files.f", seed=arguments.seed, sdf=sdf, report=report,
                                         threads=arguments.threads,
                                         plusargs=f"{plusargs} +period_ns={arguments.period}")
    record = folder / "run.json"
    if arguments.reuse and record.exists():
        kept = json.loads(record.read_text())
        if kept["command"] == command:
            say(f"{name}: the simulation of {kept['finished']} is used again")
            return kept["run"]
    (folder / "command.txt").write_text(command + "\n")
    started = time.time()
    log = folder / "simulation.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run(shlex.split(command), stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=arguments.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    run = {"name": name, "plusargs": plusargs, "folder": str(folder), "seconds": round(time.time() - started),
           "exit": code}
    record.write_text(json.dumps({"command": command, "finished": time.strftime("%Y-%m-%d %H:%M:%S"), "run": run}))
    return run


# Bench verdict
# Each error line is matched to the list of checks that time a response from
# an asynchronous edge. Only a run whose every error is such a line, and
# whose every error was printed, is a miss of the zero-delay testbench.
def bench_verdict(text, listed, case):
    lines = text.splitlines()
    errors = [match.group(2) for match in map(ERROR_LINE.match, lines) if match]
    totals = [int(match.group(1)) for match in (re.match(r"^BENCH FAIL (\d+) errors", line) for line in lines) if match]
    passed = bool(lines) and any(line.strip() == "BENCH PASS" for line in lines[-12:]) and not totals \
        and not any(line.startswith("BENCH FAIL") for line in lines)
    if passed and not errors:
        return "pass", [], []
    explained = []
    unexplained = []
    for message in errors:
        # Checks of several events share a message; a line is explained by
        # any of them whose delay fails it at this corner and grade.
        owners = [check for check in listed if re.search(check["message_regex"], f"ERROR {message}")
                  and check.get("fails_by_case", {}).get(case, check.get("fails_under_delay"))]
        if owners:
            explained.append((" or ".join(owner["name"] for owner in owners), message))
        else:
            unexplained.append(message)
    complete = totals and totals[0] == len(errors)
    if errors and not unexplained and complete:
        return "listed_miss", explained, []
    if not complete and not unexplained:
        unexplained.append(f"{totals[0] if totals else 'unknown'} errors counted, {len(errors)} printed")
    if not errors and not passed:
        unexplained.append("no BENCH PASS line")
    return "fail", explained, unexplained


def judge(arguments, run, classifier_inputs, listed):
    folder = Path(run["folder"])
    text = (folder / "simulation.log").read_text(errors="replace")
    problems = []
    if run["exit"] not in (0, 1):
        problems.append(f"simulator exit {run['exit']}")

    # annotation of every scope
    try:
        summaries = read_annotation(text)
    except ReportError as error:
        summaries = []
        problems.append(str(error))
    for scope, sdf in classifier_inputs["sdf_files"]:
        found = [summary for summary in summaries if summary["scope"] == scope]
        if len(found) != 1:
            problems.append(f"no annotation summary for {scope}")
            continue
        summary = found[0]
        expected_unresolved = classifier_inputs["unresolved"].get(scope, 0)
        if (summary["cells_matched"] != summary["cells"] or summary["cells_not_found"] or summary["cell_type_mismatch"]
                or summary["iopath_applied"] != summary["iopath"] or summary["checks_applied"] != summary["checks"]
                or summary["parse_errors"] or summary["interconnect_unresolved"] != expected_unresolved):
            problems.append(f"annotation of {scope} incomplete: {summary}")

    # violations
    scopes = classifier_inputs["scopes"]
    try:
        violations = read_violations(folder / "violations.tsv", scopes)
    except ReportError as error:
        violations = []
        problems.append(str(error))
    total = read_violation_total(text)
    if total is None:
        problems.append("no violation total in the log")
    elif total != len(violations):
        problems.append(f"the log counts {total} violations, the report holds {len(violations)}")
    if any(violation["scope"] is None for violation in violations):
        problems.append("a violation outside every annotated scope")
    return text, summaries, violations, problems


def classify_run(text, violations, classifier_inputs, extra_events=()):
    events = Events(read_events(text) + list(extra_events))
    classifier = Classifier(classifier_inputs["levels"], classifier_inputs["scopes"], classifier_inputs["limits"],
                            events)
    rows = []
    ambiguous = []
    # Identical reports of one event, one for each pin that changed with it
    def same_event(violation):
        return (violation["scope"], violation["instance"], violation["check"], violation["event"],
                violation["reference"], violation["limit"])
    reports = Counter(same_event(violation) for violation in violations)
    given = Counter()
    for violation in violations:
        if violation["scope"] is None:
            rows.append((violation, None, None))
            continue
        candidates = classifier.candidate_pins(violation)
        pin = candidates[0] if len(candidates) == 1 else None
        if pin is None and candidates:
            named = [candidate for candidate in candidates
                     if events.changed_at(f"pin|{violation['scope']}|{violation['instance']}|{candidate}",
                                          violation["event"])]
            if len(named) == 1:
                pin = named[0]
            else:
                # Pins that share a net change together; the class stands
                # where it is the same for each of them.
                classes = {classifier.classify(violation, candidate) for candidate in named or candidates}
                if len(classes) == 1 and None not in classes:
                    rows.append((violation, "|".join(named or candidates), classes.pop()))
                    continue
                # Where the simulator reports the event once for each pin
                # that changed with it, each report takes one of those pins.
                key = same_event(violation)
                if len(named) > 1 and reports[key] == len(named):
                    pin = named[given[key]]
                    given[key] += 1
                    rows.append((violation, pin, classifier.classify(violation, pin)))
                    continue
                ambiguous.append((violation, candidates))
        rows.append((violation, pin, classifier.classify(violation, pin)))
    return rows, ambiguous


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file whose bench runs are simulated")
    parser.add_argument("--runs", default="", help="comma-separated run names to keep (default: all)")
    parser.add_argument("--corner", required=True, choices=["slow", "fast", "typ"])
    parser.add_argument("--selection", required=True, choices=["min", "typ", "max"])
    parser.add_argument("--period", required=True)
    parser.add_argument("--sdf-dir", required=True)
    parser.add_argument("--cluster-sdf", help="another cluster delay file, for a planted fault")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--cluster-netlist", required=True)
    parser.add_argument("--listed", help="checks of the bench that time a response from an asynchronous edge")
    parser.add_argument("--simulator", required=True, help="command line with {files} {seed} {sdf} {report} "
                                                           "{threads} {plusargs}")
    parser.add_argument("--sdf-option", required=True, help="one delay file's option, with {selection} {scope} {file}")
    parser.add_argument("--case", required=True, help="corner and grade of the listed checks, such as slow_117")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reuse", action="store_true",
                        help="judge a run's earlier simulation again where its command line is unchanged")
    parser.add_argument("--expect-unexpected", help="a planted fault: the check must fail on this instance alone")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    sdf_dir = Path(arguments.sdf_dir).resolve()
    design = json.loads((ROOT / arguments.design).read_text())
    runs = [(run_name(plusargs), plusargs) for plusargs in design["bench"]["plusargs"]]
    if arguments.runs:
        keep = arguments.runs.split(",")
        runs = [run for run in runs if run[0] in keep]
        if len(runs) != len(keep):
            fail(f"unknown run among {arguments.runs}")
    listed = json.loads(Path(arguments.listed).read_text()) if arguments.listed else []
    if arguments.listed and not listed:
        fail(f"{arguments.listed} lists no check")

    # inputs
    scopes = bench_scopes(sdf_dir, arguments.corner)
    if arguments.cluster_sdf:
        for scope in scopes.values():
            if scope["sdf"] == str(sdf_dir / f"cluster_{arguments.corner}.sdf"):
                scope["sdf"] = str(Path(arguments.cluster_sdf).resolve())
    sdf_files = [(f"{BENCH_TOP}.dut", scopes[f"{BENCH_TOP}.dut"]["sdf"]),
                 (f"{BENCH_TOP}.u_single_slice", scopes[f"{BENCH_TOP}.u_single_slice"]["sdf"])]
    missing = [path for _, path in sdf_files if not Path(path).exists()]
    missing += [path for path in (arguments.slice_netlist, arguments.cluster_netlist) if not Path(path).exists()]
    missing += [str(path) for path in MODELS if not path.exists()]
    if missing:
        fail("missing " + ", ".join(missing))
    say(f"{len(runs)} runs at {arguments.corner} ({arguments.selection}), period {arguments.period} ns")
    say(f"delays: {', '.join(f'{scope} <- {path}' for scope, path in sdf_files)}")

    # registers, clocks and reset domains of both netlists
    levels = {"cluster": Level(Netlist(arguments.cluster_netlist, "lid_cluster"), "cluster"),
              "slice": Level(Netlist(arguments.slice_netlist, "lid_slice"), "slice")}
    for name, level in levels.items():
        clocks = Counter(level.clock.values())
        domains = Counter(domain for domain in level.domain.values())
        say(f"{name}: {len(level.clock)} clocked cells, clocks {dict(clocks)}, reset domains {dict(domains)}, "
            f"{len(level.boundary)} receive boundary flops")
        strays = [clock for clock in clocks if ":" in clock or clock == "open"]
        if strays:
            fail(f"{name}: registers with no clock root, such as {strays[0]}")
    limits = {path: read_limits(path, arguments.selection) for path in {scope["sdf"] for scope in scopes.values()}}

    # The receiver model holds no specify block, so the wires that end at
    # its inputs can't be annotated: exactly those must stay unresolved.
    unresolved = {}
    for scope, path in sdf_files:
        text = Path(path).read_text()
        unresolved[scope] = len(re.findall(r"\(INTERCONNECT \S+ u_rx_phy/\S+ ", text))
    classifier_inputs = {"levels": levels, "scopes": scopes, "limits": limits, "sdf_files": sdf_files,
                         "unresolved": unresolved}

    # simulate
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda run: simulate(arguments, run[0], run[1], work, [], sdf_files), runs))

    # judge, naming ambiguous pins in a second run of the same stimulus
    summary = []
    failed = []
    class_counts = Counter()
    for run in results:
        text, summaries, violations, problems = judge(arguments, run, classifier_inputs, listed)
        rows, ambiguous = classify_run(text, violations, classifier_inputs)
        if ambiguous:
            pins = sorted({(f"{violation['scope']}", violation["instance"], pin)
                           for violation, candidates in ambiguous for pin in candidates})
            say(f"{run['name']}: {len(ambiguous)} violations match the limits of several pins; "
                f"running again with {len(pins)} pins watched")
            second = simulate(arguments, run["name"] + "_pins", run["plusargs"], work, pins, sdf_files)
            second_text, _, second_violations, second_problems = judge(arguments, second, classifier_inputs, listed)
            if ([dict(violation, reset="") for violation in second_violations]
                    != [dict(violation, reset="") for violation in violations]):
                problems.append("the second run's violations differ from the first's")
            problems += second_problems
            rows, ambiguous = classify_run(second_text, violations, classifier_inputs,
                                           [event for event in read_events(second_text) if event[1].startswith("pin|")])
            run["seconds"] += second["seconds"]
            for violation, candidates in ambiguous:
                problems.append(f"pin not named: {violation['instance']} {violation['check']} at {violation['time']} "
                                f"(limit {violation['limit']} ps fits {', '.join(candidates)})")
        verdict, explained, unexplained = bench_verdict(text, listed, arguments.case)
        counts = Counter(row[2] or "unexpected" for row in rows)
        class_counts.update(counts)
        unexpected = [row for row in rows if row[2] is None]
        table = folder_table(Path(run["folder"]), rows)
        record = {"run": run["name"], "plusargs": run["plusargs"], "seconds": run["seconds"], "exit": run["exit"],
                  "bench": verdict, "explained_errors": explained, "unexplained_errors": unexplained,
                  "violations": len(rows), "classes": dict(counts), "problems": problems,
                  "unexpected": [dict(violation, pin=pin) for violation, pin, _ in unexpected[:50]],
                  "annotation": summaries, "table": str(table)}
        summary.append(record)
        state = "ok"
        if problems or unexpected or verdict == "fail":
            state = "FAIL"
            failed.append(run["name"])
        elif verdict == "listed_miss":
            state = "MISS"
        say(f"{run['name']}: {run['seconds']} s, bench {verdict}, {len(rows)} violations "
            f"{dict(counts)} -> {state}")
        for message in unexplained[:5]:
            say(f"  unexplained error: {message}")
        for name, message in explained[:5]:
            say(f"  listed ({name}): {message}")
        for violation, pin, _ in unexpected[:5]:
            say(f"  unexpected: {violation['check']} at {violation['scope']}.{violation['instance']} pin {pin} "
                f"t={violation['time']} ps, limit {violation['limit']} short by {violation['short']}")
        for problem in problems[:5]:
            say(f"  problem: {problem}")

    # every expected class must be seen in a full set
    (work / "summary.json").write_text(json.dumps({"corner": arguments.corner, "selection": arguments.selection,
                                                   "period": arguments.period, "runs": summary,
                                                   "classes": dict(class_counts)}, indent=1) + "\n")
    say("")
    say("class counts over the runs:")
    for name, description in CLASSES + [("unexpected", "outside every class")]:
        say(f"  {name:18} {class_counts.get(name, 0):7d}  {description}")
    misses = [record["run"] for record in summary if record["bench"] == "listed_miss"]

    # planted fault: the check must fail on the planted flop and on nothing else
    if arguments.expect_unexpected:
        named = {(violation["scope"], violation["instance"]) for record in summary for violation in record["unexpected"]}
        others = {item for item in named if item[1] != arguments.expect_unexpected}
        if any(item[1] == arguments.expect_unexpected for item in named) and not others:
            say(f"PASS gate simulation fault: the check fails on {arguments.expect_unexpected} alone")
            return
        fail(f"the planted fault at {arguments.expect_unexpected} was not found alone: {sorted(named)[:5]}")
    if failed:
        fail(f"{len(failed)} of {len(summary)} runs: {', '.join(failed)}")
    if misses:
        say(f"MISS gate simulation: {len(misses)} runs fail only on listed checks of the zero-delay testbench: "
            f"{', '.join(misses)}")
        sys.exit(1)
    say(f"PASS gate simulation: {len(summary)} runs")


def folder_table(folder, rows):
    path = folder / "classes.tsv"
    with open(path, "w") as table:
        table.write("time_ps\tscope\tinstance\tcell\tcheck\tpin\tlimit_ps\tshort_ps\treset\tclass\n")
        for violation, pin, name in rows:
            table.write("\t".join(str(value) for value in (
                violation["time"], violation["scope"], violation["instance"], violation["cell"], violation["check"],
                pin or "", violation["limit"], violation["short"], violation.get("reset", ""),
                name or "unexpected")) + "\n")
    return path


if __name__ == "__main__":
    main()
