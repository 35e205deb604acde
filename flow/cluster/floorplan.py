#!/usr/bin/env python3
"""Cluster floorplan."""

import argparse
import math
import re
import tomllib
from pathlib import Path

# plan figures, in um
TOP_REGION_WIDTH = 560.0
CHANNEL = 40.0
ROW_MARGIN = 30.0
EAST_MARGIN = 20.0
RECEIVER_INSET = 20.0
SRAM_GAP = 20.0
MACRO_RING = 10.0
LANE_PIN_DEPTH = 2.0
CORE_MARGIN = 10.08
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
PIN_TRACK = 0.42
RECEIVER_PIN_PITCH = 3.36
TOP_METAL2_PITCH = 4.0

# masters
SLICE = "lid_slice"
RECEIVER = "lid_rx_phy"
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Slices k = 0 and 1 read SRAM 0 and sit in the south row, 2 and 3 read
# SRAM 1 in the north row. The north row is mirrored so that every slice
# has its pins by the horizontal channel.
SLICE_SEATS = {0: ("west", "south"), 1: ("east", "south"), 2: ("west", "north"), 3: ("east", "north")}

# Pin groups along the top region, west to east, as (patterns, layer).
# The dose bus takes the eastern half of the top region on both edges.
# The slices' scan ports pass straight through to the slices, so they take
# the east end of the group, those of the east column last.
SLICE_SCAN_PINS = " ".join(f"scan_in[{2 * k}] scan_in[{2 * k + 1}] scan_out[{2 * k}] scan_out[{2 * k + 1}]" for k in (0, 2, 1, 3))
NORTH_WEST_PINS = [("status[*] line_sync clk_core rst_n rx_rst_n test_mode scan_en "
                    "scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_out[8] scan_out[9] scan_out[10] scan_out[11] "
                    + SLICE_SCAN_PINS, "Metal2")]
NORTH_EAST_PINS = [("dose_in[*]", "Metal4")]
SOUTH_WEST_PINS = [("pix_row_start[*] pix_data[*]", "Metal2")]
SOUTH_EAST_PINS = [("dose_out[*]", "Metal4")]
PIN_INSET = 20.0

# Register groups kept by their pins: (name, edge, half of the top region,
# depth from the edge, instance patterns). The dose bus crosses the die
# between its two stages, flop to flop.
PIN_REGIONS = [
    ("dose_north", "north", "east", 80.0, "u_dose_pipe*north_stage*"),
    ("dose_south", "south", "east", 80.0, "u_dose_pipe*dose_out*"),
    ("pixels", "south", "west", 80.0, "u_pix_out*"),
]

# The flops that capture the receiver's outputs, and the rx_clk mux, sit in
# a strip by the receiver's east pins, so their clock branch stays short.
CAPTURE_PINS = r"rx_data\[\d+\]|rx_valid|rx_frame"
CAPTURE_DEPTH = 50.0
CAPTURE_MARGIN = 5.0
CAPTURE_CELLS = "u_rx_frontend*word_data* u_rx_frontend*valid_q* u_rx_frontend*frame_q* u_rx_clock_mux*"

# The link registers that take each receive SRAM's read data sit in a strip
# along that SRAM's pin edge, at most this far from its pins, so that B_DOUT,
# which comes late in the cycle, reaches them on a short wire.
READ_DEPTH = 30.0
READ_CELLS = "u_link_tx*g_port?{index}?*data_word*"

# Power estimate at 117.5 MHz, in W. A slice holds about 8,000 scan flops
# (0.04 pJ of clock and data energy each a cycle), 22,000 gates and two
# history SRAMs (70 pJ an access, 3 accesses in 8 cycles). The cluster's own
# 5,000 cells and its two receive SRAMs, written and read at about 31 million
# words a second each, come to 36 mW. The receiver's share of VDD is a guess.
SUPPLY = 1.2
SLICE_POWER = 0.050
CLUSTER_LOGIC_POWER = 0.036
RECEIVER_CORE_POWER = 0.010
POWER_MARGIN = 1.2

# IR budget: the specification gives the cluster 2.0% of the supply. The
# TopMetal2 straps take 1.5% and leave 0.5% for the vias, TopMetal1 and the
# rails.
STRAP_DROP_SHARE = 0.015
TOP_METAL2_SHEET = 0.0145
STRAP_WIDTH = 16.0

# A TopMetal2 line wider than 5 um needs 5 um of space beside it over a
# parallel run of more than 50 um (the kit's rule TM2.bR), and each VDD strap
# runs beside its VSS strap across the whole die.
STRAP_SPACING = 5.0
VDDA_CURRENT = 0.030

# TopMetal1 in the top region: pairs close enough that every rotated SRAM
# supply band (47 um of VDD! next to its pins) meets a VDD strap.
TOP_METAL1_WIDTH = 4.0
TOP_METAL1_PITCH = 40.0


def lef_macros(paths):
    """{name: (width, height, {pin: [(layer, x1, y1, x2, y2)]})} of the LEF files."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.M | re.S):
                shapes = []
                layer = None
                for line in pin_body.splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        shapes.append((layer, *map(float, words[1:5])))
                pins[pin] = shapes
            macros[name] = (width, height, pins)
    return macros


def snap(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def outline(slice_size):
    """Die, core and the seat of every slice.

    The slices sit flush with the core's south edge and within one site or
    row of its east and north edges, so no row is left in a sliver beside
    them. The die adds the pin margins.
    """
    slice_width, slice_height = slice_size
    west = snap_up(TOP_REGION_WIDTH, SITE_WIDTH)
    east = snap(west + slice_width + CHANNEL, SITE_WIDTH)
    south = snap_up(ROW_MARGIN, math.lcm(378, 48) / 100)
    # The mirrored row keeps its pins on the Metal3 tracks only if its top
    # edge lies on a track, so the channel gives up what that takes.
    north = snap(south + 2 * slice_height + CHANNEL, PIN_TRACK) - slice_height
    core = (snap_up(RECEIVER_INSET, SITE_WIDTH), south,
            snap_up(east + slice_width, SITE_WIDTH), snap_up(north + slice_height - south, ROW_HEIGHT) + south)
    die = (0.0, 0.0, snap_up(core[2] + EAST_MARGIN, SITE_WIDTH), snap_up(core[3] + ROW_MARGIN, 0.42))
    seats = {}
    for index, (column, row) in SLICE_SEATS.items():
        seats[index] = ({"west": west, "east": east}[column], {"south": south, "north": north}[row],
                        "R0" if row == "south" else "MX")
    return die, tuple(round(value, 3) for value in core), seats


def receive_places(die, core, receiver_size, sram_size):
    """Receiver on the west edge at mid-height, its SRAMs standing above and below."""
    receiver_width, receiver_height = receiver_size
    sram_width, sram_height = sram_size
    # The receiver's pins lie on its Metal3 and TopMetal2 tracks, which stay
    # tracks of the die where its origin is on both grids.
    grid = math.lcm(round(100 * RECEIVER_PIN_PITCH), round(100 * TOP_METAL2_PITCH)) / 100
    receiver_y = snap(die[3] / 2 - receiver_height / 2, grid)
    west = core[0]
    receiver = (west, receiver_y, "R0")
    # R90 turns the pin edge, the SRAM's south edge, to face east.
    south = (west, snap(receiver_y - SRAM_GAP - sram_width, 0.42), "R90")
    north = (west, snap(receiver_y + receiver_height + SRAM_GAP, 0.42), "R90")
    halo = (0.0, receiver_y, west, receiver_y + receiver_height)
    return receiver, {0: south, 1: north}, halo


def west_pins(receiver, receiver_pins):
    """Lanes and VDDA: die pins level with the receiver's TopMetal2 pins on its west edge."""
    x, y, _ = receiver
    pins = {}
    for name, shapes in receiver_pins.items():
        if not re.fullmatch(r"lane_[pn]\[\d\]|VDDA", name):
            continue
        west = [shape for shape in shapes if shape[0] == "TopMetal2"]
        if not west:
            raise SystemExit(f"receiver pin {name} has no TopMetal2 shape")
        layer, x1, y1, x2, y2 = min(west, key=lambda shape: shape[1])
        if x1 > 1.0:
            raise SystemExit(f"receiver pin {name} does not reach the receiver's west edge")
        pins[name] = (y + y1, y + y2, x + x2)
    if len(pins) != 9:
        raise SystemExit(f"expected 8 lane pins and VDDA on the receiver, found {sorted(pins)}")
    return pins


def capture_region(receiver, receiver_width, receiver_pins):
    """Strip east of the receiver's ring, as tall as its output pins."""
    x, y, _ = receiver
    spans = [(y + shape[2], y + shape[4]) for name, shapes in receiver_pins.items()
             if re.fullmatch(CAPTURE_PINS, name) for shape in shapes]
    if len(spans) != 34:
        raise SystemExit(f"expected 34 receiver output pins, found {len(spans)}")
    west = x + receiver_width + MACRO_RING
    return (snap_up(west, SITE_WIDTH), snap(min(low for low, _ in spans) - CAPTURE_MARGIN, ROW_HEIGHT / 9),
            snap_up(west + CAPTURE_DEPTH, SITE_WIDTH), snap_up(max(high for _, high in spans) + CAPTURE_MARGIN, ROW_HEIGHT / 9))


def read_regions(srams, sram_size):
    """Strips along the receive SRAMs' pin edges for the registers of their read data."""
    sram_width, sram_height = sram_size
    regions = []
    for index, (x, y, orientation) in sorted(srams.items()):
        if orientation != "R90":
            raise SystemExit(f"receive SRAM {index} is {orientation}; the read strip expects its pins facing east")
        pins = x + sram_height
        box = (snap_up(pins + MACRO_RING, SITE_WIDTH), snap_up(y, ROW_HEIGHT / 9),
               snap(pins + READ_DEPTH, SITE_WIDTH), snap(y + sram_width, ROW_HEIGHT / 9))
        regions.append((f"sram{index}_read", box, READ_CELLS.format(index=index)))
    return regions


def power_plan(die, core, channel_centre):
    """TopMetal2 straps for a drop within the budget from the west ends alone."""
    power = POWER_MARGIN * (4 * SLICE_POWER + CLUSTER_LOGIC_POWER + RECEIVER_CORE_POWER)
    current = power / SUPPLY
    length = die[2] - die[0]
    drop = STRAP_DROP_SHARE * SUPPLY

    # A strap fed from one end under a uniform load drops I R / 2 at the far
    # end, so a net needs a total width of I rho L / (2 dV).
    total_width = current * TOP_METAL2_SHEET * length / (2 * drop)
    straps = math.ceil(total_width / STRAP_WIDTH)
    pitch = snap((core[3] - core[1]) / straps, 4.0)
    straps = math.floor((core[3] - core[1]) / pitch)
    built_drop = current * TOP_METAL2_SHEET * length / (2 * straps * STRAP_WIDTH)

    # One pair of straps lies in the horizontal channel, whose cells have no
    # other feed. The grid counts the offset from the core's south edge to
    # the centre of the first VDD strap.
    offset = (channel_centre - (STRAP_WIDTH + STRAP_SPACING) / 2 - core[1]) % pitch
    return {
        "power_w": power, "current_a": current, "strap_length_um": length,
        "total_width_um": total_width, "straps": straps, "pitch_um": pitch,
        "offset_um": offset, "strap_drop_pct": 100 * built_drop / SUPPLY,
    }


def feed_points(core, power, lanes):
    """West ends of the TopMetal2 straps that reach the die edge, by net.

    A strap level with a lane or VDDA stops east of the receiver's pins and
    is fed through TopMetal1 from its neighbours instead.
    """
    points = {"VDD": [], "VSS": []}
    centre = core[1] + power["offset_um"]
    while centre + STRAP_WIDTH / 2 <= core[3]:
        for net, y in (("VDD", centre), ("VSS", centre + STRAP_WIDTH + STRAP_SPACING)):
            low, high = y - STRAP_WIDTH / 2 - STRAP_SPACING, y + STRAP_WIDTH / 2 + STRAP_SPACING
            if y + STRAP_WIDTH / 2 <= core[3] and not any(y1 < high and low < y2 for y1, y2, _ in lanes.values()):
                points[net].append(("TopMetal2", 1.0, round(y, 3)))
        centre += power["pitch_um"]
    y1, y2, _ = lanes["VDDA"]
    points["VDDA"] = [("TopMetal2", 1.0, round((y1 + y2) / 2, 3))]
    return points


def write_sources(path, points):
    lines = ["# Feed points at the west ends of the TopMetal2 straps, written by floorplan.py"]
    for net, found in points.items():
        values = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in found)
        lines.append(f"sources.{net} = [{values}]")
    Path(path).write_text("\n".join(lines) + "\n")


def check_sources(path, points):
    """Fail where the sign-off configuration names other feed points than the plan."""
    named = tomllib.loads(Path(path).read_text()).get("power", {}).get("sources", {})
    planned = {net: [[layer, x, y] for layer, x, y in found] for net, found in points.items()}
    for net in sorted(set(named) | set(planned)):
        if named.get(net) != planned.get(net):
            raise SystemExit(f"{path} names other {net} feed points than the plan: copy them from power_sources.toml")
    print(f"{path} names the plan's feed points")


def tcl_box(box):
    return "{" + " ".join(f"{value:.3f}" for value in box) + "}"


def write_plan(folder, die, core, seats, receiver, srams, halo, lanes, power, capture, reads):
    folder.mkdir(parents=True, exist_ok=True)
    area = lambda box: " ".join(f"{value:.3f}" for value in box)
    (folder / "outline.mk").write_text(
        "# Cluster outline, written by floorplan.py\n"
        f"export DIE_AREA = {area(die)}\n"
        f"export CORE_AREA = {area(core)}\n")

    lines = ["# Cluster plan, written by floorplan.py", ""]
    lines.append(f"set die_box {tcl_box(die)}")
    lines.append("")
    lines.append("# macros: master, then index and place")
    lines.append(f"set slice_master {SLICE}")
    lines.append("set slice_places {" + " ".join(f"{k} {{{x:.3f} {y:.3f} {o}}}" for k, (x, y, o) in seats.items()) + "}")
    lines.append(f"set sram_master {SRAM}")
    lines.append("set sram_places {" + " ".join(f"{k} {{{x:.3f} {y:.3f} {o}}}" for k, (x, y, o) in srams.items()) + "}")
    lines.append(f"set receiver_master {RECEIVER}")
    lines.append(f"set receiver_place {{{receiver[0]:.3f} {receiver[1]:.3f} {receiver[2]}}}")
    lines.append(f"set receiver_halo {tcl_box(halo)}")
    lines.append(f"set macro_ring {MACRO_RING:.3f}")
    lines.append("")
    lines.append("# pins: edge, span and groups of (patterns layer)")
    top = TOP_REGION_WIDTH
    groups = [
        ("north", (PIN_INSET, top / 2 - PIN_INSET / 2), NORTH_WEST_PINS),
        ("north", (top / 2 + PIN_INSET / 2, top - PIN_INSET), NORTH_EAST_PINS),
        ("south", (PIN_INSET, top / 2 - PIN_INSET / 2), SOUTH_WEST_PINS),
        ("south", (top / 2 + PIN_INSET / 2, top - PIN_INSET), SOUTH_EAST_PINS),
    ]
    lines.append("set pin_groups {")
    for edge, (start, end), entries in groups:
        for patterns, layer in entries:
            lines.append(f"  {{{edge} {start:.3f} {end:.3f} {layer} {{{patterns}}}}}")
    lines.append("}")
    lines.append(f"set lane_pin_depth {LANE_PIN_DEPTH:.3f}")
    lines.append("# register regions by the pins: name, box and instance pattern")
    lines.append("set pin_regions {")
    for name, edge, half, depth, pattern in PIN_REGIONS:
        x1, x2 = (core[0], top / 2) if half == "west" else (top / 2, top - CORE_MARGIN)
        y1, y2 = (core[1], core[1] + depth) if edge == "south" else (core[3] - depth, core[3])
        lines.append(f"  {{{name} {tcl_box((x1, y1, x2, y2))} {{{pattern}}}}}")
    lines.append(f"  {{rx_capture {tcl_box(capture)} {{{CAPTURE_CELLS}}}}}")
    for name, box, pattern in reads:
        lines.append(f"  {{{name} {tcl_box(box)} {{{pattern}}}}}")
    lines.append("}")
    lines.append("# west pins on TopMetal2: name, then {y1 y2 receiver edge x}")
    lines.append("set west_pins {")
    lines += [f"  {{{name}}} {{{y1:.3f} {y2:.3f} {x:.3f}}}" for name, (y1, y2, x) in sorted(lanes.items())]
    lines.append("}")
    lines.append("")
    lines.append("# power grid")
    lines.append(f"set strap_width {STRAP_WIDTH:.3f}")
    lines.append(f"set strap_spacing {STRAP_SPACING:.3f}")
    lines.append(f"set strap_pitch {power['pitch_um']:.3f}")
    lines.append(f"set strap_offset {power['offset_um']:.3f}")
    lines.append(f"set top_metal1_width {TOP_METAL1_WIDTH:.3f}")
    lines.append(f"set top_metal1_pitch {TOP_METAL1_PITCH:.3f}")
    (folder / "plan.tcl").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the slice, receiver and SRAM")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sources", help="sign-off configuration whose feed points must be the plan's")
    args = parser.parse_args()

    macros = lef_macros(args.lef)
    missing = [name for name in (SLICE, RECEIVER, SRAM) if name not in macros]
    if missing:
        raise SystemExit(f"no LEF for {', '.join(missing)}")
    slice_width, slice_height, _ = macros[SLICE]
    receiver_width, receiver_height, receiver_pins = macros[RECEIVER]
    sram_width, sram_height, _ = macros[SRAM]

    die, core, seats = outline((slice_width, slice_height))
    receiver, srams, halo = receive_places(die, core, (receiver_width, receiver_height), (sram_width, sram_height))
    if srams[0][1] < core[1] or srams[1][1] + sram_width > core[3]:
        raise SystemExit("the receive SRAMs do not fit above and below the receiver")
    lanes = west_pins(receiver, receiver_pins)
    power = power_plan(die, core, (seats[0][1] + slice_height + seats[2][1]) / 2)
    capture = capture_region(receiver, receiver_width, receiver_pins)
    reads = read_regions(srams, (sram_width, sram_height))
    write_plan(Path(args.out), die, core, seats, receiver, srams, halo, lanes, power, capture, reads)
    points = feed_points(core, power, lanes)
    write_sources(Path(args.out) / "power_sources.toml", points)
    if args.sources:
        check_sources(args.sources, points)

    print(f"die {die[2]:.2f} x {die[3]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"channels {seats[1][0] - seats[0][0] - slice_width:.2f} and {seats[2][1] - seats[0][1] - slice_height:.2f} um, slices {slice_width:.2f} x {slice_height:.2f} um")
    for index, (x, y, orientation) in seats.items():
        print(f"slice {index} at ({x:.2f}, {y:.2f}) {orientation}")
    print(f"receiver at ({receiver[0]:.2f}, {receiver[1]:.2f}), SRAMs at y = {srams[0][1]:.2f} and {srams[1][1]:.2f}")
    print(f"receiver capture flops in ({capture[0]:.2f}, {capture[1]:.2f}) to ({capture[2]:.2f}, {capture[3]:.2f})")
    for name, box, _ in reads:
        print(f"{name} registers in ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})")
    print(f"power {power['power_w'] * 1000:.0f} mW, {power['current_a'] * 1000:.0f} mA over {power['strap_length_um']:.0f} um: "
          f"{power['total_width_um']:.0f} um of TopMetal2 a net, {power['straps']} straps of {STRAP_WIDTH:.0f} um "
          f"at a {power['pitch_um']:.0f} um pitch, {power['strap_drop_pct']:.2f}% in the straps")
    print(f"feed points: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS straps reach the west edge")
    # VDDA runs on a strap as tall as the receiver's pin.
    y1, y2, x2 = lanes["VDDA"]
    vdda_drop = VDDA_CURRENT * TOP_METAL2_SHEET * x2 / (y2 - y1)
    print(f"VDDA {VDDA_CURRENT * 1000:.0f} mA over {x2:.0f} um of a {y2 - y1:.0f} um strap: {100 * vdda_drop / SUPPLY:.3f}%")


if __name__ == "__main__":
    main()
