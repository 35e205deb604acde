#!/usr/bin/env python3
"""Placement and wiring changes between two DEFs"""

import argparse
import csv
import os
import re
import sys
import time
from collections import Counter, namedtuple
from pathlib import Path

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENT_STATUS = {"PLACED", "FIXED", "COVER"}
WIRING_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
COMPONENT_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1,
                     "ROUTEHALO": 3}
LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "PATTERN": 1,
               "ESTCAP": 1, "ORIGINAL": 1, "FIXEDBUMP": 0, "FREQUENCY": 1, "SHIELDNET": 1,
               "VOLTAGE": 1}
SHOWN = 5
TOKEN = re.compile(r'"[^"]*"|[^\s;]+|;')

Via = namedtuple("Via", "bottom cut top")
Component = namedtuple("Component", "master status position orientation")


class Fault(Exception):
    pass


def report(message=""):
    print(message, flush=True)


def default_lef():
    flow = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    return str(flow / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")


# Read layers and vias of the technology
class Technology:
    def __init__(self, paths):
        self.layer_type = {}
        self.routing = []
        self.vias = {}
        for path in paths:
            self.read_lef(path)
        if not self.routing or not self.vias:
            raise Fault(f"no routing layers or vias in {', '.join(paths)}")

    def read_lef(self, path):
        try:
            lines = Path(path).read_text().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise Fault(f"{path}: {error}")
        block = None
        for line in lines:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if block is None:
                if keyword in LEF_BLOCKS and len(words) > 1:
                    block = [keyword, words[1], []]
                    if keyword == "LAYER":
                        self.layer_type[words[1]] = None
                elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    block = [keyword, keyword, []]
                continue
            kind, name, layers = block
            if keyword == "END" and len(words) > 1 and words[1] == name:
                if kind == "VIA":
                    self.vias[name] = self.via_of(layers)
                block = None
            elif kind == "LAYER" and keyword == "TYPE" and len(words) > 1:
                self.layer_type[name] = words[1].upper()
                if words[1].upper() == "ROUTING":
                    self.routing.append(name)
            elif kind == "VIA" and keyword == "LAYER" and len(words) > 1:
                layers.append(words[1])
            elif kind == "VIA" and keyword == "LAYERS":
                layers.extend(words[1:4])

    # A via without exactly two metals and one cut is kept as None, so that
    # only a DEF that uses it fails.
    def via_of(self, layers):
        cuts = {layer for layer in layers if self.layer_type.get(layer) == "CUT"}
        metals = sorted({layer for layer in layers if layer in self.routing}, key=self.routing.index)
        if len(cuts) != 1 or len(metals) != 2:
            return None
        return Via(metals[0], cuts.pop(), metals[1])

    def order(self, layer):
        stack = list(self.layer_type)
        return (stack.index(layer), layer) if layer in stack else (len(stack), layer)


# Walk one DEF statement
class Statement:
    def __init__(self, source, tokens, lines):
        self.source = source
        self.tokens = tokens
        self.lines = lines
        self.at = 0

    def peek(self, ahead=0):
        index = self.at + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self):
        if self.at >= len(self.tokens):
            raise self.fault("statement ends early")
        self.at += 1
        return self.tokens[self.at - 1]

    def expect(self, value):
        if self.peek() != value:
            raise self.fault(f"expected '{value}', found '{self.peek()}'")
        self.at += 1

    def value(self):
        token = self.take()
        if token in ("+", ";", "(", ")"):
            self.at -= 1
            raise self.fault(f"expected a value, found '{token}'")
        return token

    def integer(self):
        token = self.take()
        try:
            return int(token)
        except ValueError:
            self.at -= 1
            raise self.fault(f"expected an integer, found '{token}'")

    # Name the line before as well when the bad token opens a line, because a
    # missing parenthesis or value is only seen on the next line.
    def fault(self, reason):
        index = min(self.at, len(self.lines) - 1)
        if index > 0 and self.lines[index - 1] != self.lines[index]:
            return self.source.fault(self.lines[index - 1], f"{reason} (on line {self.lines[index]})")
        return self.source.fault(self.lines[index], reason)


class Source:
    def __init__(self, path, label):
        self.path = path
        self.label = label
        try:
            self.text = Path(path).read_text().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise Fault(f"{label}: {error}")

    def fault(self, number, reason):
        line = self.text[number - 1].strip() if 0 < number <= len(self.text) else ""
        if len(line) > 160:
            line = line[:160] + " ..."
        return Fault(f"{self.label} {self.path}:{number}: {reason}: {line}")

    def units(self):
        for line in self.text:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                return int(match[1])
        raise Fault(f"{self.label} {self.path}: no UNITS DISTANCE MICRONS line")

    def sections(self):
        found = {}
        current = None
        for number, line in enumerate(self.text, 1):
            if current is None:
                match = re.match(r"\s*(VIAS|COMPONENTS|SPECIALNETS|NETS)\s+(\d+)\s*;\s*$", line)
                if match:
                    if match[1] in found:
                        raise self.fault(number, f"second {match[1]} section")
                    current = match[1]
                    found[current] = (int(match[2]), number, [])
                continue
            if re.match(rf"\s*END\s+{current}\s*$", line):
                current = None
                continue
            found[current][2].append(number)
        if current is not None:
            raise Fault(f"{self.label} {self.path}: {current} section has no END")
        for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
            if name not in found:
                raise Fault(f"{self.label} {self.path}: no {name} section")
        return found

    def statements(self, section, declared, header, numbers):
        tokens, lines = [], []
        count = 0
        for number in numbers:
            for token in TOKEN.findall(self.text[number - 1]):
                if not tokens and token != "-":
                    raise self.fault(number, f"{section} statement does not begin with '-'")
                tokens.append(token)
                lines.append(number)
                if token == ";":
                    count += 1
                    yield Statement(self, tokens, lines)
                    tokens, lines = [], []
        if tokens:
            raise self.fault(lines[-1], f"{section} statement has no closing ';'")
        if count != declared:
            raise self.fault(header, f"{section} declares {declared} statements, {count} found")


# Read placement and wiring of one DEF
class Design:
    def __init__(self, path, label, technology):
        started = time.time()
        self.source = Source(path, label)
        self.units = self.source.units()
        self.technology = technology
        self.vias = dict(technology.vias)
        self.components = {}
        self.nets = {}
        self.special = {}
        sections = self.source.sections()
        if "VIAS" in sections:
            for statement in self.source.statements("VIAS", *sections["VIAS"]):
                self.read_via(statement)
        for statement in self.source.statements("COMPONENTS", *sections["COMPONENTS"]):
            self.read_component(statement)
        for statement in self.source.statements("SPECIALNETS", *sections["SPECIALNETS"]):
            self.read_net(statement, self.special, special=True)
        for statement in self.source.statements("NETS", *sections["NETS"]):
            self.read_net(statement, self.nets, special=False)
        report(f"{label}: {path}: {len(self.components)} components, {len(self.nets)} nets, "
               f"{len(self.special)} special nets, {time.time() - started:.1f} s")

    def read_via(self, statement):
        statement.expect("-")
        name = statement.value()
        layers = []
        while statement.peek() == "+":
            statement.take()
            keyword = statement.take()
            if keyword == "LAYERS":
                layers = [statement.value() for _ in range(3)]
            elif keyword in ("RECT", "POLYGON"):
                layers.append(statement.value())
            while statement.peek() not in ("+", ";"):
                statement.take()
        statement.expect(";")
        self.vias[name] = self.technology.via_of(layers)
        if self.vias[name] is None:
            raise statement.fault(f"via {name} does not join two metals through one cut")

    def read_component(self, statement):
        statement.expect("-")
        name = statement.value()
        master = statement.value()
        status, position, orientation = "UNPLACED", None, None
        while statement.peek() == "+":
            statement.take()
            keyword = statement.take()
            if keyword == "UNPLACED":
                status, position, orientation = keyword, None, None
            elif keyword in PLACEMENT_STATUS:
                status = keyword
                statement.expect("(")
                position = (statement.integer(), statement.integer())
                statement.expect(")")
                orientation = statement.take()
                if orientation not in ORIENTATIONS:
                    statement.at -= 1
                    raise statement.fault(f"unknown orientation '{orientation}'")
            elif keyword == "HALO":
                if statement.peek() == "SOFT":
                    statement.take()
                for _ in range(4):
                    statement.integer()
            elif keyword == "PROPERTY":
                while statement.peek() not in ("+", ";"):
                    statement.take()
            elif keyword in COMPONENT_OPTIONS:
                for _ in range(COMPONENT_OPTIONS[keyword]):
                    statement.value()
            else:
                statement.at -= 1
                raise statement.fault(f"unknown component keyword '{keyword}'")
        statement.expect(";")
        if name in self.components:
            raise statement.fault(f"component {name} appears twice")
        self.components[name] = Component(master, status, position, orientation)

    def read_net(self, statement, table, special):
        statement.expect("-")
        name = statement.value()
        pins = []
        routing = []
        lengths, vias, cuts = Counter(), Counter(), Counter()
        while statement.peek() in ("(", "MUSTJOIN"):
            if statement.take() == "MUSTJOIN":
                statement.expect("(")
            pins.append((statement.value(), statement.value()))
            if statement.peek() == "+":
                statement.take()
                if statement.take() != "SYNTHESIZED":
                    statement.at -= 1
                    raise statement.fault("unknown pin keyword")
            statement.expect(")")
        while statement.peek() == "+":
            statement.take()
            keyword = statement.take()
            if keyword in WIRING_STATUS:
                routing.append(keyword)
                routing.extend(self.read_wiring(statement, special, lengths, vias, cuts))
            elif keyword == "PROPERTY":
                while statement.peek() not in ("+", ";"):
                    statement.take()
            elif keyword in NET_OPTIONS:
                for _ in range(NET_OPTIONS[keyword]):
                    statement.value()
            else:
                statement.at -= 1
                raise statement.fault(f"unknown net keyword '{keyword}'")
        statement.expect(";")
        if name in table:
            raise statement.fault(f"net {name} appears twice")
        table[name] = {"pins": sorted(pins), "routing": routing,
                       "lengths": lengths, "vias": vias, "cuts": cuts}

    # A RECT patch and a VIRTUAL jump add no wire length. A VIRTUAL point
    # still becomes the start of the next segment.
    def read_wiring(self, statement, special, lengths, vias, cuts):
        paths = []
        while True:
            start = statement.at
            layer = statement.value()
            if layer not in self.technology.routing:
                statement.at -= 1
                raise statement.fault(f"unknown routing layer '{layer}'")

            # skip width, shape and taper
            if special:
                statement.integer()
                while statement.peek() == "+" and statement.peek(1) in ("SHAPE", "STYLE"):
                    statement.at += 2
                    statement.value()
            else:
                if statement.peek() == "TAPER":
                    statement.take()
                elif statement.peek() == "TAPERRULE":
                    statement.take()
                    statement.value()
                if statement.peek() == "STYLE":
                    statement.take()
                    statement.integer()

            # walk points, patches and vias
            previous = None
            while statement.peek() not in (None, ";", "+", "NEW"):
                token = statement.peek()
                if token == "MASK":
                    statement.take()
                    statement.integer()
                elif token == "(":
                    point = self.read_point(statement, previous)
                    if previous is not None:
                        lengths[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = point
                elif token == "RECT":
                    statement.take()
                    if previous is None:
                        raise statement.fault("RECT before any point")
                    statement.expect("(")
                    for _ in range(4):
                        statement.integer()
                    statement.expect(")")
                elif token == "VIRTUAL":
                    statement.take()
                    if previous is None:
                        raise statement.fault("VIRTUAL before any point")
                    previous = self.read_point(statement, previous)
                else:
                    layer = self.place_via(statement, layer, previous, special, vias, cuts)
            if previous is None:
                raise statement.fault(f"path on {layer} has no point")
            paths.append(" ".join(statement.tokens[start:statement.at]))
            if statement.peek() != "NEW":
                return paths
            statement.take()

    def place_via(self, statement, layer, previous, special, vias, cuts):
        name = statement.take()
        via = self.vias.get(name)
        if via is None:
            statement.at -= 1
            known = "with unknown layers" if name in self.vias else "or keyword unknown"
            raise statement.fault(f"via {known} '{name}'")
        if previous is None:
            raise statement.fault(f"via {name} before any point")
        if layer not in (via.bottom, via.top):
            raise statement.fault(f"via {name} does not touch {layer}")
        if statement.peek() in ORIENTATIONS:
            statement.take()
        count = 1
        if special and statement.peek() == "DO":
            statement.take()
            columns = statement.integer()
            statement.expect("BY")
            rows = statement.integer()
            statement.expect("STEP")
            statement.integer()
            statement.integer()
            count = columns * rows
        vias[(name, layer)] += count
        cuts[via.cut] += count
        return via.top if layer == via.bottom else via.bottom

    @staticmethod
    def read_point(statement, previous):
        statement.expect("(")
        coordinates = []
        for axis in range(2):
            if statement.peek() == "*":
                if previous is None:
                    raise statement.fault("'*' with no previous point")
                statement.take()
                coordinates.append(previous[axis])
            else:
                coordinates.append(statement.integer())
        if statement.peek() != ")":
            statement.integer()
        statement.expect(")")
        return tuple(coordinates)


# Compare two designs
def first(names):
    shown = ", ".join(names[:SHOWN])
    return f" ({shown}{', ...' if len(names) > SHOWN else ''})" if names else ""


def place_text(component, units):
    if component.position is None:
        return component.status
    x, y = (value / units for value in component.position)
    return f"{component.status} ({x:.3f}, {y:.3f}) {component.orientation}"


def compare_components(base, eco):
    added = sorted(eco.components.keys() - base.components.keys())
    removed = sorted(base.components.keys() - eco.components.keys())
    moved, resized = [], []
    for name in sorted(base.components.keys() & eco.components.keys()):
        before, after = base.components[name], eco.components[name]
        if before[1:] != after[1:]:
            moved.append(name)
        if before.master != after.master:
            resized.append(name)

    report(f"components: {len(base.components)} in base, {len(eco.components)} in ECO")
    report(f"  added {len(added)}{first(added)}")
    report(f"  removed {len(removed)}{first(removed)}")
    report(f"  moved or turned {len(moved)}{first(moved)}")
    for name in moved[:SHOWN]:
        report(f"    {name}: {place_text(base.components[name], base.units)} -> "
               f"{place_text(eco.components[name], eco.units)}")
    report(f"  resized {len(resized)}{first(resized)}")
    for name in resized[:SHOWN]:
        report(f"    {name}: {base.components[name].master} -> {eco.components[name].master}")
    return added, removed, moved, resized


def compare_nets(base, eco):
    added = sorted(eco.nets.keys() - base.nets.keys())
    removed = sorted(base.nets.keys() - eco.nets.keys())
    common = sorted(base.nets.keys() & eco.nets.keys())
    connected = [name for name in common if base.nets[name]["pins"] != eco.nets[name]["pins"]]
    rerouted = [name for name in common if base.nets[name]["routing"] != eco.nets[name]["routing"]]
    reordered = [name for name in rerouted
                 if Counter(base.nets[name]["routing"]) == Counter(eco.nets[name]["routing"])]

    report(f"nets: {len(base.nets)} in base, {len(eco.nets)} in ECO")
    report(f"  added {len(added)}{first(added)}")
    report(f"  removed {len(removed)}{first(removed)}")
    report(f"  connections changed {len(connected)}{first(connected)}")
    report(f"  rerouted {len(rerouted)}, of which {len(reordered)} only in the order of their paths")
    return added, removed, connected, rerouted


def net_table(name, base, eco, technology, rows):
    empty = {"pins": [], "lengths": Counter(), "vias": Counter(), "cuts": Counter()}
    before, after = base.nets.get(name, empty), eco.nets.get(name, empty)
    report(f"  {name}: pins {len(before['pins'])} -> {len(after['pins'])}")
    report(f"    {'layer':<26}{'base':>10}{'ECO':>10}")
    for layer in sorted(before["lengths"].keys() | after["lengths"].keys(), key=technology.order):
        base_um = before["lengths"][layer] / base.units
        eco_um = after["lengths"][layer] / eco.units
        report(f"    {layer:<26}{base_um:>10.3f}{eco_um:>10.3f}")
        rows.append([name, layer, f"{base_um:.3f}", f"{eco_um:.3f}", "", ""])
    for via, layer in sorted(before["vias"].keys() | after["vias"].keys(),
                             key=lambda key: (technology.order(key[1]), key[0])):
        label = f"{via} on {layer}"
        report(f"    {label:<26}{before['vias'][(via, layer)]:>10}{after['vias'][(via, layer)]:>10}")
    for cut in sorted(before["cuts"].keys() | after["cuts"].keys(), key=technology.order):
        rows.append([name, cut, "", "", before["cuts"][cut], after["cuts"][cut]])


def pin_nets(design):
    return {pin: name for name, net in design.nets.items() for pin in net["pins"]}


def reconnected_spares(base, eco):
    before, after = pin_nets(base), pin_nets(eco)
    changes = {}
    for pin in sorted(before.keys() | after.keys()):
        if pin[0].startswith("spare_") and before.get(pin) != after.get(pin):
            changes.setdefault(pin[0], []).append(
                f"{pin[1]} {before.get(pin, 'open')} -> {after.get(pin, 'open')}")
    return changes


def summed(nets, key):
    total = Counter()
    for net in nets.values():
        total.update(net[key])
    return total


def totals(title, label, base_nets, eco_nets, base, eco, technology, rows):
    before = {layer: value / base.units for layer, value in summed(base_nets, "lengths").items()}
    after = {layer: value / eco.units for layer, value in summed(eco_nets, "lengths").items()}
    report(title)
    report(f"  {'layer':<12}{'base um':>14}{'ECO um':>14}{'added um':>12}")
    changed = []
    for layer in sorted(before.keys() | after.keys(), key=technology.order):
        added = after.get(layer, 0) - before.get(layer, 0)
        report(f"  {layer:<12}{before.get(layer, 0):>14.3f}{after.get(layer, 0):>14.3f}{added:>12.3f}")
        rows.append([label, layer, f"{before.get(layer, 0):.3f}", f"{after.get(layer, 0):.3f}", "", ""])
        if abs(added) > 0.0005:
            changed.append(f"{layer} {added:+.3f} um")
    before, after = summed(base_nets, "cuts"), summed(eco_nets, "cuts")
    report(f"  {'cut':<12}{'base vias':>14}{'ECO vias':>14}{'added':>12}")
    for cut in sorted(before.keys() | after.keys(), key=technology.order):
        report(f"  {cut:<12}{before[cut]:>14}{after[cut]:>14}{after[cut] - before[cut]:>12}")
        rows.append([label, cut, "", "", before[cut], after[cut]])
        if after[cut] != before[cut]:
            changed.append(f"{cut} {after[cut] - before[cut]:+d} vias")
    return changed


def compare(arguments):
    technology = Technology(arguments.lef)
    base = Design(arguments.base, "base", technology)
    eco = Design(arguments.eco, "ECO", technology)
    report()
    failures = []

    # compare placement
    added, removed, moved, resized = compare_components(base, eco)
    for count, what in ((len(added), "added"), (len(removed), "removed"),
                        (len(moved), "moved or turned"), (len(resized), "resized")):
        if count:
            failures.append(f"{count} components {what}")
    report()

    # compare signal nets
    net_added, net_removed, connected, rerouted = compare_nets(base, eco)
    rows = []
    wired = sorted(set(rerouted) | set(net_added) | set(net_removed))
    if wired:
        report("wire of rerouted, added and removed nets")
    for name in wired:
        net_table(name, base, eco, technology, rows)
    report()

    # list spare cells wired in
    spares = reconnected_spares(base, eco)
    report(f"spare cells with pins reconnected: {len(spares)}")
    for cell, changes in spares.items():
        master = eco.components[cell].master if cell in eco.components else "absent"
        report(f"  {cell} ({master}): {', '.join(changes)}")
    if arguments.expect_cells is not None and len(spares) != arguments.expect_cells:
        failures.append(f"{len(spares)} spare cells reconnected, {arguments.expect_cells} expected")
    report()

    # sum wire and vias
    totals("wire and vias of all nets", "TOTAL NETS", base.nets, eco.nets, base, eco, technology, rows)
    report()
    special_changes = totals("wire and vias of special nets", "TOTAL SPECIALNETS",
                             base.special, eco.special, base, eco, technology, rows)
    shared = base.special.keys() & eco.special.keys()
    special_names = sorted((base.special.keys() | eco.special.keys()) - shared)
    special_names += sorted(name for name in shared
                            if base.special[name]["routing"] != eco.special[name]["routing"]
                            or base.special[name]["pins"] != eco.special[name]["pins"])
    report(f"special nets changed: {len(special_names)}{first(special_names)}")
    if special_names or special_changes:
        failures.append(f"special nets changed ({', '.join(special_names + special_changes)})")

    # write the table
    try:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["net", "layer", "base_um", "eco_um", "base_vias", "eco_vias"])
            writer.writerows(rows)
    except OSError as error:
        raise Fault(f"cannot write {arguments.csv}: {error}")
    report(f"wrote {arguments.csv}: {len(rows)} rows")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, metavar="BASE.def")
    parser.add_argument("--eco", required=True, metavar="ECO.def")
    parser.add_argument("--csv", required=True, metavar="OUT.csv")
    parser.add_argument("--expect-cells", type=int, metavar="N")
    parser.add_argument("--lef", action="append", metavar="TECH.lef")
    arguments = parser.parse_args()
    arguments.lef = arguments.lef or [default_lef()]
    started = time.time()
    try:
        failures = compare(arguments)
    except Fault as error:
        report(f"FAIL {error}")
        return 2
    report(f"compared in {time.time() - started:.1f} s")
    if failures:
        report(f"FAIL {'; '.join(failures)}")
        return 1
    report("PASS no component added, removed, moved or resized, and special nets unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
