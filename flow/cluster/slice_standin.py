#!/usr/bin/env python3
"""Slice stand-in views."""

import argparse
import contextlib
import importlib.util
import io
import re
from pathlib import Path

FLOW = Path(__file__).resolve().parents[1]
CELL = "lid_slice"
CLOCK = "clk_core"

# pin shape as the slice's flow draws it on the west edge
PIN_DEPTH = 0.72
PIN_WIDTH = 0.2

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# Each corner's view scales the slow budget by about the speed of the kit's
# cells at that corner, so that hold at fast sees a faster slice.
CORNERS = {"slow": (1.0, 1.08, 125.0), "typ": (0.62, 1.20, 25.0), "fast": (0.45, 1.32, -40.0)}
INPUT_CAPACITANCE = 0.005
CLOCK_CAPACITANCE = 0.020
OUTPUT_TRANSITION = 0.2


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_ports(rtl):
    """[(name, direction, width)] of the slice's header; width 0 for a scalar."""
    slice_box = load("slice_box", FLOW / "cluster" / "slice_box.py")
    ports = []
    for line in slice_box.ports(rtl, CELL):
        match = re.fullmatch(r"(input|output)\s+logic\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)", line)
        if not match:
            raise SystemExit(f"cannot read the port declaration '{line}' in {rtl}")
        direction, msb, lsb, name = match.groups()
        ports.append((name, direction, abs(int(msb) - int(lsb)) + 1 if msb else 0))
    return ports


def number(pattern, text, source):
    match = re.search(pattern, text, re.M)
    if not match:
        raise SystemExit(f"{source} has no line matching {pattern}")
    return float(match.group(1))


def read_budgets(sdc, period_sdc, ports):
    """Time that the slice may spend at each port, in ns, from its constraints."""
    text = Path(sdc).read_text()
    period = number(r"^set core_period ([\d.]+)", Path(period_sdc).read_text(), period_sdc)
    uncertainty = number(r"^set_clock_uncertainty -setup ([\d.]+)", text, sdc)
    outside = number(r"^\s*set io_budget ([\d.]+)", text, sdc)
    capacitance = number(r"^set_max_capacitance ([\d.]+)", text, sdc)
    share = period - uncertainty - outside

    # ports of every group that gets the cluster's share of the cycle
    groups = dict(re.findall(r"^set (\w+) \[get_ports \{([^}]*)\}\]", text, re.M))
    budgeted = set()
    for kind, group in re.findall(r"^set_(input|output)_delay \{\*\}\$outside -max \$io_budget \$(\w+)", text, re.M):
        if group not in groups:
            raise SystemExit(f"{sdc}: no port group {group}")
        budgeted.update(re.sub(r"\[\*\]$", "", pattern) for pattern in groups[group].split())

    # asynchronous inputs, bounded from the pin
    bounds = {name: float(value) for value, name in
              re.findall(r"^\s*set_max_delay ([\d.]+) -ignore_clock_latency -from \[get_ports (\w+)\]", text, re.M)}

    budgets = {}
    for name, direction, _ in ports:
        if name == CLOCK:
            continue
        if name in bounds:
            budgets[name] = ("bound", bounds[name])
        elif name in budgeted:
            budgets[name] = ("clocked", share)
        else:
            raise SystemExit(f"{sdc} gives port {name} no budget")
    print(f"slice budget: {share:.4f} ns of each {period} ns cycle at a clocked port "
          f"({outside} ns outside, {uncertainty} ns uncertainty); "
          + ", ".join(f"{name} bounded to {value} ns" for name, value in sorted(bounds.items())))
    return budgets, capacitance


def read_straps(pdn):
    """Width, pitch and offset of the slice's TopMetal1 supply straps."""
    text = Path(pdn).read_text()
    match = re.search(r"^add_pdn_stripe -grid core -layer TopMetal1 -width ([\d.]+) -pitch ([\d.]+) -offset ([\d.]+)",
                      text, re.M)
    if not match:
        raise SystemExit(f"{pdn} has no TopMetal1 straps in its core grid")
    return tuple(float(value) for value in match.groups())


def slice_plan(ports):
    """Die, core and pins from the slice's own floorplan generator."""
    generator = load("slice_floorplan", FLOW / "slice" / "floorplan.py")
    # The outline is frozen, so it needs no netlist. The utilization that it
    # prints for an empty one is left out.
    with contextlib.redirect_stdout(io.StringIO()):
        die, core = generator.outline([], {})
    pins = generator.pin_places([(name, width) for name, _, width in ports], die)
    return die, core, pins


def bits(ports):
    """{bit: direction}, each bus spelt out bit by bit."""
    found = {}
    for name, direction, width in ports:
        for bit in [f"{name}[{index}]" for index in range(width)] if width else [name]:
            found[bit] = direction
    return found


def write_lef(path, die, core, pins, directions, straps):
    width, height = die[2] - die[0], die[3] - die[1]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "  DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {CELL}", f"  FOREIGN {CELL} 0 0 ;", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;"]

    # signal pins
    for name, layer, x, y in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {directions[name].upper()} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;",
                  f"        RECT {x:.3f} {y - PIN_WIDTH / 2:.3f} {x + PIN_DEPTH:.3f} {y + PIN_WIDTH / 2:.3f} ;",
                  "    END", f"  END {name}"]

    # supply straps, VSS first and VDD half a pitch east
    strap_width, pitch, offset = straps
    for net, use, shift in (("VDD", "POWER", pitch / 2), ("VSS", "GROUND", 0.0)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER TopMetal1 ;"]
        centre = core[0] + offset + shift
        while centre + strap_width / 2 <= core[2]:
            lines.append(f"        RECT {centre - strap_width / 2:.3f} {core[1]:.3f} {centre + strap_width / 2:.3f} {core[3]:.3f} ;")
            centre += pitch
        lines += ["    END", f"  END {net}"]

    lines.append("  OBS")
    for layer in OBSTRUCTED:
        lines += [f"    LAYER {layer} ;", f"      RECT 0 0 {width:.3f} {height:.3f} ;"]
    lines += ["  END", f"END {CELL}", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


def liberty_pin(name, direction, budget, scale, capacitance):
    """Lines of one pin group, or of the body of a bus group."""
    lines = [f"      direction : {direction} ;"]
    if name == CLOCK:
        return lines + ["      clock : true ;", f"      capacitance : {CLOCK_CAPACITANCE} ;"]
    kind, value = budget
    value *= scale
    if direction == "input":
        # A clocked input may take its budget to its register and needs no
        # hold margin; rst_n is bounded from the pin and has no hold relation.
        arcs = [("setup_rising", value)] + ([("hold_rising", 0.0)] if kind == "clocked" else [])
        lines.append(f"      capacitance : {INPUT_CAPACITANCE} ;")
        for timing_type, constraint in arcs:
            lines += ["      timing () {", f'        related_pin : "{CLOCK}" ;', f"        timing_type : {timing_type} ;",
                      f'        rise_constraint (scalar) {{ values ("{constraint:.4f}") ; }}',
                      f'        fall_constraint (scalar) {{ values ("{constraint:.4f}") ; }}', "      }"]
        return lines
    return lines + [f"      max_capacitance : {capacitance} ;", "      timing () {", f'        related_pin : "{CLOCK}" ;',
                    "        timing_type : rising_edge ;",
                    f'        cell_rise (scalar) {{ values ("{value:.4f}") ; }}',
                    f'        cell_fall (scalar) {{ values ("{value:.4f}") ; }}',
                    f'        rise_transition (scalar) {{ values ("{OUTPUT_TRANSITION}") ; }}',
                    f'        fall_transition (scalar) {{ values ("{OUTPUT_TRANSITION}") ; }}', "      }"]


def write_liberty(path, ports, budgets, capacitance, corner):
    scale, voltage, temperature = CORNERS[corner]
    lines = [f"library ({CELL}_{corner}) {{", "  delay_model : table_lookup ;", '  time_unit : "1ns" ;',
             '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;', "  capacitive_load_unit (1, pf) ;",
             '  pulling_resistance_unit : "1kohm" ;', '  leakage_power_unit : "1nW" ;',
             "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
             "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;",
             "  slew_lower_threshold_pct_rise : 20 ;", "  slew_lower_threshold_pct_fall : 20 ;",
             "  slew_upper_threshold_pct_rise : 80 ;", "  slew_upper_threshold_pct_fall : 80 ;",
             "  nom_process : 1 ;", f"  nom_voltage : {voltage} ;", f"  nom_temperature : {temperature} ;",
             f'  voltage_map ("VDD", {voltage}) ;', '  voltage_map ("VSS", 0.0) ;']
    for width in sorted({width for _, _, width in ports if width}):
        lines += [f"  type (bus{width}) {{", "    base_type : array ;", "    data_type : bit ;",
                  f"    bit_width : {width} ;", f"    bit_from : {width - 1} ;", "    bit_to : 0 ;",
                  "    downto : true ;", "  }"]
    lines += [f"  cell ({CELL}) {{", "    area : 0 ;", "    is_macro_cell : true ;", "    dont_use : true ;",
              '    pg_pin ("VDD") {', "      pg_type : primary_power ;", '      voltage_name : "VDD" ;', "    }",
              '    pg_pin ("VSS") {', "      pg_type : primary_ground ;", '      voltage_name : "VSS" ;', "    }"]
    for name, direction, width in ports:
        body = liberty_pin(name, direction, budgets.get(name), scale, capacitance)
        if width:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus{width} ;"] + [f"  {line}" for line in body] + ["    }"]
        else:
            lines += [f"    pin ({name}) {{"] + [f"  {line}" for line in body] + ["    }"]
    lines += ["  }", "}", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="the slice's top module")
    parser.add_argument("--sdc", required=True, help="the slice's constraints, with its port budgets")
    parser.add_argument("--period-sdc", required=True, help="the layout's constraints, with its period")
    parser.add_argument("--pdn", required=True, help="the slice's power grid script")
    parser.add_argument("--out", required=True, help="folder for the abstract and the timing view of each corner")
    args = parser.parse_args()

    ports = read_ports(args.rtl)
    budgets, capacitance = read_budgets(args.sdc, args.period_sdc, ports)
    die, core, pins = slice_plan(ports)
    directions = bits(ports)
    unplaced = sorted(set(directions) - {name for name, _, _, _ in pins})
    if unplaced or len(pins) != len(directions):
        raise SystemExit(f"the slice plan places {len(pins)} pins for {len(directions)} port bits, none for {' '.join(unplaced)}")

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    write_lef(folder / f"{CELL}.lef", die, core, pins, directions, read_straps(args.pdn))
    for corner in CORNERS:
        write_liberty(folder / f"{CELL}_{corner}.lib", ports, budgets, capacitance, corner)
    print(f"slice stand-in {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(pins)} pins from y = "
          f"{pins[0][3]:.2f} to {pins[-1][3]:.2f} um on the west edge, views in {folder}")


if __name__ == "__main__":
    main()
