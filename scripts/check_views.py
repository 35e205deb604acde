#!/usr/bin/env python3
"""Timing views and abstract of a hardened level."""

import argparse
import bisect
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_abstract import Fault, SUPPLY_USES, read_lef  # noqa: E402

CLOCK = "clk_core"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")

# A view's clock-to-output arcs carry no on-chip variation, because the
# chip's own derate applies to them, so they are derated by the constraints'
# 5% before they are compared. Setup and hold arcs already hold it.
VARIATION = 0.05

# A bound is a share of the clock and data delays that a figure is made of,
# plus a fixed part. The views are written on sign-off's extraction of each
# corner, so against timing on that extraction they may differ only by
# interpolation in their tables and the rounding of the reports.
TOLERANCE = (0.01, 0.020)


# Liberty
class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    tokens = []
    for number, line in enumerate(text.replace("\\\n", " \n").splitlines(), 1):
        for match in re.finditer(r'\s*("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+)', line):
            tokens.append((match.group(1), number))
    return tokens


def parse_liberty(path):
    """Library group of a Liberty file; any statement it cannot read fails."""
    tokens = liberty_tokens(path)
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        raise Fault(f"{path} line {line}: {message}")

    def statement(parent):
        nonlocal position
        name, line = tokens[position]
        if not re.match(r"^[A-Za-z_][\w.]*$", name):
            fail(f"unexpected '{name}'")
        position += 1
        if position < len(tokens) and tokens[position][0] == ":":
            position += 1
            words = []
            while position < len(tokens) and tokens[position][0] not in (";", "}"):
                words.append(tokens[position][0])
                position += 1
            if position == len(tokens) or not words:
                fail(f"attribute {name} has no value")
            if tokens[position][0] == ";":
                position += 1
            parent.attributes[name] = " ".join(words).strip('"')
            return
        if position >= len(tokens) or tokens[position][0] != "(":
            fail(f"'{name}' is neither an attribute nor a group")
        position += 1
        args = []
        while position < len(tokens) and tokens[position][0] != ")":
            if tokens[position][0] != ",":
                args.append(tokens[position][0].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position][0] == "{":
            position += 1
            group = Group(name, args, line)
            while position < len(tokens) and tokens[position][0] != "}":
                statement(group)
            if position == len(tokens):
                fail(f"group {name} is not closed")
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position][0] == ";":
                position += 1
            parent.attributes.setdefault(name, []).append(args)

    root = Group("file", [], 0)
    while position < len(tokens):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Fault(f"{path}: holds {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    try:
        return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]
    except ValueError:
        raise Fault(f"table entry '{text[:40]}' does not parse")


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar", {})
        self.variables = [template.get(f"variable_{axis}") for axis in (1, 2)]
        self.indexes = []
        for axis in (1, 2):
            own = group.attributes.get(f"index_{axis}") or template.get(f"index_{axis}")
            if own:
                self.indexes.append(numbers(own[0][0] if isinstance(own, list) else own))
        rows = group.attributes.get("values")
        if not rows:
            raise Fault(f"line {group.line}: {group.kind} has no values")
        self.values = [numbers(row) for row in rows[0]]
        shape = [len(index) for index in self.indexes]
        found = [len(self.values), len(self.values[0])] if len(self.values) > 1 else [len(self.values[0])]
        if shape and shape != found[-len(shape):] and shape != found:
            raise Fault(f"line {group.line}: {group.kind} has {found} values for its {shape} index")

    def first(self):
        return self.values[0][0]

    def at(self, inputs):
        """Value at the named inputs, linear between and beyond the index points."""
        def along(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            place = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
            return place, place + 1, (value - index[place]) / (index[place + 1] - index[place])

        unknown = [variable for variable in self.variables[:len(self.indexes)] if variable not in inputs]
        if unknown:
            raise Fault(f"a table indexed by {' and '.join(map(str, unknown))} cannot be looked up")
        points = [inputs[variable] for variable in self.variables[:len(self.indexes)]]
        if not self.indexes:
            return self.values[0][0]
        if len(self.indexes) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            low, high, share = along(self.indexes[0], points[0])
            return row[low] + share * (row[high] - row[low])
        low1, high1, share1 = along(self.indexes[0], points[0])
        low2, high2, share2 = along(self.indexes[1], points[1])
        row_low = self.values[low1][low2] + share2 * (self.values[low1][high2] - self.values[low1][low2])
        row_high = self.values[high1][low2] + share2 * (self.values[high1][high2] - self.values[high1][low2])
        return row_low + share1 * (row_high - row_low)


def read_view(path, cell_name):
    """Pins of the cell with their direction and clock arcs."""
    if not Path(path).is_file():
        raise Fault(f"{path}: missing")
    library = parse_liberty(path)
    templates = {}
    for template in library.children("lu_table_template"):
        entry = {key: value for key, value in template.attributes.items() if key.startswith("variable")}
        for axis in (1, 2):
            if f"index_{axis}" in template.attributes:
                entry[f"index_{axis}"] = template.attributes[f"index_{axis}"][0][0]
        templates[template.args[0]] = entry
    cells = [cell for cell in library.children("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise Fault(f"{path}: no cell {cell_name}")
    pins = {}
    groups = cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]
    for pin in groups:
        arcs = []
        for timing in pin.children("timing"):
            tables = {table.kind: Table(table, templates) for table in timing.groups
                      if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")}
            arcs.append({"related": timing.attributes.get("related_pin"), "type": timing.attributes.get("timing_type"),
                         "early": "sdf_cond" in timing.attributes, "tables": tables})
        pins[pin.args[0]] = {"direction": pin.attributes.get("direction"), "arcs": arcs,
                             "capacitance": float(pin.attributes.get("capacitance", 0))}
    if not pins:
        raise Fault(f"{path}: cell {cell_name} has no pin")
    return pins


def arc_value(pin, kind, early, inputs, pick):
    """Largest or least entry over rise and fall of the arcs of one kind.

    Early clock-to-output times stand in arcs with an sdf_cond; a view
    without them gives one arc for both."""
    arcs = [arc for arc in pin["arcs"] if arc["related"] == CLOCK and arc["type"] == kind]
    if kind == "rising_edge" and any(arc["early"] for arc in arcs):
        arcs = [arc for arc in arcs if arc["early"] == early]
    found = []
    for arc in arcs:
        for table in arc["tables"].values():
            found.append(table.at(inputs) if inputs else table.first())
    return pick(found) if found else None


def clock_to_output(pin, early=False):
    return arc_value(pin, "rising_edge", early, None, min)


# netlist ports
def netlist_ports(path, module):
    text = Path(path).read_text()
    body = re.search(rf"^\s*module\s+\\?{re.escape(module)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
    if not body:
        raise Fault(f"{path}: no module {module}")
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);",
                                              body.group(2), re.M):
        for name in [name.strip() for name in names.split(",")]:
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
            else:
                ports.add(name)
    if not ports:
        raise Fault(f"{path}: module {module} declares no port")
    return ports


# port timing
def read_timing(folder, level):
    """Worst boundary figures of each corner over both modes, from port timing's tables."""
    figures = {}
    for corner in ("slow", "fast"):
        found = {}
        for mode in MODES:
            path = Path(folder) / f"{mode}_{corner}" / "ports.csv"
            if not path.is_file():
                raise Fault(f"{path}: missing")
            with open(path, newline="") as table:
                rows = list(csv.DictReader(table))
            if not rows or "span_ns" not in rows[0]:
                raise Fault(f"{path}: no port rows")
            for row in rows:
                if row["level"] != level:
                    continue
                if row["direction"] == "output" and row["clock_to_output_ns"]:
                    key = ("late" if row["side"] == "max" else "early", row["pin"])
                    value = float(row["clock_to_output_ns"])
                    inputs = {"clock": float(row["clock_slew_ns"]), "load": float(row["load_pf"]),
                              "span": float(row["span_ns"])}
                elif row["direction"] == "input" and row["check_ns"]:
                    key = ("setup" if row["side"] == "max" else "hold", row["pin"])
                    value = float(row["check_ns"])
                    inputs = {"clock": float(row["clock_slew_ns"]), "data": float(row["data_slew_ns"]),
                              "span": float(row["span_ns"])}
                else:
                    continue
                later = key[0] != "early"
                if key not in found or (value > found[key][0]) == later:
                    found[key] = (value, inputs, mode)
        if not found:
            raise Fault(f"{folder}: gives no boundary figure of {level} at {corner}")
        figures[corner] = found
    return figures


def compare_with_timing(views, timing, label):
    """Each view's boundary figures against port timing's; returns the failures."""
    failed = []
    share, fixed = TOLERANCE
    variables = {"input_net_transition": "clock", "related_pin_transition": "clock",
                 "constrained_pin_transition": "data", "total_output_net_capacitance": "load"}
    for corner, found in timing.items():
        pins = views[corner]
        worst = {}
        compared = 0
        largest = (0.0, 0.0, None)
        for (kind, name), (measured, inputs, mode) in sorted(found.items()):
            pin = pins.get(name)
            lookup = {variable: inputs[short] for variable, short in variables.items() if short in inputs}
            lookup[None] = 0.0
            try:
                if kind in ("late", "early"):
                    value = arc_value(pin, "rising_edge", kind == "early", lookup,
                                      max if kind == "late" else min) if pin else None
                else:
                    value = arc_value(pin, f"{kind}_rising", False, lookup, max) if pin else None
            except Fault as fault:
                failed.append(f"{corner} {name}: {fault}")
                continue
            if value is None:
                failed.append(f"{corner} {name}: timing on {label} has a {kind} figure of {measured:.3f} ns "
                              f"({mode}), the view no arc")
                continue
            compared += 1
            if kind == "late":
                value *= 1 + VARIATION
            elif kind == "early":
                value *= 1 - VARIATION
            difference = value - measured
            bound = fixed + share * inputs["span"]
            if abs(difference) > abs(largest[0]):
                largest = (difference, difference / inputs["span"] if inputs["span"] else 0.0, f"{kind} {name}")
            if kind not in worst or abs(difference) - bound > abs(worst[kind][0]) - worst[kind][1]:
                worst[kind] = (difference, bound, name, value, measured)
            if abs(difference) > bound:
                failed.append(f"{corner} {name}: {kind} {value:.3f} ns in the view, {measured:.3f} ns in timing "
                              f"on {label} ({mode}), {difference:+.3f} ns is beyond {bound:.3f} ns")
        print(f"{corner}: {compared} boundary figures compared with timing on {label}, "
              f"allowed {share:.0%} plus {fixed * 1000:.0f} ps, largest difference {largest[0]:+.3f} ns "
              f"({largest[1]:+.1%} of its span, {largest[2]})")
        for kind, (difference, bound, name, value, measured) in sorted(worst.items()):
            print(f"  {kind:<6} closest to its bound: {name} view {value:.3f} ns, timing {measured:.3f} ns, "
                  f"{difference:+.3f} ns of {bound:.3f} ns allowed")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", default="lid_slice")
    parser.add_argument("--netlist", help="the level's netlist, whose ports every view must have")
    parser.add_argument("--timing", help="work folder of port timing (flat, or of the level alone) on the "
                        "sign-off extraction")
    parser.add_argument("--timing-slow", help="port timing for the slow view alone, on the extraction that the "
                        "slow view was written from (the fill extraction)")
    args = parser.parse_args()

    failed = []
    views = {}
    try:
        for corner in CORNERS:
            path = getattr(args, corner)
            print(f"reading {corner} view {path}")
            views[corner] = read_view(path, args.cell)
        print(f"reading abstract {args.lef}")
        macro = read_lef(args.lef, args.cell)
        ports = netlist_ports(args.netlist, args.cell) if args.netlist else None
        timing = read_timing(args.timing, args.cell) if args.timing else None
        if timing and args.timing_slow:
            timing["slow"] = read_timing(args.timing_slow, args.cell)["slow"]
            print(f"the slow view is compared with {args.timing_slow}, the fast one with {args.timing}")
    except (Fault, OSError) as error:
        print(f"FAIL {error}")
        return 1

    # every pin in every view, the abstract and the netlist
    signals = {name for name, pin in macro["pins"].items() if pin["use"] not in SUPPLY_USES}
    print(f"abstract: {len(signals)} signal pins, {macro['size'][0] if macro['size'] else '?'} x "
          f"{macro['size'][1] if macro['size'] else '?'} um")
    if not macro["size"]:
        failed.append("the abstract has no size")
    sets = {f"{corner} view": set(views[corner]) for corner in CORNERS}
    sets["abstract"] = signals
    if ports is not None:
        sets["netlist"] = ports
        print(f"netlist: {len(ports)} ports")
    every = set.union(*sets.values())
    for source, names in sets.items():
        if names != every:
            missing = sorted(every - names)
            failed.append(f"{source} lacks {len(missing)} pins: {' '.join(missing[:8])}")
    for name in sorted(set.intersection(*(set(views[corner]) for corner in CORNERS))):
        directions = {views[corner][name]["direction"] for corner in CORNERS}
        if len(directions) != 1:
            failed.append(f"{name}: direction differs between the views ({' '.join(sorted(map(str, directions)))})")

    # every output timed from the clock, faster at fast than at typ, and at typ than at slow
    outputs = sorted(name for name, pin in views["slow"].items() if pin["direction"] == "output")
    latest = {}
    for name in outputs:
        order = [clock_to_output(views[corner][name]) if name in views[corner] else None
                 for corner in ("fast", "typ", "slow")]
        if None in order:
            failed.append(f"{name}: no clock-to-output arc from {CLOCK} in every view")
        elif not order[0] < order[1] < order[2]:
            failed.append(f"{name}: clock to output fast, typ, slow = {order}")
        for corner, value in zip(("fast", "typ", "slow"), order):
            if value is not None:
                latest[corner] = max(latest.get(corner, value), value)
    print(f"{len(outputs)} outputs timed from {CLOCK}, largest clock to output: "
          + ", ".join(f"{corner} {latest[corner]:.3f} ns" for corner in ("fast", "typ", "slow") if corner in latest))
    if not outputs:
        failed.append("no output in the slow view")

    # boundary figures against port timing
    if timing:
        failed += compare_with_timing(views, timing, "the extraction of each view")

    for problem in failed:
        print(f"FAIL {problem}")
    print(f"{len(failed)} of the view checks failed" if failed else "view checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
