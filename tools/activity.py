#!/usr/bin/env python3
# Simulator activity for the power session

import argparse
import re
import sys
from pathlib import Path

FIELD = re.compile(r"\((T0|T1|TX|TZ|TC|IG|TB)\s+(\d+)\)")
CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6, "ms": 1e-3, "s": 1.0}


class ActivityError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_activity(path):
    """Duration in seconds and, for each scope ('a.b.c'), its nets with their
    times at 0 and 1 (in the file's ticks) and transition counts."""
    duration = tick = None
    scopes = {}
    stack = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if line.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us|ms|s)\s*\)", line)
                if not match:
                    raise ActivityError(f"{path}:{number}: timescale does not parse: {line}")
                tick = int(match.group(1)) * UNITS[match.group(2)]
            elif line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE"):
                name = line.split(None, 1)[1] if " " in line else ""
                stack.append(unescape(name.strip()))
                scopes.setdefault(".".join(stack), {})
            elif line == "(NET":
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
            elif line.startswith("(") and stack and stack[-1] is None:
                name, _, rest = line[1:].partition(" ")
                fields = dict((key, int(value)) for key, value in FIELD.findall(rest))
                if "TC" not in fields or "T1" not in fields:
                    raise ActivityError(f"{path}:{number}: net without T1 or TC: {line}")
                scope = ".".join(part for part in stack if part is not None)
                scopes[scope][unescape(name)] = (fields.get("T0", 0), fields["T1"], fields.get("TX", 0), fields["TC"])
    if duration is None or tick is None:
        raise ActivityError(f"{path}: no DURATION or TIMESCALE")
    return duration * tick, duration, scopes


def split_concatenation(text):
    """The nets of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    nets, word = [], ""
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            word += text[index + 1:end]
            index = end
            continue
        if char == ",":
            nets.append(word.strip())
            word = ""
        elif not char.isspace():
            word += char
        index += 1
    if word.strip():
        nets.append(word.strip())
    return nets


def module_text(path, module):
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\(.*?^endmodule", text, re.S | re.M)
    if not match:
        raise ActivityError(f"{path} holds no module {module}")
    return match.group(0)


def library_pins(path):
    """Signal pins of each cell of a Liberty file."""
    text = Path(path).read_text()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)', text, re.M)]
    cells = {}
    for (start, cell), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        body = text[start:end]
        pins = re.findall(r'^\s*pin\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)', body, re.M)
        cells[cell] = [pin for pin, direction in pins if direction != "internal"]
    return cells


def read_pins(path, module, cells=None):
    """Each pin of the module's instances and each bit of its ports, with the
    net that it is on: a list of (pin, net), names without escapes. A pin
    that the netlist leaves out but the library lists has no net."""
    text = module_text(path, module)
    pins = []
    for _, width_high, width_low, names in PORT.findall(text):
        for name in names.split(","):
            name = name.strip()
            if width_high:
                high, low = int(width_high), int(width_low)
                for bit in range(min(high, low), max(high, low) + 1):
                    pins.append((f"{name}[{bit}]", f"{name}[{bit}]"))
            else:
                pins.append((name, name))
    body = text[text.index(";") + 1:]
    for cell, instance, connections in CELL.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instance = unescape(instance.strip())
        starts = [(match.group(1), match.end()) for match in CONNECTION.finditer(connections)]
        listed = {pin for pin, _ in starts}
        for pin in (cells or {}).get(cell, []):
            if pin not in listed:
                pins.append((f"{instance}.{pin}", None))
        for pin, start in starts:
            depth, end = 1, start
            while depth and end < len(connections):
                if connections[end] == "\\":
                    while end < len(connections) and not connections[end].isspace():
                        end += 1
                    continue
                depth += {"(": 1, ")": -1}.get(connections[end], 0)
                end += 1
            expression = connections[start:end - 1].strip()
            if not expression:
                pins.append((f"{instance}.{pin}", None))
                continue
            nets = split_concatenation(expression)
            if expression.lstrip().startswith("{"):
                for bit, net in enumerate(reversed(nets)):
                    pins.append((f"{instance}.{pin}[{bit}]", net))
            else:
                pins.append((f"{instance}.{pin}", nets[0]))
    return pins


def convert(activity, scope, netlist, module, cells=None):
    """Density in transitions per second and duty of each pin, and the pins
    whose net the activity does not hold."""
    seconds, ticks, scopes = activity
    if scope not in scopes:
        raise ActivityError(f"the activity holds no scope {scope} (it holds {len(scopes)} scopes)")
    nets = scopes[scope]
    figures, missing = {}, []
    for pin, net in read_pins(netlist, module, cells):
        # An open output, such as a spare cell's, has no net and never
        # toggles. Its duty is not known here and is given as 0.
        if net is None:
            figures[pin] = (0.0, 0.0)
            continue
        if net in ("1'b0", "1'b1"):
            figures[pin] = (0.0, float(net == "1'b1"))
            continue
        entry = nets.get(net)
        if entry is None:
            missing.append(pin)
            continue
        _, high, _, toggles = entry
        figures[pin] = (toggles / seconds, high / ticks)
    return figures, missing


def tcl_key(name):
    return re.sub(r'([\[\]$"\\{}])', r"\\\1", name)


def write_tcl(path, figures):
    with open(path, "w") as output:
        for pin, (density, duty) in figures.items():
            output.write(f'set "::so::activity({tcl_key(pin)})" {{{density:g} {duty:g}}}\n')
        output.write("foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
                     "[get_ports *] sta::set_power_input_port_activity] {\n"
                     "    foreach object $objects {\n"
                     "        set name [string map {\\\\ {} / .} [get_full_name $object]]\n"
                     "        if {[info exists ::so::activity($name)]} "
                     "{ $setter $object {*}$::so::activity($name) }\n"
                     "    }\n"
                     "}\n")


def main():
    parser = argparse.ArgumentParser(description="Activity of one level, per pin, as the power session reads it")
    parser.add_argument("--activity", required=True, help="the simulator's activity file")
    parser.add_argument("--scope", required=True, help="instance path of the level in the simulation")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--liberty", help="Liberty of the standard cells, for the pins that the netlist leaves open")
    parser.add_argument("--out", required=True, help="Tcl file of ::so::activity entries")
    options = parser.parse_args()
    try:
        activity = read_activity(options.activity)
        cells = library_pins(options.liberty) if options.liberty else None
        figures, missing = convert(activity, options.scope, options.netlist, options.module, cells)
    except (ActivityError, OSError) as error:
        print(f"FAIL activity: {error}")
        return 1
    write_tcl(options.out, figures)
    toggles = sum(density for density, _ in figures.values()) * activity[0]
    print(f"activity of {options.scope}: {len(figures)} pins, {toggles:.0f} pin toggles in {activity[0] * 1e9:.1f} ns, "
          f"{len(missing)} pins on nets the activity does not hold, written to {options.out}")
    for pin in missing[:10]:
        print(f"  no activity: {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
