#!/usr/bin/env python3
"""Placed cluster against its floorplan."""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import Checks, box_of, overlaps, settings

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow" / "cluster"))
import floorplan as plan  # noqa: E402

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_LAYERS = ["TopMetal1", "TopMetal2"]
LAYERS = SIGNAL_LAYERS + TOP_LAYERS
HALO_FREE = "TopMetal2"
GRID_NETS = {"VDD", "VSS"}
WEST_NETS = re.compile(r"lane_[pn]\[\d\]|VDDA")
WEST_LAYER = "TopMetal2"
SUPPLY_PIN_LAYER = "TopMetal2"
# The channel blockages are soft: the links' repeaters and diodes may stand
# there, and filler once the layout is routed.
CHANNEL_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate|antennanp|fill|decap)\w*")
ORIENTATIONS = {"R0": "N", "MX": "FS", "R90": "W"}
TOLERANCE = 0.005
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP", "FREQUENCY",
                "NONDEFAULTRULE"}


class Layout:
    """The sections of a placed DEF that the checks read. A statement that
    does not read lands in unparsed, and the check then fails."""

    def __init__(self, path):
        self.text = Path(path).read_text()
        self.unparsed = []
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", self.text, re.M)
        if not units or not die:
            self.unparsed.append("no UNITS or DIEAREA line")
            return
        self.unit = int(units.group(1))
        self.die = tuple(self.um(value) for value in die.groups())
        self.components = {}
        for statement in self.statements("COMPONENTS"):
            self.read_component(statement)
        self.pins = {}
        for statement in self.statements("PINS"):
            self.read_pin(statement)
        self.blockages = []
        for statement in self.statements("BLOCKAGES"):
            self.read_blockage(statement)
        self.wires = {}
        self.special = set()
        for section in ("SPECIALNETS", "NETS"):
            for statement in self.statements(section):
                self.read_net(section, statement)

    def um(self, value):
        return int(value) / self.unit

    def statements(self, name):
        """Statements of a section, each on one line, as many as its head gives."""
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", self.text, re.M | re.S)
        if not match:
            self.unparsed.append(f"no {name} section")
            return []
        found = [" ".join(part.split()) for part in re.split(r"^\s*- ", match.group(2), flags=re.M) if part.strip()]
        if len(found) != int(match.group(1)):
            self.unparsed.append(f"{name} holds {len(found)} statements, its head says {match.group(1)}")
        return found

    def read_component(self, statement):
        match = re.fullmatch(r"(\S+) (\S+)(?: \+ (?:SOURCE|WEIGHT) \S+)* \+ (?:PLACED|FIXED|FIRM|COVER) "
                             r"\( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;", statement)
        if not match:
            self.unparsed.append(f"component: {statement[:120]}")
            return
        name, master, x, y, orientation = match.groups()
        self.components[name] = (master, self.um(x), self.um(y), orientation)

    def read_pin(self, statement):
        head, *ports = re.split(r" \+ PORT", statement)
        match = re.fullmatch(r"(\S+) \+ NET (\S+)((?: \+ (?:SPECIAL|DIRECTION \w+|USE \w+))*)", head)
        if not match or not ports:
            self.unparsed.append(f"pin: {statement[:120]}")
            return
        use = re.search(r"\+ USE (\w+)", match.group(3))
        shapes = []
        for port in ports:
            place = re.fullmatch(r"((?: \+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+) \+ (?:FIXED|PLACED|COVER) "
                                 r"\( (-?\d+) (-?\d+) \) N(?: ;)?", port)
            if not place:
                self.unparsed.append(f"pin port: {match.group(1)}{port[:120]}")
                return
            x, y = self.um(place.group(2)), self.um(place.group(3))
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", place.group(1)):
                shapes.append((layer, (x + self.um(x1), y + self.um(y1), x + self.um(x2), y + self.um(y2))))
        self.pins[match.group(1)] = (use.group(1) if use else "SIGNAL", shapes)

    def read_blockage(self, statement):
        match = re.fullmatch(r"(?:LAYER (\S+)|PLACEMENT)((?: \+ (?:SOFT|PARTIAL [\d.]+|PUSHDOWN|EXCEPTPGNET|COMPONENT \S+))*)"
                             r"((?: RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+) ;", statement)
        if not match:
            self.unparsed.append(f"blockage: {statement[:120]}")
            return
        layer, options, rects = match.groups()
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rects):
            self.blockages.append((layer, "SOFT" in options, tuple(self.um(value) for value in rect)))

    def read_net(self, section, statement):
        """Wire and via shapes of a net as (layer, shape, kind, box)."""
        name = statement.split()[0]
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        shapes = self.wires.setdefault(name, [])
        special = section == "SPECIALNETS"
        if special:
            self.special.add(name)
        index = 1
        layer, shape, points = None, None, []

        # connections come first, then the options and wiring
        while index < len(tokens) and tokens[index] == "(":
            index = tokens.index(")", index) + 1
        while index < len(tokens):
            word = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if word == ";":
                return
            if word == "+" and following in WIRING_KEYWORDS or word == "NEW":
                index += 1 if word == "NEW" else 2
                layer, shape, points = tokens[index], None, []
                if layer not in LAYERS:
                    break
                index += 2 if special else 1
            elif word == "+" and following == "SHAPE" and layer:
                shape = tokens[index + 2]
                index += 3
            elif word == "+" and following in ("STYLE", "MASK") or word in ("MASK", "TAPERRULE"):
                index += 3 if word == "+" else 2
            elif word == "TAPER" and layer and not points:
                index += 1
            elif word == "+" and following in NET_KEYWORDS:
                layer = None
                index += 3
            elif word == "(" and layer:
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                last = points[-1] if points else (0.0, 0.0)
                point = (last[0] if values[0] == "*" else self.um(values[0]), last[1] if values[1] == "*" else self.um(values[1]))
                if points:
                    box = (min(last[0], point[0]), min(last[1], point[1]), max(last[0], point[0]), max(last[1], point[1]))
                    shapes.append((layer, shape, "wire", box))
                points.append(point)
                index = close + 1
            elif word == "RECT" and layer and points and following == "(":
                dx1, dy1, dx2, dy2 = (self.um(value) for value in tokens[index + 2:index + 6])
                x, y = points[-1]
                shapes.append((layer, shape, "patch", (x + dx1, y + dy1, x + dx2, y + dy2)))
                index += 7
            elif layer and points and re.fullmatch(r"[A-Za-z]\w*", word):
                x, y = points[-1]
                shapes.append((layer, shape, "via", (x, y, x, y)))
                index += 1
            else:
                break
        self.unparsed.append(f"net {name}: {' '.join(tokens[max(0, index - 3):index + 6])}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def near(one, other):
    return abs(one - other) <= TOLERANCE


def inside(box, outer):
    return outer[0] <= box[0] + TOLERANCE and outer[1] <= box[1] + TOLERANCE \
        and box[2] <= outer[2] + TOLERANCE and box[3] <= outer[3] + TOLERANCE


def glob_pattern(patterns):
    """Regex of a list of port patterns, brackets taken as bus brackets."""
    return re.compile("|".join(re.escape(pattern).replace(r"\*", ".*") for pattern in patterns.split()))


def instances(layout, master):
    return sorted((name for name, cell in layout.components.items() if cell[0] == master), key=natural)


def check_macros(layout, sizes, macros, checks):
    """Die, slices, receive SRAMs and receiver at the places and orientations of the plan."""
    slice_width, slice_height, _ = macros[plan.SLICE]
    die, core, seats = plan.outline((slice_width, slice_height))
    receiver_width, receiver_height, _ = macros[plan.RECEIVER]
    sram_width, sram_height, _ = macros[plan.SRAM]
    receiver, srams, _ = plan.receive_places(die, core, (receiver_width, receiver_height), (sram_width, sram_height))
    checks.judge("die", all(near(one, other) for one, other in zip(layout.die, die)),
                 f"{layout.die[2]:.2f} x {layout.die[3]:.2f} um, plan {die[2]:.2f} x {die[3]:.2f} um")

    for kind, master, places in (("slice", plan.SLICE, seats), ("receive sram", plan.SRAM, srams),
                                 ("receiver", plan.RECEIVER, {0: receiver})):
        names = instances(layout, master)
        checks.judge(f"{kind} count", len(names) == len(places), f"{len(names)} of {master}, plan {len(places)}")
        for name, index in zip(names, sorted(places)):
            _, x, y, orientation = layout.components[name]
            want_x, want_y, want = places[index]
            passed = near(x, want_x) and near(y, want_y) and orientation == ORIENTATIONS.get(want)
            checks.judge(f"{kind} {name}", passed, f"at ({x:.2f}, {y:.2f}) {orientation}, "
                         f"plan ({want_x:.2f}, {want_y:.2f}) {want} ({ORIENTATIONS.get(want, '?')})")

    # south row as drawn, north row mirrored
    slices = [layout.components[name] for name in instances(layout, plan.SLICE)]
    if slices:
        south = min(y for _, _, y, _ in slices)
        wrong = [f"({x:.0f}, {y:.0f}) {orientation}" for _, x, y, orientation in slices
                 if orientation != ("N" if near(y, south) else "FS")]
        checks.judge("slice rows", not wrong, "south row R0 (N), north row MX (FS)"
                     + (f"; wrong: {', '.join(wrong)}" if wrong else ""))
    return [box_of(cell, sizes) for cell in slices]


def check_channels(layout, sizes, slice_boxes, checks):
    """Channels between the slices: width, placement blockage and only repeaters in them."""
    if len(slice_boxes) != 4:
        checks.judge("channels", False, f"{len(slice_boxes)} slices, not 4")
        return
    west_x2 = min(box[2] for box in slice_boxes)
    east_x1 = max(box[0] for box in slice_boxes)
    south_y2 = min(box[3] for box in slice_boxes)
    north_y1 = max(box[1] for box in slice_boxes)
    array = (min(box[0] for box in slice_boxes), min(box[1] for box in slice_boxes),
             max(box[2] for box in slice_boxes), max(box[3] for box in slice_boxes))
    channels = {"vertical channel": (west_x2, array[1], east_x1, array[3]),
                "horizontal channel": (array[0], south_y2, array[2], north_y1)}
    placement = [box for layer, _, box in layout.blockages if layer is None]
    for name, channel in channels.items():
        width = min(channel[2] - channel[0], channel[3] - channel[1])
        checks.judge(name, 0 < width <= plan.CHANNEL + TOLERANCE, f"{width:.2f} um, at most {plan.CHANNEL:.0f} um")
        covered = any(inside(channel, box) for box in placement)
        checks.judge(f"{name} blockage", covered, f"placement blockage over ({channel[0]:.2f}, {channel[1]:.2f}) to "
                     f"({channel[2]:.2f}, {channel[3]:.2f})" + ("" if covered else ": none"))
    found = {}
    for name, cell in layout.components.items():
        if any(overlaps(box_of(cell, sizes), channel) for channel in channels.values()) and cell[0] != plan.SLICE:
            found.setdefault("repeaters" if CHANNEL_CELLS.fullmatch(cell[0]) else "other", []).append(name)
    other = found.get("other", [])
    checks.judge("channel cells", not other, f"{len(found.get('repeaters', []))} repeaters, diodes and filler"
                 + (f", other cells: {' '.join(sorted(other)[:5])}" if other else ""))


def check_halo(layout, sizes, checks):
    """No cell, and no wire below TopMetal2, between the die edge and the receiver."""
    names = instances(layout, plan.RECEIVER)
    if len(names) != 1:
        checks.judge("receiver halo", False, f"{len(names)} receivers")
        return
    receiver = box_of(layout.components[names[0]], sizes)
    halo = (layout.die[0], receiver[1], receiver[0], receiver[3])
    checks.judge("receiver halo width", halo[2] - halo[0] >= plan.RECEIVER_INSET - TOLERANCE,
                 f"{halo[2] - halo[0]:.2f} um on the receiver's west edge, at least {plan.RECEIVER_INSET:.0f} um")

    cells = [name for name, cell in layout.components.items()
             if name != names[0] and overlaps(box_of(cell, sizes), halo)]
    checks.judge("receiver halo cells", not cells, f"{len(cells)} cells in ({halo[0]:.2f}, {halo[1]:.2f}) to "
                 f"({halo[2]:.2f}, {halo[3]:.2f})" + (f": {' '.join(sorted(cells)[:5])}" if cells else ""))

    below = LAYERS[:LAYERS.index(HALO_FREE)]
    open_layers = [layer for layer in below
                   if not any(blocked == layer and not soft and inside(halo, box) for blocked, soft, box in layout.blockages)]
    checks.judge("receiver halo blockages", not open_layers, f"{' '.join(below)} obstructed over the halo"
                 + (f", open: {' '.join(open_layers)}" if open_layers else ""))

    crossing = sorted({f"{name} on {layer}" for name, shapes in layout.wires.items()
                       for layer, _, _, box in shapes if layer in below and overlaps(box, halo)})
    crossing += sorted({f"pin {name} on {layer}" for name, (_, shapes) in layout.pins.items()
                        for layer, box in shapes if layer in below and overlaps(box, halo)})
    checks.judge("receiver halo wiring", not crossing, f"no wire or pin below {HALO_FREE} in the halo"
                 + (f": {', '.join(crossing[:5])}" if crossing else ""))


def pin_groups():
    """[(edge, layer, pattern)] of every planned pin group."""
    groups = [("north", layer, glob_pattern(patterns)) for patterns, layer in plan.NORTH_WEST_PINS + plan.NORTH_EAST_PINS]
    groups += [("south", layer, glob_pattern(patterns)) for patterns, layer in plan.SOUTH_WEST_PINS + plan.SOUTH_EAST_PINS]
    return groups + [("west", WEST_LAYER, WEST_NETS)]


def check_pins(layout, checks):
    """Each pin on its planned edge and layer, within the top region; none on the east edge."""
    die = layout.die
    edges = {"north": lambda box: near(box[3], die[3]), "south": lambda box: near(box[1], die[1]),
             "west": lambda box: near(box[0], die[0]), "east": lambda box: near(box[2], die[2])}
    groups = pin_groups()
    counts, wrong = {}, []
    for name, (use, shapes) in sorted(layout.pins.items()):
        if use in ("POWER", "GROUND") and name in GRID_NETS:
            continue
        group = next((group for group in groups if group[2].fullmatch(name)), None)
        if not group:
            wrong.append(f"{name} is in no group of the plan")
            continue
        edge, layer, _ = group
        counts[edge] = counts.get(edge, 0) + 1
        for shape_layer, box in shapes:
            if not edges[edge](box) or shape_layer != layer:
                wrong.append(f"{name} on {shape_layer} at ({box[0]:.2f}, {box[1]:.2f}), plan {edge} edge on {layer}")
            elif edge != "west" and box[2] > plan.TOP_REGION_WIDTH:
                wrong.append(f"{name} at x = {box[0]:.2f} um, east of the top region")
    checks.judge("pin sides", not wrong, ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items()))
                 + (f"; {'; '.join(wrong[:5])}" if wrong else ""))

    east = sorted(name for name, (use, shapes) in layout.pins.items()
                  if use not in ("POWER", "GROUND") and any(edges["east"](box) for _, box in shapes))
    checks.judge("east edge", not east, "no signal pin" if not east else f"signal pins {' '.join(east[:5])}")

    supply = sorted(f"{name} on {layer}" for name in GRID_NETS for layer, _ in layout.pins.get(name, ("", []))[1]
                    if layer != SUPPLY_PIN_LAYER)
    missing = sorted(name for name in GRID_NETS if not layout.pins.get(name, ("", []))[1])
    checks.judge("supply pins", not supply and not missing, f"VDD and VSS on {SUPPLY_PIN_LAYER}"
                 + (f"; not: {', '.join(supply[:5] + missing)}" if supply or missing else ""))


def check_layers(layout, flow, checks):
    """Signals on Metal1 to Metal5, grid straps on the top metals, and only lanes and VDDA beside them there."""
    low, high = flow.get("MIN_ROUTING_LAYER"), flow.get("MAX_ROUTING_LAYER")
    checks.judge("signal layers in flow", low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1], f"{low} to {high}")

    special = layout.special
    wrong, used = [], set()
    for name, shapes in sorted(layout.wires.items()):
        for layer, shape, kind, _ in shapes:
            used.add(layer)
            if name in GRID_NETS and name in special:
                # Straps are on the top metals and rails on Metal1. Lower
                # layers carry only the via stacks and their fill patches.
                allowed = kind != "wire" or shape == "DRCFILL" or (layer == "Metal1" if shape == "FOLLOWPIN" else layer in TOP_LAYERS)
            elif WEST_NETS.fullmatch(name):
                allowed = layer == WEST_LAYER
            else:
                allowed = layer in SIGNAL_LAYERS
            if not allowed:
                wrong.append(f"{name} {kind} on {layer}" + (f" ({shape})" if shape else ""))
    others = sorted(name for name in special if name not in GRID_NETS and not WEST_NETS.fullmatch(name))
    wrong += [f"special net {name} is neither grid nor lane" for name in others]
    pins = sorted(f"pin {name} on {layer}" for name, (use, shapes) in layout.pins.items() for layer, _ in shapes
                  if use not in ("POWER", "GROUND") and not WEST_NETS.fullmatch(name) and layer not in SIGNAL_LAYERS)
    wrong += pins
    wired = sum(1 for shapes in layout.wires.values() if shapes)
    checks.judge("routing layers", not wrong, f"{wired} nets with wiring on {' '.join(sorted(used)) or 'no layer'}"
                 + (f"; {', '.join(sorted(set(wrong))[:5])}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True, help="the cluster flow's settings")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells, slice, receiver and SRAM")
    args = parser.parse_args()

    missing = [path for path in [args.layout, args.config] + args.lef if not Path(path).is_file()]
    if missing:
        print(f"FAIL missing file: {' '.join(missing)}")
        return 1
    print(f"checking {args.layout} against the cluster plan and {args.config}")
    layout = Layout(args.layout)
    if layout.unparsed:
        for line in layout.unparsed[:10]:
            print(f"FAIL unparsed: {line}")
        print(f"{len(layout.unparsed)} statements of {args.layout} could not be read")
        return 1
    print(f"read {len(layout.components)} components, {len(layout.pins)} pins, {len(layout.blockages)} blockages "
          f"and {len(layout.wires)} nets")

    sizes = {}
    macros = plan.lef_macros(args.lef)
    for name, (width, height, _) in macros.items():
        sizes[name] = (width, height)
    unknown = sorted({cell[0] for cell in layout.components.values()} - sizes.keys())
    absent = [name for name in (plan.SLICE, plan.RECEIVER, plan.SRAM) if name not in macros]
    if unknown or absent:
        print(f"FAIL LEF: no size for {' '.join(unknown + absent)}")
        return 1

    checks = Checks()
    slice_boxes = check_macros(layout, sizes, macros, checks)
    check_channels(layout, sizes, slice_boxes, checks)
    check_halo(layout, sizes, checks)
    check_pins(layout, checks)
    check_layers(layout, settings(args.config), checks)
    print(f"{checks.failed} of the checks failed" if checks.failed else "cluster floorplan checks passed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
