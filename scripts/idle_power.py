#!/usr/bin/env python3
# Idle power of a layout netlist

import argparse
import json
import os
import re
import shlex
import shutil
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests" / "scan"))

import netlist  # noqa: E402
from power_session import (SCRIPT, SessionError, combinational_arcs, environment, find_liberty,  # noqa: E402
                           instance_power, library_cells, problems, read_clocks, read_groups)
from scan_shift import fail, run_command, say, simulate, snapshot  # noqa: E402

BENCH = ROOT / "tests" / "power" / "idle_power_tb.sv"
GROUPS = ("clock", "sequential", "combinational", "macro")
TOP_LEVEL = ""


# tie the ports the bench leaves
def write_harness(path, top, clock, resets):
    lines = ["// Idle power harness, generated", "",
             "module power_dut (",
             "  input  logic clk_core,",
             "  input  logic rst_n",
             ");", "", f"  {top.name} dut ("]
    connections = []
    for port in top.ports:
        width = len(top.port_bits(port))
        if port == clock:
            connections.append(f".{port}(clk_core)")
        elif port in resets:
            connections.append(f".{port}(rst_n)")
        elif top.directions.get(port) == "output":
            connections.append(f".{port}()")
        else:
            connections.append(f".{port}({width}'d0)")
    lines += ["    " + connection + ("," if index < len(connections) - 1 else "")
              for index, connection in enumerate(connections)]
    lines += ["  );", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def write_package(path, arguments, dump):
    path.write_text("\n".join([
        "// Idle power timing, generated", "",
        "package idle_power_pkg;", "",
        f"  localparam realtime PERIOD = {arguments.period}ns;",
        f"  localparam realtime RESET_TIME = {arguments.reset_time}ns;",
        f"  localparam realtime WINDOW_START = {arguments.start}ns;",
        f"  localparam realtime WINDOW_LENGTH = {arguments.window}ns;",
        f'  localparam string DUMP_FILE = "{dump}";', "",
        "endpackage", ""]))


# bits unknown when the window opens
def unknown_at_start(path):
    unknown = total = 0
    with open(path) as dump:
        for line in dump:
            if line.startswith("$dumpvars"):
                break
        for line in dump:
            if line.startswith("$end"):
                break
            total += 1
            value = line.split()[0] if line[0] == "b" else line[0]
            if "x" in value.lower() or "z" in value.lower():
                unknown += 1
    return unknown, total


def run_tool(command, work, timeout, log):
    result = run_command(command, work, timeout, log, "timer")
    return result.returncode, result.stdout


def read_instances(path, stdcells, blocks, clock, register):
    sums = {}
    try:
        rows = instance_power(path, stdcells, clock, register)
    except SessionError as error:
        fail(str(error))
    for name, cell, group, values in rows:
        head = name.split("/")[0]
        level = head if "/" in name and head in blocks else TOP_LEVEL
        key = (level, group, cell if group == "macro" else "")
        entry = sums.setdefault(key, [0.0] * 5)
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
    return sums


def level_figures(sums, level):
    figures = {group: 0.0 for group in GROUPS}
    macros = {}
    for (where, group, cell), entry in sums.items():
        if where != level:
            continue
        figures[group] += entry[4]
        if group == "macro":
            macros[cell] = macros.get(cell, 0.0) + entry[4]
    figures["total"] = sum(figures[group] for group in GROUPS)
    return figures, macros


def fixed_power(path):
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")
    return {cell: float(value) for cell, value in config.get("power", {}).get("macro_mw", {}).items()}


def main():
    parser = argparse.ArgumentParser(description="Measure the idle power of a layout netlist.")
    parser.add_argument("--netlist", required=True, help="layout netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--spef", required=True, help="parasitics of the level at the corner")
    parser.add_argument("--block", help="netlist of the hardened block placed in the level")
    parser.add_argument("--block-spef", help="parasitics of the block at the corner")
    parser.add_argument("--corner", required=True, help="Liberty corner, such as typ_1p20V_25C")
    parser.add_argument("--cell-library", default="sg13g2_stdcell", help="standard cell library name")
    parser.add_argument("--liberty-dir", action="append", default=[], help="folder of Liberty files")
    parser.add_argument("--sdc", required=True, help="functional mode constraints")
    parser.add_argument("--cells", action="append", default=[], help="cell models")
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--reset", action="append", default=[], help="reset input, low during reset")
    parser.add_argument("--period", type=float, default=8.5106, help="clock period in ns")
    parser.add_argument("--reset-time", type=float, default=200.0, help="reset length in ns")
    parser.add_argument("--start", type=float, default=4000.0, help="start of the window in ns")
    parser.add_argument("--window", type=float, default=4000.0, help="length of the window in ns")
    parser.add_argument("--fixed-power", help="sign-off configuration whose [power] macro_mw is added")
    parser.add_argument("--max-unannotated", type=float, default=2.0,
                        help="percent of pins without activity, or drivers without parasitics, allowed")
    parser.add_argument("--simulator", required=True,
                        help="command line with {files}, {top}, {seed} and {module}")
    parser.add_argument("--power-tool", required=True, help="timer command line, the script follows")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=900, help="limit of each run in seconds")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "inputs"
    inputs.mkdir(parents=True)
    say(f"idle power of {arguments.top} from {arguments.netlist} at {arguments.corner}")
    if bool(arguments.block) != bool(arguments.block_spef):
        fail("--block and --block-spef go together")

    # read the level and its block
    for path in arguments.cells + arguments.model + [arguments.sdc]:
        if not Path(path).is_file():
            fail(f"{path} does not exist")
    netlist_copy = snapshot(arguments.netlist, inputs, f"{arguments.top}.v")
    spef_copy = snapshot(arguments.spef, inputs, f"{arguments.top}.spef")
    block_copy = snapshot(arguments.block, inputs, "block.v") if arguments.block else None
    block_spef_copy = snapshot(arguments.block_spef, inputs, "block.spef") if arguments.block_spef else None
    try:
        modules = netlist.read_netlist(netlist_copy)
        block_modules = netlist.read_netlist(block_copy) if block_copy else {}
    except netlist.NetlistError as error:
        fail(f"netlist: {error}")
    if arguments.top not in modules:
        fail(f"{arguments.netlist} has no module {arguments.top}")
    top = modules[arguments.top]
    if len(block_modules) > 1:
        fail(f"{arguments.block} holds more than one module")
    block_name = next(iter(block_modules), None)
    blocks = [instance.name for instance in top.instances if instance.cell == block_name]
    if block_copy and not blocks:
        fail(f"{top.name} places no {block_name}")
    for port in [arguments.clock] + arguments.reset:
        if top.directions.get(port) != "input":
            fail(f"{top.name} has no input {port}")
    say(f"{top.name}: {len(top.instances)} instances"
        + (f", {block_name} placed as {', '.join(blocks)}" if blocks else ""))

    # find Liberty for every cell
    stdcell_liberty = find_liberty(arguments.cell_library, arguments.corner, arguments.liberty_dir)
    if stdcell_liberty is None:
        fail(f"no Liberty of {arguments.cell_library} at {arguments.corner}")
    stdcells = library_cells(stdcell_liberty)
    liberty = [stdcell_liberty]
    used = {instance.cell for module in list(modules.values()) + list(block_modules.values())
            for instance in module.instances}
    own = set(modules) | set(block_modules)
    for cell in sorted(used - stdcells - own):
        path = find_liberty(cell, arguments.corner, arguments.liberty_dir)
        if path is None:
            fail(f"no Liberty of cell {cell} at {arguments.corner}")
        liberty.append(path)
    # For the power step the macros' clock-to-output arcs are read as
    # combinational arcs. The groups step reads the kit's files, so that no
    # clock passes through a macro.
    (work / "liberty").mkdir()
    kit_liberty = list(liberty)
    for index, path in enumerate(liberty[1:], 1):
        text, arcs = combinational_arcs(path.read_text())
        if arcs:
            liberty[index] = work / "liberty" / path.name
            liberty[index].write_text(text)
        say(f"  Liberty {path}" + (f", {arcs} output arcs read as combinational" if arcs else ""))
    say(f"  Liberty {stdcell_liberty}")

    # write the bench inputs
    dump = work / "idle.vcd"
    write_harness(work / "power_dut.sv", top, arguments.clock, set(arguments.reset))
    write_package(work / "idle_power_pkg.sv", arguments, dump)
    files = ([str(Path(path).resolve()) for path in arguments.cells + arguments.model]
             + [str(path.resolve()) for path in ([block_copy] if block_copy else []) + [netlist_copy]]
             + [str(work / "idle_power_pkg.sv"), str(work / "power_dut.sv"), str(BENCH)])
    (work / "files.f").write_text("\n".join(files) + "\n")

    # simulate
    say(f"{', '.join(arguments.reset) or 'no reset'} low for {arguments.reset_time:g} ns, then at rest; "
        f"window {arguments.start:g} to {arguments.start + arguments.window:g} ns, seed {arguments.seed}")
    command = arguments.simulator.replace("{module}", top.name)
    result = simulate(command, work, "idle_power_tb", arguments.seed, arguments.timeout)
    for line in result.stdout.splitlines():
        if line.startswith(("reset released", "dump from", "dump to")):
            say("  " + line.strip())
    if result.returncode != 0 or "idle power bench done" not in result.stdout:
        say("\n".join(result.stdout.splitlines()[-15:]))
        fail(f"the simulator exited with {result.returncode}" if result.returncode
             else "the bench did not finish")
    if not dump.is_file() or dump.stat().st_size == 0:
        fail("the simulator wrote no activity")
    unknown, bits = unknown_at_start(dump)
    say(f"activity: {dump.stat().st_size / 1e6:.1f} MB, {bits} signals, {unknown} unknown when the window opens")

    # compute power
    os.environ.update(environment(
        work=work, top=top.name,
        netlists=[path.resolve() for path in ([block_copy] if block_copy else []) + [netlist_copy]],
        sdc=Path(arguments.sdc).resolve(), period=arguments.period, port_commands="set_load set_driving_cell",
        spef=spef_copy.resolve(), block_spef=block_spef_copy.resolve() if block_spef_copy else "",
        block_instances=blocks, activity=dump, scope="idle_power_tb/harness/dut"))
    outputs = {}
    for step in ("groups", "power"):
        os.environ["POWER_STEP"] = step
        os.environ["POWER_LIBERTY"] = " ".join(str(path.resolve())
                                               for path in (kit_liberty if step == "groups" else liberty))
        log = work / f"{step}.log"
        say(f"{step}: log in {log}")
        returncode, output = run_tool(shlex.split(arguments.power_tool) + [str(SCRIPT)], work,
                                      arguments.timeout, log)
        found = problems(step, returncode, output)
        if found:
            say("\n".join(output.splitlines()[-15:]))
            fail("; ".join(found[:5]))
        outputs[step] = output

    # judge the run
    counts = None
    for line in outputs["power"].splitlines():
        match = re.match(r"^PINS (\d+) UNANNOTATED (\d+) DRIVERS (\d+)$", line)
        if match:
            counts = [int(value) for value in match.groups()]
    if counts is None:
        fail("the power step gave no pin count")

    # The simulated clocks must run at the constraints' periods.
    try:
        clocks = read_clocks(outputs["power"])
    except SessionError as error:
        fail(str(error))
    if not clocks:
        fail("the power step names no clock")
    for name, period, pin, simulated in clocks:
        say(f"clock {name}: {simulated:.4f} ns simulated at {pin}, {period:.4f} ns constrained")
        if abs(simulated - period) > 0.01 * period:
            fail(f"clock {name} runs at {simulated:.4f} ns in the simulation, not {period:.4f} ns")
    pins, unannotated, drivers = counts
    say(f"activity on {pins - unannotated} of {pins} pins ({100.0 * unannotated / max(pins, 1):.2f}% without)")
    if unannotated > arguments.max_unannotated / 100.0 * pins:
        fail(f"{unannotated} of {pins} pins have no activity, more than {arguments.max_unannotated:g}% "
             f"(unannotated.txt)")
    parasitics = (work / "parasitics.rpt").read_text() if (work / "parasitics.rpt").is_file() else ""
    found = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", parasitics, re.M)
    if len(found) != 2:
        fail("parasitics.rpt does not give the unannotated drivers")
    missing = sum(int(count) for count, _ in found)
    say(f"parasitics on {drivers - missing} of {drivers} drivers")
    if missing > arguments.max_unannotated / 100.0 * drivers:
        fail(f"{missing} of {drivers} drivers lack parasitics, more than {arguments.max_unannotated:g}% "
             f"(parasitics.rpt)")

    # sum by level and group
    try:
        clock, register = read_groups(work / "groups.tsv")
    except SessionError as error:
        fail(str(error))
    sums = read_instances(work / "instances.tsv", stdcells, set(blocks), clock, register)
    fixed = fixed_power(arguments.fixed_power) if arguments.fixed_power else {}
    results = {"top": top.name, "corner": arguments.corner, "netlist": str(arguments.netlist),
               "spef": str(arguments.spef), "window_ns": [arguments.start, arguments.start + arguments.window],
               "pins": pins, "unannotated_pins": unannotated, "unknown_bits": unknown,
               "levels": {}, "macros_mw": {}, "fixed_mw": {}}
    columns = ("total",) + GROUPS
    rows = [f"{'idle power, mW':<36}" + "".join(f"{column:>14}" for column in columns)]

    def row(name, figures):
        rows.append(f"{name:<36}" + "".join(f"{figures[column]:>14.3f}" if column in figures else f"{'':>14}"
                                            for column in columns))

    for level in blocks + [TOP_LEVEL]:
        figures, macros = level_figures(sums, level)
        results["levels"][level or top.name] = figures
        row(level or top.name, figures)
        if level == TOP_LEVEL:
            results["macros_mw"] = macros
    own = results["levels"][top.name]
    for cell, value in sorted(results["macros_mw"].items()):
        rows.append(f"{'  ' + cell:<36}" + f"{value:>14.3f}")
    if blocks:
        logic = {group: own[group] for group in GROUPS if group != "macro"}
        logic["total"] = sum(logic.values())
        results["own_logic_mw"] = logic
        row(f"{top.name} own logic", logic)
    total = sum(figures["total"] for figures in results["levels"].values())
    results["total_mw"] = total
    row(f"{top.name} with {'blocks and ' if blocks else ''}macros", {"total": total})

    # add the fixed figures of black boxes
    fixed_total = 0.0
    for cell, value in sorted(fixed.items()):
        count = sum(1 for instance in top.instances if instance.cell == cell)
        if count:
            results["fixed_mw"][cell] = value * count
            fixed_total += value * count
            rows.append(f"{cell + ' fixed figure':<36}{value * count:>14.3f}")
    if fixed_total:
        results["total_with_fixed_mw"] = total + fixed_total
        rows.append(f"{top.name + ' with fixed figures':<36}{total + fixed_total:>14.3f}")

    say("")
    for line in rows:
        say(line)
    (work / "idle_power.json").write_text(json.dumps(results, indent=2) + "\n")
    (work / "idle_power.txt").write_text("\n".join(rows) + "\n")
    say("")
    say(f"PASS: idle power of {top.name} {total:.3f} mW as simulated"
        + (f", {total + fixed_total:.3f} mW with fixed figures" if fixed_total else "")
        + f" (idle_power.json in {work})")


if __name__ == "__main__":
    main()
