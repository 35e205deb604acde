#!/usr/bin/env python3
# Scan shift check of a layout netlist

import argparse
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
def simulate(template, work, top, seed, timeout):
    command = template.format(files=(work / "files.f").resolve(), top=top, seed=seed)
    log = work / "simulation.log"
    say(f"log in {log}")
    return run_command(shlex.split(command), work, timeout, log, "simulation")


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
    parser.add_argument("--netlist", required=True, help="layout netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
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
    arguments = parser.parse_args()

    work = Path(arguments.work)
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "inputs"
    inputs.mkdir(parents=True)
    say(f"scan shift of {arguments.top} from {arguments.netlist}")

    # read cells and netlists
    for path in arguments.cells + arguments.model:
        if not Path(path).is_file():
            fail(f"{path} does not exist")
    cells = netlist.read_cells(arguments.cells)
    if not any(cell.scan_flop for cell in cells.values()):
        fail("the cell models hold no scan flop")
    netlist_copy = snapshot(arguments.netlist, inputs)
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
    result = simulate(arguments.simulator, work, "scan_shift_tb", arguments.seed, arguments.timeout)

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
    summary = ", ".join(f"chain {chain.index} {chain.length}" for chain in chains)
    if problems:
        fail("; ".join(problems))
    say(f"PASS: {len(chains)} chains of {top.name} shift exactly their length ({summary})")


if __name__ == "__main__":
    main()
