#!/usr/bin/env python3
"""Slice stand-in views from its plan."""

import argparse
import re
from pathlib import Path

# The slice's own plan gives outline and pins. The grid follows the slice's
# TopMetal1 straps, and the timing spends the slice's whole share of the
# cycle, which the budget leaves it: every link path is then timed against
# the worst slice that still meets its budget.
PERIOD = 8.5106
SETUP_UNCERTAINTY = 0.25
ROUTE_BUDGET = 5.0
SLICE_SHARE = PERIOD - ROUTE_BUDGET - SETUP_UNCERTAINTY
STRAP_WIDTH = 2.2
STRAP_PITCH = 75.6
STRAP_OFFSET = 13.6
# Each corner spends the same share of its own speed: the typical and fast
# views scale the slow one as the kit's cells do, roughly.
CORNERS = {"slow": (1.0, 1.08, 125), "typ": (0.62, 1.20, 25), "fast": (0.45, 1.32, -40)}
PIN_DEPTH = 1.0
PIN_WIDTH = 0.2
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def read_plan(folder):
    outline = (folder / "outline.mk").read_text()
    die = [float(value) for value in re.search(r"DIE_AREA = (.*)", outline).group(1).split()]
    core = [float(value) for value in re.search(r"CORE_AREA = (.*)", outline).group(1).split()]
    plan = (folder / "plan.tcl").read_text()
    # Each pin has its own layer, or all share the plan's pin layer.
    common = re.search(r"set pin_layer (\S+)", plan)
    places = re.findall(r"\{(\S+)\} \{(?:(\w+) )?([\d.]+) ([\d.]+)\}", plan)
    return die, core, [(name, layer or common.group(1), float(x), float(y)) for name, layer, x, y in places]


def read_ports(rtl):
    """[(port, direction, width)] of the slice; width 0 for a scalar."""
    text = Path(rtl).read_text()
    header = text[text.index("module lid_slice"):text.index(");")]
    found = re.findall(r"(input|output)\s+logic\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)", header)
    return [(name, direction, int(msb) - int(lsb) + 1 if msb else 0) for direction, msb, lsb, name in found]


def bits(ports):
    """{bit: direction}, bits of a bus spelt out."""
    found = {}
    for name, direction, width in ports:
        for bit in [f"{name}[{index}]" for index in range(width)] if width else [name]:
            found[bit] = direction
    return found


def write_lef(path, die, core, pins, ports):
    width, height = die[2] - die[0], die[3] - die[1]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO lid_slice", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;"]
    for name, layer, x, y in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {ports[name].upper()} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;",
                  f"        RECT {x:.3f} {y - PIN_WIDTH / 2:.3f} {x + PIN_DEPTH:.3f} {y + PIN_WIDTH / 2:.3f} ;",
                  "    END", f"  END {name}"]
    for net, shift in (("VDD", 0.0), ("VSS", STRAP_PITCH / 2)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;", "    PORT"]
        x = core[0] + STRAP_OFFSET + shift
        while x + STRAP_WIDTH < core[2]:
            lines += ["      LAYER TopMetal1 ;", f"        RECT {x:.3f} {core[1]:.3f} {x + STRAP_WIDTH:.3f} {core[3]:.3f} ;"]
            x += STRAP_PITCH
        lines += ["    END", f"  END {net}"]
    lines.append("  OBS")
    for obstructed in OBSTRUCTED:
        lines += [f"    LAYER {obstructed} ;", f"      RECT {PIN_DEPTH + 0.5:.3f} 0 {width:.3f} {height:.3f} ;"]
    lines += ["  END", "END lid_slice", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


def liberty_pin(name, direction, scale):
    share = SLICE_SHARE * scale
    lines = [f"      pin ({name}) {{", f"        direction : {direction} ;"]
    if name == "clk_core":
        return lines + ["        clock : true ;", "        capacitance : 0.010 ;", "      }"]
    if direction == "input":
        kinds = ("recovery_rising", "removal_rising") if name == "rst_n" else ("setup_rising", "hold_rising")
        lines.append("        capacitance : 0.005 ;")
        for kind, value in zip(kinds, (share, 0.0)):
            lines += ["        timing () {", '          related_pin : "clk_core" ;', f"          timing_type : {kind} ;",
                      f'          rise_constraint (scalar) {{ values ("{value:.3f}") ; }}',
                      f'          fall_constraint (scalar) {{ values ("{value:.3f}") ; }}', "        }"]
    else:
        lines += ["        max_capacitance : 0.2 ;", "        timing () {", '          related_pin : "clk_core" ;',
                  "          timing_type : rising_edge ;",
                  f'          cell_rise (scalar) {{ values ("{share:.3f}") ; }}',
                  f'          cell_fall (scalar) {{ values ("{share:.3f}") ; }}',
                  '          rise_transition (scalar) { values ("0.2") ; }',
                  '          fall_transition (scalar) { values ("0.2") ; }', "        }"]
    return lines + ["      }"]


def write_liberty(path, ports, corner):
    scale, voltage, temperature = CORNERS[corner]
    lines = [f"library (lid_slice_standin_{corner}) {{", "  delay_model : table_lookup ;", '  time_unit : "1ns" ;',
             '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;', "  capacitive_load_unit (1, pf) ;",
             '  pulling_resistance_unit : "1kohm" ;', '  leakage_power_unit : "1nW" ;',
             "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
             "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;",
             "  slew_lower_threshold_pct_rise : 20 ;", "  slew_lower_threshold_pct_fall : 20 ;",
             "  slew_upper_threshold_pct_rise : 80 ;", "  slew_upper_threshold_pct_fall : 80 ;",
             "  nom_process : 1 ;", f"  nom_voltage : {voltage} ;", f"  nom_temperature : {temperature} ;",
             f"  operating_conditions ({corner}) {{", "    process : 1 ;", f"    voltage : {voltage} ;",
             f"    temperature : {temperature} ;", "  }", f"  default_operating_conditions : {corner} ;"]
    for width in sorted({width for _, _, width in ports if width}):
        lines += [f"  type (bus{width}) {{", "    base_type : array ;", "    data_type : bit ;",
                  f"    bit_width : {width} ;", f"    bit_from : {width - 1} ;", "    bit_to : 0 ;",
                  "    downto : true ;", "  }"]
    lines += ["  cell (lid_slice) {", "    area : 0 ;", "    is_macro_cell : true ;", "    dont_use : true ;"]
    for name, direction, width in ports:
        if width:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus{width} ;", f"      direction : {direction} ;"]
            lines += liberty_pin(name, direction, scale)[2:-1]
            lines.append("    }")
        else:
            lines += [line[2:] for line in liberty_pin(name, direction, scale)]
    lines += ["  }", "}", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="the slice's plan folder")
    parser.add_argument("--rtl", required=True, help="the slice's top module")
    parser.add_argument("--out", required=True, help="folder for the LEF and the Liberty of each corner")
    args = parser.parse_args()

    die, core, pins = read_plan(Path(args.plan))
    ports = read_ports(args.rtl)
    unplaced = sorted(set(bits(ports)) - {name for name, _, _, _ in pins})
    if unplaced:
        raise SystemExit(f"the slice plan places no pin for {', '.join(unplaced)}")
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    write_lef(folder / "lid_slice.lef", die, core, pins, bits(ports))
    for corner in CORNERS:
        write_liberty(folder / f"lid_slice_{corner}.lib", ports, corner)
    print(f"slice stand-in {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(pins)} pins, "
          f"{SLICE_SHARE:.3f} ns inside the slice at each port")


if __name__ == "__main__":
    main()
