#!/usr/bin/env python3
"""Placed slice against its floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

UTILIZATION = (0.50, 0.56)
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
GRID_LAYER = "TopMetal1"
CHAINS = 2
CHAIN_LIMIT = 1000
FIRST_STAGE = "sync_meta"
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^(?:MACRO|SITE)\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def settings(config):
    """Variables of the flow's make files, with their includes."""
    found = {}
    folder = Path(config).parent
    text = Path(config).read_text()
    for include in re.findall(r"^include \$\(SLICE_FLOW\)/(\S+)", text, re.M):
        text += (folder / include).read_text()
    for name, value in re.findall(r"^export (\w+) \??= (.*)$", text, re.M):
        found[name] = value.strip()
    return found


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


class Layout:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [float(v) / self.unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = box
        self.rows = [(float(x) / self.unit, float(y) / self.unit, int(count), float(step) / self.unit)
                     for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]
        self.cells = {}
        for name, master, x, y, orient in re.findall(
                r"- (\S+) (\S+)(?:\s+\+ [A-Z]+(?: \S+)?)*?\s+\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\w+)",
                section(text, "COMPONENTS")):
            self.cells[name] = (master, float(x) / self.unit, float(y) / self.unit, orient)
        self.pins = {}
        self.pin_centres = {}
        for entry in section(text, "PINS").split(";"):
            name = re.search(r"- (\S+) \+ NET", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
            layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
            use = re.search(r"\+ USE (\w+)", entry)
            if name:
                x, y = (float(v) / self.unit for v in place.groups()) if place else (None, None)
                self.pins[name.group(1)] = (layer.group(1) if layer else None, x, y, use.group(1) if use else "SIGNAL")
                if place and layer:
                    x1, y1, x2, y2 = (float(v) / self.unit for v in layer.groups()[1:])
                    self.pin_centres[name.group(1)] = (x + (x1 + x2) / 2, y + (y1 + y2) / 2)
        self.tracks = {(axis, layer): (float(start) / self.unit, float(step) / self.unit)
                       for axis, start, step, layer in re.findall(
                           r"^TRACKS ([XY]) (\S+) DO \d+ STEP (\S+) LAYER (\S+) ;", text, re.M)}
        self.blockages = [[float(v) / self.unit for v in rect] for rect in re.findall(
            r"- PLACEMENT RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section(text, "BLOCKAGES"))]
        self.grid_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", section(text, "SPECIALNETS")))
        self.net_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", section(text, "NETS")))
        self.nets = {}
        for name, body in re.findall(r"^\s*- (\S+)((?:.|\n)*?);", section(text, "NETS"), re.M):
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", body)

    def core(self):
        return (min(x for x, _, _, _ in self.rows), min(y for _, y, _, _ in self.rows),
                max(x + count * step for x, _, count, step in self.rows), max(y for _, y, _, _ in self.rows))


def box_of(cell, sizes):
    master, x, y, orient = cell
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


class Checks:
    def __init__(self):
        self.failed = 0

    def judge(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed


def check_outline(layout, sizes, checks, row_height):
    core = layout.core()
    core = (core[0], core[1], core[2], core[3] + row_height)
    area = sum(sizes[master][0] * sizes[master][1] for master, _, _, _ in layout.cells.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = area / core_area
    checks.judge("utilization", UTILIZATION[0] <= share <= UTILIZATION[1],
                 f"{share:.3f} of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core "
                 f"(cells and macros), target {UTILIZATION[0]:.2f} to {UTILIZATION[1]:.2f}")
    return core


def check_srams(layout, sizes, core, checks):
    srams = sorted((cell for cell in layout.cells.items() if cell[1][0] == SRAM), key=lambda cell: cell[1][2])
    checks.judge("sram count", len(srams) == 2, f"{len(srams)} of {SRAM}")
    if len(srams) != 2:
        return []
    (south_name, south), (north_name, north) = srams
    north_box, south_box = box_of(north, sizes), box_of(south, sizes)
    checks.judge("north sram", north[3] == "N" and abs(north_box[3] - core[3]) < 1.0,
                 f"{north_name} in {north[3]}, top edge {north_box[3]:.2f} um against core top {core[3]:.2f} um")
    checks.judge("south sram", south[3] == "FS" and abs(south_box[1] - core[1]) < 1.0,
                 f"{south_name} in {south[3]}, bottom edge {south_box[1]:.2f} um against core bottom {core[1]:.2f} um")
    return [north_box, south_box]


def check_pins(layout, checks):
    die = layout.die
    signals = {name: pin for name, pin in layout.pins.items() if pin[3] not in ("POWER", "GROUND")}
    wrong_side = [name for name, (_, x, _, _) in signals.items() if x is None or x - die[0] > 1.0]
    south = [name for name, (_, _, y, _) in signals.items() if y is not None and y < (die[1] + die[3]) / 2]
    lowest = min((y for _, _, y, _ in signals.values() if y is not None), default=0.0)
    checks.judge("pins on west edge", not wrong_side, f"{len(signals) - len(wrong_side)} of {len(signals)}"
                 + (f", not {' '.join(wrong_side[:5])}" if wrong_side else ""))
    checks.judge("pins in northern part", not south, f"lowest at {lowest:.1f} um of {die[3]:.1f} um"
                 + (f", south: {' '.join(south[:5])}" if south else ""))
    off_track = []
    for name, (layer, _, _, _) in signals.items():
        start, step = layout.tracks.get(("Y", layer), (None, None))
        centre = layout.pin_centres.get(name)
        if step is None or centre is None or abs((centre[1] - start) / step - round((centre[1] - start) / step)) > 1e-3:
            off_track.append(name)
    checks.judge("pins on tracks", not off_track, f"{len(signals) - len(off_track)} of {len(signals)} on a horizontal track"
                 + (f", not {' '.join(off_track[:5])}" if off_track else ""))


def check_layers(layout, flow, checks):
    top = flow.get("MAX_ROUTING_LAYER")
    checks.judge("signal layers in flow", top == "Metal5" and flow.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS,
                 f"{flow.get('MIN_ROUTING_LAYER')} to {top}")
    pin_layers = {layer for layer, _, _, use in layout.pins.values() if use not in ("POWER", "GROUND")}
    wires = pin_layers | layout.net_layers
    checks.judge("signal layers in layout", wires <= SIGNAL_LAYERS, " ".join(sorted(wires)))
    grid = layout.grid_layers
    checks.judge("grid layers", GRID_LAYER in grid and grid <= SIGNAL_LAYERS | {GRID_LAYER},
                 " ".join(sorted(grid)) or "no grid")


def check_keepouts(layout, sizes, srams, flow, checks):
    halo = [float(v) for v in flow.get("MACRO_PLACE_HALO", "0 0").split()]
    keepouts = [(box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1]) for box in srams]
    keepouts += layout.blockages
    inside = [name for name, cell in layout.cells.items()
              if cell[0] != SRAM and any(overlaps(box_of(cell, sizes), keepout) for keepout in keepouts)]
    checks.judge("keep-outs", not inside, f"{len(keepouts)} keep-outs, SRAM halo {halo[0]:g} x {halo[1]:g} um, "
                 f"{len(inside)} cells inside" + (f": {' '.join(inside[:5])}" if inside else ""))


def next_in_chain(layout, net, loads_of):
    """Scan flops and scan outputs that a net reaches through buffers."""
    found, seen, queue = [], set(), [net]
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in layout.nets.get(current, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                found.append(("PIN", pin))
            elif pin == "SCD":
                found.append((inst, pin))
            elif pin == "A" and inst in layout.cells and PASS_THROUGH.match(layout.cells[inst][0]):
                queue += loads_of.get((inst, "X"), [])
    return found


def spare_flops(layout, loads_of):
    """Flops named spare_ whose scan and data inputs and clock are on tie cells."""
    tied = {net for net, pins in layout.nets.items() if any(pin in ("L_LO", "L_HI") for _, pin in pins)}
    return {name for name, cell in layout.cells.items()
            if name.startswith("spare_") and cell[0].startswith("sg13g2_sdf")
            and all(set(loads_of.get((name, pin), [])) & tied for pin in ("SCD", "SCE", "D", "CLK"))}


def check_scan(layout, checks):
    loads_of = {}
    for net, pins in layout.nets.items():
        for pin in pins:
            loads_of.setdefault(pin, []).append(net)
    spares = spare_flops(layout, loads_of)
    flops = {name for name, cell in layout.cells.items() if re.match(r"sg13g2_s?df", cell[0])} - spares
    plain = [name for name in flops if not layout.cells[name][0].startswith("sg13g2_sdf")]
    checks.judge("scan flops", not plain, f"{len(flops) - len(plain)} of {len(flops)} flops"
                 + (f", plain: {' '.join(plain[:5])}" if plain else ""))
    stitched = set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        nets = loads_of.get(("PIN", port), [])
        members, ending, problem = [], None, ""
        targets = next_in_chain(layout, nets[0], loads_of) if nets else []
        while True:
            if len(targets) != 1:
                problem = f"{len(targets)} successors after {members[-1] if members else port}"
                break
            inst, pin = targets[0]
            if inst == "PIN":
                ending = pin
                break
            if inst in members or len(members) > len(flops):
                problem = f"loop at {inst}"
                break
            members.append(inst)
            targets = next_in_chain(layout, (loads_of.get((inst, "Q")) or [""])[0], loads_of)
        stitched.update(members)
        last = members[-1] if members else ""
        passed = (not problem and ending == f"scan_out[{chain}]" and 0 < len(members) <= CHAIN_LIMIT
                  and FIRST_STAGE not in last)
        checks.judge(f"scan chain {chain}", passed,
                     f"{len(members)} flops from {port} to {ending or '?'}, last {last or '?'}"
                     + (f", {problem}" if problem else ""))
    missing = flops - stitched
    checks.judge("flops on chains", not missing, f"{len(stitched)} of {len(flops)}, {len(spares)} tied spares outside"
                 + (f", left out: {' '.join(sorted(missing)[:5])}" if missing else ""))


def check_scan_enable(layout, checks, fanout_limit=8):
    """The scan enable reaches every scan flop and clock gate through a tree of buffers and inverter pairs."""
    loads_of = {}
    for net, pins in layout.nets.items():
        for pin in pins:
            loads_of.setdefault(pin, []).append(net)
    flops = {name for name, cell in layout.cells.items() if cell[0].startswith("sg13g2_sdf")} - spare_flops(layout, loads_of)
    reached, inverted, cells, widest = set(), set(), 0, 0
    queue = [(net, False) for net in loads_of.get(("PIN", "scan_en"), [])]
    while queue:
        net, flipped = queue.pop()
        loads = [(inst, pin) for inst, pin in layout.nets.get(net, []) if inst != "PIN" and pin not in ("X", "Y")]
        widest = max(widest, len(loads))
        for inst, pin in loads:
            master = layout.cells.get(inst, ("",))[0]
            if pin == "SCE":
                (inverted if flipped else reached).add(inst)
            elif pin == "A" and re.match(r"sg13g2_(buf|inv)_", master):
                cells += 1
                output = "Y" if "_inv_" in master else "X"
                queue += [(next_net, flipped != (output == "Y")) for next_net in loads_of.get((inst, output), [])]
    # every clock gate opens while scan_en is high, so that each chain shifts
    gates = {name for name, cell in layout.cells.items() if cell[0] == "sg13g2_slgcp_1"}
    missing = sorted((flops | gates) - reached)
    passed = reached == flops | gates and not inverted and widest <= fanout_limit
    checks.judge("scan enable tree", passed, f"{len(reached & flops)} of {len(flops)} scan flops and "
                 f"{len(reached & gates)} of {len(gates)} clock gates through {cells} buffers and "
                 f"inverters, fanout at most {widest}" + (f", {len(inverted)} inverted" if inverted else "")
                 + (f", not reached: {' '.join(missing[:5])}" if missing else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    print(f"checking {args.layout} against {args.config}")
    sizes = lef_sizes(args.lef)
    flow = settings(args.config)
    layout = Layout(args.layout)
    if not layout.cells or not layout.rows:
        print("FAIL layout: no placed cells or rows")
        return 1
    unknown = {cell[0] for cell in layout.cells.values()} - sizes.keys()
    if unknown:
        print(f"FAIL cells: no size for {' '.join(sorted(unknown))}")
        return 1
    checks = Checks()
    row_height = sizes["CoreSite"][1]
    core = check_outline(layout, sizes, checks, row_height)
    srams = check_srams(layout, sizes, core, checks)
    check_pins(layout, checks)
    check_layers(layout, flow, checks)
    check_keepouts(layout, sizes, srams, flow, checks)
    check_scan(layout, checks)
    check_scan_enable(layout, checks)
    print(f"{checks.failed} of the checks failed" if checks.failed else "floorplan and scan checks passed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
