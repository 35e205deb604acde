#!/usr/bin/env python3
# Scan shift check of a layout netlist

import argparse
import csv
import dataclasses
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

import netlist

HERE = Path(__file__).resolve().parent
HARNESS_PORTS = ("test_mode", "scan_en", "rst_n", "scan_in", "scan_out")
SPARE_PREFIX = "spare_"
SPARE_TIED_PINS = ("SCD", "SCE", "D", "CLK")
DATA_PIN = "D"
BENCH_SCOPE = "scan_shift_tb.harness"
CHECK_KINDS = {"$setup": {"SETUP"}, "$hold": {"HOLD"}, "$setuphold": {"SETUP", "HOLD"},
               "$recovery": {"RECOVERY"}, "$removal": {"REMOVAL"}, "$recrem": {"RECOVERY", "REMOVAL"},
               "$width": {"WIDTH"}, "$period": {"PERIOD"}}


def say(text):
    print(text, flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


# Inputs are copied into the work folder, because the flow may rewrite them
# while a check runs.
def snapshot(path, folder, name=None):
    source = Path(path)
    if not source.is_file():
        fail(f"{path} does not exist")
    target = folder / (name or source.name)
    if target.exists():
        fail(f"{target.name} is given twice")
    shutil.copyfile(source, target)
    return target


# stitch report: index to (count, first, last)
def read_report(path):
    chains = {}
    line_format = re.compile(r"^chain (\d+): (\d+) flops, scan_in\[\d+\] (\S+) to (\S+) scan_out\[\d+\]")
    for line in Path(path).read_text().splitlines():
        match = line_format.match(line)
        if match:
            index, count, first, last = match.groups()
            chains[int(index)] = (int(count), first.replace("\\", ""), last.replace("\\", ""))
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def compare_report(module_name, chains, report):
    problems = []
    traced = {chain.index: chain for chain in chains}
    for index, (count, first, last) in sorted(report.items()):
        chain = traced.get(index)
        if chain is None:
            problems.append(f"{module_name} chain {index} is in the report but not in the netlist")
            continue
        own = [flop for flop in chain.flops if "/" not in flop]
        if len(own) != count:
            problems.append(f"{module_name} chain {index}: {len(own)} flops traced, {count} reported")
        elif own and (own[0] != first or own[-1] != last):
            problems.append(f"{module_name} chain {index} runs {own[0]} to {own[-1]}, "
                            f"reported {first} to {last}")
    for chain in chains:
        if chain.index not in report and any("/" not in flop for flop in chain.flops):
            problems.append(f"{module_name} chain {chain.index} is missing from the report")
    return problems


# tie cell or constant behind a net, through buffers, inverters and assigns
def tie_source(tracer, cells, net):
    sources = {target: value for target, value in tracer.module.assigns}
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net in ("1'b0", "1'b1"):
            return net
        if net in sources:
            net = sources[net]
            continue
        if net not in tracer.drivers:
            return None
        instance, _ = tracer.drivers[net]
        cell = cells[instance.cell]
        if not cell.inputs and len(cell.outputs) == 1:
            return instance.name
        if cell.follower is None:
            return None
        net = instance.pins.get(cell.follower[0], [None])[0]
    return None


# Spare flops for metal-only changes are named spare_ and have their scan
# and data inputs and their clock on ties. They stay out of every chain until
# a change wires them in, and then they must be in a chain like any flop.
def find_spares(module, cells):
    tracer = netlist.Tracer(module, cells, {})
    spares = []
    for instance in module.instances:
        cell = cells.get(instance.cell)
        if cell is None or not cell.scan_flop or not instance.name.startswith(SPARE_PREFIX):
            continue
        live = [pin for pin in SPARE_TIED_PINS
                if tie_source(tracer, cells, instance.pins.get(pin, [None])[0]) is None]
        if live:
            say(f"  {instance.name}: named a spare, but {', '.join(live)} "
                f"{'is' if len(live) == 1 else 'are'} not tied, so it must be in a chain")
        else:
            spares.append(instance.name)
            say(f"  {instance.name}: spare for metal-only changes, clocked by a tie, outside every chain")
    return spares


def trace_module(module, cells, blocks, report_path):
    flops = sum(1 for instance in module.instances
                if instance.cell in cells and cells[instance.cell].scan_flop)
    say(f"{module.name}: {len(module.instances)} instances, {flops} scan flops")
    spares = set(find_spares(module, cells))
    if spares:
        say(f"{module.name}: {len(spares)} spare flops left out of the chains")
        module = dataclasses.replace(module, instances=[instance for instance in module.instances
                                                        if instance.name not in spares])
    tracer = netlist.Tracer(module, cells, blocks)
    others = netlist.sequential_cells(module, cells)
    if others:
        say(f"{module.name}: {len(others)} state elements without scan, such as {others[0]}")
    chains = tracer.trace()
    wrong = tracer.check_enables()
    if wrong:
        raise netlist.NetlistError(f"{module.name}: {len(wrong)} scan enables are not on scan_en, "
                                   f"such as {wrong[0]}")
    for chain in chains:
        say(f"  chain {chain.index}: {chain.length} flops, {chain.input_port} to {chain.output_port}"
            f"{', inverted' if chain.inverted else ''}")
    if report_path:
        problems = compare_report(module.name, chains, read_report(report_path))
        if problems:
            raise netlist.NetlistError("; ".join(problems))
        say(f"{module.name}: chains agree with the stitch report")
    return chains


# run a tool in its own process group, log in LOG
def run_command(arguments, work, timeout, log, what):
    started = time.time()
    try:
        process = subprocess.Popen(arguments, cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)
    except OSError as error:
        fail(f"the {what} did not start: {error}")
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        # end the tool's whole process group, since it may have started others
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        log.write_text(output or "")
        fail(f"the {what} took longer than {timeout:g} s")
    log.write_text(output)
    say(f"{what}: {time.time() - started:.1f} s, exit {process.returncode}")
    return subprocess.CompletedProcess(process.args, process.returncode, output)


# run files.f, log in simulation.log
def simulate(template, work, top, seed, timeout, **fields):
    command = template.format(files=(work / "files.f").resolve(), top=top, seed=seed, **fields)
    log = work / "simulation.log"
    say(f"log in {log}")
    return run_command(shlex.split(command), work, timeout, log, "simulation")


# SDF check limits of the named instances, in ps
def read_limits(sdf_entries, value_index, instances):
    limits = {}
    units = {"ps": 1.0, "ns": 1000.0, "us": 1e6}
    triple = re.compile(r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)")
    first_port = re.compile(r"\s*(?:\((?:posedge|negedge)\s+)?([^\s()]+)")
    for scope, path in sdf_entries:
        divider, scale, instance = "/", 1000.0, None
        prefix = f"{BENCH_SCOPE}.{scope}"
        with open(path) as text:
            for line in text:
                words = line.split(None, 1)
                if not words or not words[0].startswith("("):
                    continue
                keyword = words[0][1:]
                rest = words[1] if len(words) > 1 else ""
                if keyword == "DIVIDER":
                    divider = rest.strip(" )\n")
                elif keyword == "TIMESCALE":
                    match = re.match(r"\s*([\d.]+)\s*(ps|ns|us)", rest)
                    if match:
                        scale = float(match.group(1)) * units[match.group(2)]
                elif keyword == "INSTANCE" or keyword == "INSTANCE)":
                    name = rest.rstrip().rstrip(")").strip().replace("\\", "").replace(divider, ".")
                    instance = f"{prefix}.{name}" if name else prefix
                elif keyword in ("SETUP", "HOLD", "SETUPHOLD", "RECOVERY", "REMOVAL", "RECREM",
                                 "WIDTH", "PERIOD") and instance in instances:
                    port = first_port.match(rest).group(1)
                    values = triple.findall(rest)
                    kinds = {"SETUPHOLD": ("SETUP", "HOLD"), "RECREM": ("RECOVERY", "REMOVAL")}.get(
                        keyword, (keyword,))
                    for kind, value in zip(kinds, values):
                        if value[value_index]:
                            limits.setdefault(instance, []).append(
                                (kind, port, float(value[value_index]) * scale))
    return limits


# annotation summary of every SDF, from the simulator's log
def check_annotation(output, sdf_entries, pattern, unresolved_allowed):
    problems = []
    summaries = {}
    for match in re.finditer(pattern, output):
        summaries[Path(match.group("file")).resolve()] = {
            name: int(value) for name, value in match.groupdict().items() if name != "file"}
    for scope, path in sdf_entries:
        figures = summaries.get(Path(path).resolve())
        if figures is None:
            problems.append(f"the simulator reports no annotation of {path.name}")
            continue
        say(f"  {path.name} on {scope}: {figures['matched']} of {figures['cells']} cells matched, "
            f"IOPATH {figures['iopaths_applied']} of {figures['iopaths']}, "
            f"TIMINGCHECK {figures['checks_applied']} of {figures['checks']} applied, "
            f"{figures['unresolved']} INTERCONNECT unresolved, {figures['errors']} parse errors")
        if figures["cells"] == 0 or figures["matched"] != figures["cells"]:
            problems.append(f"{path.name}: {figures['matched']} of {figures['cells']} cells matched")
        if figures["checks"] == 0 or figures["checks_applied"] != figures["checks"]:
            problems.append(f"{path.name}: {figures['checks_applied']} of {figures['checks']} "
                            f"timing checks applied")
        if figures["iopaths_applied"] != figures["iopaths"]:
            problems.append(f"{path.name}: {figures['iopaths_applied']} of {figures['iopaths']} "
                            f"cell delays applied")
        if figures["unresolved"] > unresolved_allowed:
            problems.append(f"{path.name}: {figures['unresolved']} INTERCONNECT entries unresolved, "
                            f"{unresolved_allowed} allowed")
        if figures["errors"]:
            problems.append(f"{path.name}: {figures['errors']} parse errors")
    return problems


# Every violation must fall in one of two classes. Rows before the end of
# the start window come from the unknown power-up state. A setup or hold row
# on a scan flop whose limit matches the SDF value of its D pin alone is a
# check on the functional input, which the flop does not capture while SCE is
# at 1. Anything else is a finding.
def judge_timing(report, sdf_entries, value_index, cells, start_ps, columns, out):
    if not report.is_file():
        return [f"the simulator wrote no timing check report {report.name}"], 0
    with open(report, newline="") as text:
        reader = csv.DictReader(text, delimiter="\t")
        rows = list(reader)
        fields = reader.fieldnames or []
    missing = [name for name in ("time", "instance", "cell", "check", "limit") if columns.get(name) not in fields]
    if missing:
        return [f"{report.name} has no column for {', '.join(missing)}"], len(rows)
    limits = read_limits(sdf_entries, value_index, {row[columns["instance"]] for row in rows})
    classes = {"start": [], "data": [], "finding": []}
    with open(out, "w") as table:
        table.write("class\tpins\t" + "\t".join(fields) + "\n")
        for row in rows:
            instance = row[columns["instance"]]
            limit = float(row[columns["limit"]])
            kinds = CHECK_KINDS.get(row[columns["check"]], set())
            pins = {port for kind, port, value in limits.get(instance, [])
                    if kind in kinds and abs(value - limit) <= 1.0}
            cell = cells.get(row[columns["cell"]])
            if float(row[columns["time"]]) < start_ps:
                kind = "start"
            elif kinds <= {"SETUP", "HOLD"} and cell is not None and cell.scan_flop and pins == {DATA_PIN}:
                kind = "data"
            else:
                kind = "finding"
            classes[kind].append((row, pins))
            table.write(f"{kind}\t{','.join(sorted(pins)) or '-'}\t" + "\t".join(row.values()) + "\n")

    # counts by class
    say(f"timing checks: {len(rows)} violations in {report.name}")
    for kind, label in (("start", f"before {start_ps / 1000:g} ns, unknown start state"),
                        ("data", f"on {DATA_PIN} while SCE is 1"), ("finding", "outside both classes")):
        members = classes[kind]
        instances = {row[columns["instance"]] for row, _ in members}
        span = ""
        if members:
            times = [float(row[columns["time"]]) / 1000 for row, _ in members]
            span = f", {min(times):g} to {max(times):g} ns"
        say(f"  {label}: {len(members)} on {len(instances)} instances{span}")

    # findings by instance and check
    groups = {}
    for row, pins in classes["finding"]:
        key = (row[columns["instance"]], row[columns["cell"]], row[columns["check"]], row[columns["limit"]],
               ",".join(sorted(pins)))
        groups.setdefault(key, []).append(row)
    for (instance, cell, check, limit, pins), members in list(groups.items())[:20]:
        first = members[0]
        times = ", ".join(f"{name} {first[columns[name]]}" for name in ("time", "reference", "event")
                          if columns.get(name) in first)
        say(f"  finding: {instance} ({cell}) {check}, limit {limit} ps, "
            f"{'the SDF value of ' + pins if pins else 'no SDF check of this instance has that limit'}; "
            f"{len(members)} times, first at {times} ps, last at {members[-1][columns['time']]} ps")
    if len(groups) > 20:
        say(f"  and {len(groups) - 20} more instances and checks")
    say(f"classes in {out}")
    problems = []
    if classes["finding"]:
        problems.append(f"{len(classes['finding'])} timing check violations outside the expected classes")
    return problems, len(rows)


# tie the ports the bench leaves
def write_harness(path, module, clock, hold_high):
    lines = ["// Scan shift harness, generated", "",
             "module scan_dut (",
             "  input  logic clk_core,",
             "  input  logic test_mode,",
             "  input  logic scan_en,",
             "  input  logic rst_n,",
             f"  input  logic [{len(module.port_bits('scan_in')) - 1}:0] scan_in,",
             f"  output logic [{len(module.port_bits('scan_out')) - 1}:0] scan_out",
             ");", "", f"  {module.name} dut ("]
    connections = []
    for port in module.ports:
        width = len(module.port_bits(port))
        direction = module.directions.get(port)
        if port == clock:
            connections.append(f".{port}(clk_core)")
        elif port in HARNESS_PORTS:
            connections.append(f".{port}({port})")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port in hold_high:
            connections.append(f".{port}(1'b1)" if width == 1 else f".{port}({{{width}{{1'b1}}}})")
        else:
            connections.append(f".{port}({width}'d0)")
    lines += ["    " + connection + ("," if index < len(connections) - 1 else "")
              for index, connection in enumerate(connections)]
    lines += ["  );", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def write_package(path, chains, period_ns, watchdog_ns):
    lengths = ", ".join(str(chain.length) for chain in chains)
    inverted = ", ".join("1'b1" if chain.inverted else "1'b0" for chain in chains)
    path.write_text("\n".join([
        "// Traced scan chains, generated", "",
        "package scan_chains_pkg;", "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};",
        f"  localparam realtime PERIOD = {period_ns}ns;",
        f"  localparam realtime WATCHDOG = {watchdog_ns}ns;", "",
        "endpackage", ""]))


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--netlist", help="layout netlist of the level")
    parser.add_argument("--top", help="module of the level")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a hardened block placed in the level")
    parser.add_argument("--report", action="append", default=[], metavar="MODULE=FILE",
                        help="stitch report of a module")
    parser.add_argument("--cells", action="append", default=[], help="cell models")
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--hold-high", action="append", default=[], help="input held at 1")
    parser.add_argument("--period", type=float, default=50.0, help="shift clock period in ns")
    parser.add_argument("--simulator", required=True,
                        help="command line with {files}, {top} and {seed}")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=300, help="limit of the run in seconds")
    parser.add_argument("--work", required=True)

    # timed run
    parser.add_argument("--sdf", action="append", default=[], metavar="SCOPE=FILE",
                        help="SDF of an instance of the harness, such as dut")
    parser.add_argument("--sdf-value", choices=("min", "typ", "max"), default="max",
                        help="value of the SDF triples")
    parser.add_argument("--sdf-option", help="simulator option for one SDF, with {value}, {scope} and {file}")
    parser.add_argument("--annotation-pattern",
                        help="expression for the simulator's summary of one SDF, with the groups file, "
                             "cells, matched, iopaths, iopaths_applied, checks, checks_applied, "
                             "unresolved and errors")
    parser.add_argument("--unresolved", type=int, default=0,
                        help="INTERCONNECT entries of each SDF that may stay unresolved")
    parser.add_argument("--violation-pattern",
                        help="expression for the simulator's count of violations, with the group count")
    parser.add_argument("--report-columns", default="",
                        help="columns of the violation report (times and limits in ps) as NAME=COLUMN "
                             "for time, instance, cell, check, limit, reference and event")
    parser.add_argument("--start-window", type=float,
                        help="ns from the start in which violations come from the unknown state "
                             "(one period if not given)")
    parser.add_argument("--rejudge", help="judge this violation report and do not simulate")
    arguments = parser.parse_args()
    if not arguments.rejudge and not (arguments.netlist and arguments.top):
        parser.error("--netlist and --top are needed")

    work = Path(arguments.work)
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "inputs"
    inputs.mkdir(parents=True)
    say(f"timing check report {arguments.rejudge}" if arguments.rejudge
        else f"scan shift of {arguments.top} from {arguments.netlist}")

    # read cells and netlists
    for path in arguments.cells + arguments.model:
        if not Path(path).is_file():
            fail(f"{path} does not exist")
    cells = netlist.read_cells(arguments.cells)
    if not any(cell.scan_flop for cell in cells.values()):
        fail("the cell models hold no scan flop")

    # read the timing options
    timed = bool(arguments.sdf)
    if arguments.rejudge and not timed:
        fail("--rejudge needs the SDF files of the run")
    if timed and not (arguments.sdf_option and arguments.annotation_pattern and arguments.violation_pattern
                      and arguments.report_columns):
        fail("--sdf needs --sdf-option, --annotation-pattern, --violation-pattern and --report-columns")
    if timed and not arguments.rejudge and not all(
            field in arguments.simulator for field in ("{annotations}", "{timing_report}")):
        fail("a timed run needs {annotations} and {timing_report} in the simulator command line")
    columns = dict(item.split("=", 1) for item in arguments.report_columns.split())
    value_index = ("min", "typ", "max").index(arguments.sdf_value)
    start_ps = 1000 * (arguments.period if arguments.start_window is None else arguments.start_window)
    sdf_entries = []
    for item in arguments.sdf:
        scope, _, path = item.partition("=")
        sdf_entries.append((scope, snapshot(path, inputs)))
        say(f"SDF {path} on {BENCH_SCOPE}.{scope}, {arguments.sdf_value} values")

    # judge an existing report
    if arguments.rejudge:
        report = snapshot(arguments.rejudge, inputs)
        problems, _ = judge_timing(report, sdf_entries, value_index, cells, start_ps, columns,
                                   work / "timing_classes.tsv")
        if problems:
            fail("; ".join(problems))
        say(f"PASS: every violation in {report.name} is in an expected class")
        return
    clash = any(Path(path).name == Path(arguments.netlist).name for path in arguments.block)
    netlist_copy = snapshot(arguments.netlist, inputs, f"{arguments.top}.v" if clash else None)
    block_copies = [snapshot(path, inputs) for path in arguments.block]
    reports = {}
    for item in arguments.report:
        name, _, path = item.partition("=")
        reports[name] = snapshot(path, inputs, f"{name}_chains.txt")

    # trace blocks first, then the level
    try:
        blocks = {}
        for path in block_copies:
            for module in netlist.read_netlist(path).values():
                chains = trace_module(module, cells, {}, reports.get(module.name))
                blocks[module.name] = netlist.Block(module, {chain.input_port: chain for chain in chains})
        modules = netlist.read_netlist(netlist_copy)
        if arguments.top not in modules:
            fail(f"{arguments.netlist} has no module {arguments.top}")
        top = modules[arguments.top]
        chains = trace_module(top, cells, blocks, reports.get(top.name))
    except netlist.NetlistError as error:
        fail(f"chain trace: {error}")
    for port in ("scan_in", "scan_out", "scan_en", "test_mode", "rst_n", arguments.clock):
        if port not in top.ports:
            fail(f"{top.name} has no port {port}")
    if [chain.index for chain in chains] != list(range(len(top.port_bits("scan_in")))):
        fail("scan_in bits and traced chains differ")
    with open(work / "chains.txt", "w") as order:
        for chain in chains:
            order.write(f"chain {chain.index}: {chain.length} flops{' inverted' if chain.inverted else ''}\n")
            order.writelines(f"  {flop}\n" for flop in chain.flops)

    # write the bench inputs
    longest = max(chain.length for chain in chains)
    cycles = 3 * longest + 4
    watchdog = (cycles + 20) * arguments.period
    write_harness(work / "scan_dut.sv", top, arguments.clock, set(arguments.hold_high))
    write_package(work / "scan_chains_pkg.sv", chains, arguments.period, watchdog)
    files = ([str(Path(path).resolve()) for path in arguments.cells + arguments.model]
             + [str(path.resolve()) for path in block_copies + [netlist_copy]]
             + [str((work / "scan_chains_pkg.sv").resolve()), str((work / "scan_dut.sv").resolve()),
                str(HERE / "scan_shift_tb.sv")])
    (work / "files.f").write_text("\n".join(files) + "\n")

    # simulate
    say(f"shifting {len(chains)} chains for {cycles} cycles of {arguments.period:g} ns, seed {arguments.seed}")
    timing_report = (work / "timing_checks.tsv").resolve()
    annotations = " ".join(arguments.sdf_option.format(
        value=arguments.sdf_value, scope=f"{BENCH_SCOPE}.{scope}", file=shlex.quote(str(path.resolve())))
        for scope, path in sdf_entries)
    result = simulate(arguments.simulator, work, "scan_shift_tb", arguments.seed, arguments.timeout,
                      annotations=annotations, timing_report=timing_report)

    # judge
    results = {}
    for line in result.stdout.splitlines():
        match = re.search(r"chain (\d+): length (\d+), (\d+) bits compared, (\d+) mismatches", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
            say("  " + line.strip())
        elif "mismatch at" in line or "scan shift" in line:
            say("  " + line.strip())
    problems = []
    if result.returncode != 0:
        problems.append(f"the simulator exited with {result.returncode}")
        if not results:
            say("\n".join(result.stdout.splitlines()[-15:]))
    for chain in chains:
        length, compared, mismatches = results.get(chain.index, (None, 0, None))
        if length is None:
            problems.append(f"chain {chain.index} has no result")
        elif length != chain.length or compared != 2 * chain.length:
            problems.append(f"chain {chain.index} compared {compared} bits of {2 * chain.length}")
        elif mismatches:
            problems.append(f"chain {chain.index} has {mismatches} mismatches")

    # judge annotation and timing checks
    if timed:
        say("annotation:")
        problems += check_annotation(result.stdout, sdf_entries, arguments.annotation_pattern,
                                     arguments.unresolved)
        timing_problems, rows = judge_timing(timing_report, sdf_entries, value_index, cells, start_ps,
                                             columns, work / "timing_classes.tsv")
        problems += timing_problems
        counts = [int(match.group("count")) for match in re.finditer(arguments.violation_pattern, result.stdout)]
        if counts != [rows]:
            problems.append(f"the simulator counts {counts or 'no'} violations, the report holds {rows}")

    summary = ", ".join(f"chain {chain.index} {chain.length}" for chain in chains)
    if problems:
        fail("; ".join(problems))
    say(f"PASS: {len(chains)} chains of {top.name} shift exactly their length ({summary})"
        f"{', every timing check violation in an expected class' if timed else ''}")


if __name__ == "__main__":
    main()
