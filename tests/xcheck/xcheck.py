#!/usr/bin/env python3
# Four-state reset check of a layout netlist

import argparse
import re
import shutil
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "scan"))

import netlist  # noqa: E402
from scan_shift import fail, say, simulate, snapshot  # noqa: E402

BENCH_PORTS = ("clk_core", "rst_n")


# width of a port or INSTANCE.PIN
def signal_width(top, name):
    if name in top.ports:
        return len(top.port_bits(name))
    instance_name, _, pin = name.rpartition(".")
    for instance in top.instances:
        if instance.name == instance_name:
            if pin not in instance.pins or not instance.pins[pin]:
                fail(f"{instance_name} has no connection on {pin}")
            return len(instance.pins[pin])
    fail(f"{top.name} has no port or instance pin {name}")


# drive inputs, gather watched signals
def write_harness(path, top, clock, reset, pulses, randoms, hold_high, control, data):
    random_width = sum(len(top.port_bits(port)) for port in randoms)
    control_width = sum(width for _, width in control)
    data_width = sum(width for _, width in data) or 1
    lines = ["// Four-state check harness, generated", "",
             "module xcheck_dut (",
             "  input  logic clk_core,",
             "  input  logic rst_n,",
             f"  input  logic [{max(len(pulses), 1) - 1}:0] pulse,",
             f"  input  logic [{max(random_width, 1) - 1}:0] random_bits,",
             f"  output logic [{control_width - 1}:0] control,",
             f"  output logic [{data_width - 1}:0] data",
             ");", ""]
    for port in top.ports:
        if top.directions.get(port) == "output":
            lines.append(f"  wire [{len(top.port_bits(port)) - 1}:0] {port}_out;")
    lines += ["", f"  {top.name} dut ("]
    connections = []
    offset = 0
    for port in top.ports:
        width = len(top.port_bits(port))
        if port == clock:
            connections.append(f".{port}(clk_core)")
        elif port == reset:
            connections.append(f".{port}(rst_n)")
        elif top.directions.get(port) == "output":
            connections.append(f".{port}({port}_out)")
        elif port in pulses:
            connections.append(f".{port}(pulse[{pulses.index(port)}])")
        elif port in randoms:
            connections.append(f".{port}(random_bits[{offset + width - 1}:{offset}])")
            offset += width
        elif port in hold_high:
            connections.append(f".{port}(1'b1)" if width == 1 else f".{port}({{{width}{{1'b1}}}})")
        else:
            connections.append(f".{port}({width}'d0)")
    lines += ["    " + connection + ("," if index < len(connections) - 1 else "")
              for index, connection in enumerate(connections)]
    lines += ["  );", ""]

    def reference(name):
        return f"{name}_out" if name in top.ports else f"dut.{name}"

    # the first signal listed takes the lowest bits
    lines.append("  assign control = {" + ", ".join(reference(name) for name, _ in reversed(control)) + "};")
    if data:
        lines.append("  assign data = {" + ", ".join(reference(name) for name, _ in reversed(data)) + "};")
    else:
        lines.append("  assign data = 1'b0;")
    lines += ["", "endmodule", ""]
    path.write_text("\n".join(lines))


def write_package(path, arguments, control, data):
    def table(kind, signals):
        names = ", ".join(f'"{name}"' for name, _ in signals) or '""'
        widths = ", ".join(str(width) for _, width in signals) or "0"
        offsets, offset = [], 0
        for _, width in signals:
            offsets.append(str(offset))
            offset += width
        return [f"  localparam int {kind}_SIGNALS = {max(len(signals), 1)};",
                f"  localparam string {kind}_NAME [{kind}_SIGNALS] = '{{{names}}};",
                f"  localparam int {kind}_WIDTH [{kind}_SIGNALS] = '{{{widths}}};",
                f"  localparam int {kind}_OFFSET [{kind}_SIGNALS] = '{{{', '.join(offsets) or '0'}}};"]

    pulse_count = max(len(arguments.pulse), 1)
    path.write_text("\n".join(
        ["// Watched signals and timing, generated", "", "package xcheck_pkg;", ""]
        + table("CONTROL", control) + table("DATA", data)
        + [f"  localparam int PULSES = {pulse_count};",
           f"  localparam int RANDOM_BITS = {max(arguments.random_width, 1)};",
           f"  localparam realtime PERIOD = {arguments.period}ns;",
           f"  localparam realtime UNKNOWN_TIME = {arguments.unknown_time}ns;",
           f"  localparam realtime RESET_TIME = {arguments.reset_time}ns;",
           f"  localparam int CYCLES = {arguments.cycles};",
           f"  localparam int PULSE_FIRST = {arguments.pulse_first};",
           f"  localparam int PULSE_EVERY = {arguments.pulse_every};",
           f"  localparam realtime WATCHDOG = "
           f"{arguments.unknown_time + arguments.reset_time + (arguments.cycles + 20) * arguments.period}ns;",
           "", "endpackage", ""]))


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--netlist", required=True, help="layout netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--cells", action="append", default=[], help="cell models")
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--period", type=float, default=8.5106, help="clock period in ns")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--reset-time", type=float, default=80.0, help="reset length in ns")
    parser.add_argument("--unknown-time", type=float, default=30.0,
                        help="time before reset with the reset input unknown, in ns")
    parser.add_argument("--control", action="append", default=[],
                        help="output port or INSTANCE.PIN that must be known")
    parser.add_argument("--data", action="append", default=[], help="output port that is reported")
    parser.add_argument("--exclude", action="append", default=[], help="output port left out")
    parser.add_argument("--pulse", action="append", default=[], help="input pulsed for one cycle")
    parser.add_argument("--random", action="append", default=[], help="input given random bits")
    parser.add_argument("--hold-high", action="append", default=[], help="input held at 1")
    parser.add_argument("--cycles", type=int, default=400, help="cycles checked after reset")
    parser.add_argument("--pulse-first", type=int, default=40)
    parser.add_argument("--pulse-every", type=int, default=160)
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
    say(f"four-state reset check of {arguments.top} from {arguments.netlist}")

    # read the level
    for path in arguments.cells + arguments.model:
        if not Path(path).is_file():
            fail(f"{path} does not exist")
    netlist_copy = snapshot(arguments.netlist, inputs)
    block_copies = [snapshot(path, inputs) for path in arguments.block]
    try:
        modules = netlist.read_netlist(netlist_copy)
        for path in block_copies:
            netlist.read_netlist(path)
    except netlist.NetlistError as error:
        fail(f"netlist: {error}")
    if arguments.top not in modules:
        fail(f"{arguments.netlist} has no module {arguments.top}")
    top = modules[arguments.top]

    # sort the ports
    for port in [arguments.clock, arguments.reset] + arguments.pulse + arguments.random + arguments.hold_high:
        if top.directions.get(port) != "input":
            fail(f"{top.name} has no input {port}")
    outputs = [port for port in top.ports if top.directions.get(port) == "output"]
    listed = set(arguments.control) | set(arguments.data) | set(arguments.exclude)
    unsorted = [port for port in outputs if port not in listed]
    if unsorted:
        fail(f"outputs neither control, data nor excluded: {', '.join(unsorted)}")
    for port in arguments.data + arguments.exclude:
        if port not in outputs:
            fail(f"{top.name} has no output {port}")
    control = [(name, signal_width(top, name)) for name in arguments.control]
    data = [(name, signal_width(top, name)) for name in arguments.data]
    if not control:
        fail("no control signal to check")
    if any(width > 64 for _, width in control):
        fail("a control signal is wider than 64 bits")
    arguments.random_width = sum(len(top.port_bits(port)) for port in arguments.random)
    say(f"control: {', '.join(f'{name} ({width})' for name, width in control)}")
    say(f"data: {', '.join(f'{name} ({width})' for name, width in data) or 'none'}")
    say(f"left out: {', '.join(arguments.exclude) or 'none'}")

    # write the bench inputs
    write_harness(work / "xcheck_dut.sv", top, arguments.clock, arguments.reset, arguments.pulse,
                  arguments.random, set(arguments.hold_high), control, data)
    write_package(work / "xcheck_pkg.sv", arguments, control, data)
    files = ([str(Path(path).resolve()) for path in arguments.cells + arguments.model]
             + [str(path.resolve()) for path in block_copies + [netlist_copy]]
             + [str((work / "xcheck_pkg.sv").resolve()), str((work / "xcheck_dut.sv").resolve()),
                str(HERE / "xcheck_tb.sv")])
    (work / "files.f").write_text("\n".join(files) + "\n")

    # simulate
    say(f"all state unknown, {arguments.reset} low for {arguments.reset_time:g} ns with the clocks running, "
        f"then {arguments.cycles} cycles of {arguments.period:g} ns, seed {arguments.seed}")
    result = simulate(arguments.simulator, work, "xcheck_tb", arguments.seed, arguments.timeout)

    # judge
    found = {}
    line_format = re.compile(r"^(control|data) (\S+): unknown in (\d+) of (\d+) cycles")
    for line in result.stdout.splitlines():
        match = line_format.match(line.strip())
        if match:
            found[(match.group(1), match.group(2))] = (int(match.group(3)), int(match.group(4)))
            say("  " + line.strip())
        elif "unknown at cycle" in line or "released at" in line:
            say("  " + line.strip())
    problems = []
    if result.returncode != 0:
        problems.append(f"the simulator exited with {result.returncode}")
        if not found:
            say("\n".join(result.stdout.splitlines()[-15:]))
    for kind, signals in (("control", control), ("data", data)):
        for name, _ in signals:
            unknown, checked = found.get((kind, name), (None, 0))
            if unknown is None or checked != arguments.cycles:
                problems.append(f"{name} has no result")
            elif kind == "control" and unknown:
                problems.append(f"{name} is unknown in {unknown} cycles")
    if problems:
        fail("; ".join(problems))
    say(f"PASS: every control output of {top.name} is 0 or 1 in all {arguments.cycles} cycles after reset")


if __name__ == "__main__":
    main()
