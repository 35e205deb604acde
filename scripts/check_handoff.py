#!/usr/bin/env python3
"""Hand-off folder read as the chip team reads it."""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLUSTER = "lid_cluster"
SLICE = "lid_slice"
RECEIVER = "lid_rx_phy"
CLUSTER_SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SLICE_SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SLICE_INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
PERIOD_NS = 8.5106

# small top: a chip flop into and out of each macro
TOP = """module handoff_top (clk, rst_n, d, q_cluster, q_slice, q_receiver);
  input clk;
  input rst_n;
  input d;
  output q_cluster;
  output q_slice;
  output q_receiver;
  wire [127:0] dose;
  wire [31:0] pixels;
  wire [31:0] link;
  wire [7:0] slice_pixels;
  wire [3:0] lanes;
  wire [31:0] words;
  wire rx_clk;
  sg13g2_dfrbpq_1 launch_cluster (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(dose[0]));
  lid_cluster u_cluster (.clk_core(clk), .rst_n(rst_n), .rx_rst_n(rst_n), .dose_in(dose), .pix_data(pixels));
  sg13g2_dfrbpq_1 capture_cluster (.CLK(clk), .D(pixels[0]), .RESET_B(rst_n), .Q(q_cluster));
  sg13g2_dfrbpq_1 launch_slice (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(link[0]));
  lid_slice u_slice (.clk_core(clk), .rst_n(rst_n), .link_data(link), .pix_data(slice_pixels));
  sg13g2_dfrbpq_1 capture_slice (.CLK(clk), .D(slice_pixels[0]), .RESET_B(rst_n), .Q(q_slice));
  sg13g2_dfrbpq_1 launch_receiver (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(lanes[0]));
  lid_rx_phy u_receiver (.clk_core(clk), .lane_en(lanes), .rx_clk(rx_clk), .rx_data(words));
  sg13g2_dfrbpq_1 capture_receiver (.CLK(rx_clk), .D(words[0]), .RESET_B(rst_n), .Q(q_receiver));
endmodule
"""
TOP_PINS = ["u_cluster/dose_in[0]", "u_cluster/pix_data[0]", "u_slice/link_data[0]", "u_slice/pix_data[0]",
            "u_receiver/lane_en[0]", "u_receiver/rx_data[0]"]


def say(text=""):
    print(text, flush=True)


def session(command, script, environment, log):
    full = dict(os.environ)
    full.update(environment)
    with open(log, "w") as output:
        subprocess.run(shlex.split(command) + [str(script)], stdout=output, stderr=subprocess.STDOUT, env=full,
                       cwd=log.parent)
    return log.read_text()


def lines_with(text, *starts):
    return [line for line in text.splitlines() if line.startswith(starts)]


def lef_signals(path, cell):
    sys.path.insert(0, str(ROOT / "scripts"))
    from check_abstract import SUPPLY_USES, read_lef
    macro = read_lef(path, cell)
    return {name for name, pin in macro["pins"].items() if pin["use"] not in SUPPLY_USES}, macro["size"]


def structures(path):
    """How often the stream defines each cell name."""
    data = path.read_bytes()
    defined = {}
    position = 0
    while position + 4 <= len(data):
        length, kind = data[position] << 8 | data[position + 1], data[position + 2]
        if length < 4 or length % 2:
            raise ValueError(f"record at byte {position} does not parse")
        if kind == 0x06:
            name = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
            defined[name] = defined.get(name, 0) + 1
        if kind == 0x04:
            return defined
        position += length
    raise ValueError("the stream ends before its end-of-library record")


def drawing(layout, cell, rename=None):
    """Each shape and instance of one cell, counted. Texts count by string and
    place, since the kit's memories set the alignment of some labels differently."""
    found = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            if shape.is_text():
                found[(info.layer, info.datatype, shape.text_string, str(shape.text_trans))] += 1
            else:
                found[(info.layer, info.datatype, str(shape))] += 1
    for instance in cell.each_inst():
        name = rename(instance.cell.name) if rename else instance.cell.name
        found[(name, str(instance.cplx_trans), str(instance.a), str(instance.b), instance.na, instance.nb)] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the hand-off folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    parser.add_argument("--yosys", default="yosys -q")
    args = parser.parse_args()
    folder = Path(args.folder).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    flow = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
    failed = []

    # checksums and file list
    sums = folder / "SHA256SUMS"
    if not sums.is_file():
        say(f"FAIL {sums}: missing")
        return 1
    listed = {}
    for number, line in enumerate(sums.read_text().splitlines(), 1):
        match = re.match(r"^([0-9a-f]{64})  (\S+)$", line)
        if not match:
            failed.append(f"SHA256SUMS line {number} does not parse")
            continue
        listed[match.group(2)] = match.group(1)
    present = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file()}
    for name, digest in listed.items():
        if name not in present:
            failed.append(f"{name}: listed but missing")
        elif hashlib.sha256((folder / name).read_bytes()).hexdigest() != digest:
            failed.append(f"{name}: checksum differs")
    unlisted = sorted(present - set(listed) - {"SHA256SUMS", "sources.txt"})
    if unlisted:
        failed.append(f"files without a checksum: {' '.join(unlisted)}")
    say(f"checksums: {len(listed)} files listed, {len(present)} present")

    def need(name):
        path = folder / name
        if not path.is_file():
            failed.append(f"{name}: missing")
        return path

    lefs = {CLUSTER: need(f"cluster/{CLUSTER}.lef"), SLICE: need(f"slice/{SLICE}.lef"),
            RECEIVER: need(f"receiver/{RECEIVER}.lef")}
    if failed:
        for problem in failed:
            say(f"FAIL {problem}")
        return 1

    # abstracts and timing views in a small top, one corner a session
    signals = {name: lef_signals(path, name) for name, path in lefs.items()}
    top = work / "handoff_top.v"
    top.write_text(TOP)
    for corner, name in CORNERS.items():
        libraries = [flow / f"lib/sg13g2_stdcell_{name}.lib", need(f"cluster/{CLUSTER}_{name}.lib"),
                     need(f"slice/{SLICE}_{name}.lib"), need(f"receiver/{RECEIVER}_{name}.lib")]
        log = work / f"abstract_{corner}.log"
        text = session(args.openroad, ROOT / "scripts/handoff_abstract.tcl", {
            "HANDOFF_LEFS": " ".join(str(path) for path in
                                     [flow / "lef/sg13g2_tech.lef", flow / "lef/sg13g2_stdcell.lef", *lefs.values()]),
            "HANDOFF_MACROS": " ".join(lefs),
            "HANDOFF_LIBERTY": " ".join(str(path) for path in libraries),
            "HANDOFF_TOP_NETLIST": str(top),
            "HANDOFF_PERIOD": str(PERIOD_NS),
            "HANDOFF_PINS": " ".join(TOP_PINS),
        }, log)
        say(f"== abstracts and {corner} views in a small top (openroad, log {log})")
        for line in lines_with(text, "macro ", "liberty ", "linked ", "path ", "[ERROR", "Error"):
            say(f"  {line}")
        if "abstract session finished" not in text:
            failed.append(f"the {corner} abstract session did not finish")
            continue
        for line in lines_with(text, "path "):
            if line.endswith("none"):
                failed.append(f"{corner}: {line}")
        for name, (pins, size) in signals.items():
            macro = re.search(rf"^macro {name}: ([\d.]+) x ([\d.]+) um, (\d+) signal pins", text, re.M)
            if not macro or int(macro.group(3)) != len(pins) or \
                    (float(macro.group(1)), float(macro.group(2))) != size:
                failed.append(f"{corner}: OpenROAD holds {name} otherwise than its LEF says")

    # netlists with parasitics and resolved constraints
    cases = [("slow", "func"), ("typ", "func"), ("fast", "func"), ("slow", "shift")]
    for corner, mode in cases:
        name = CORNERS[corner]
        libraries = [flow / f"lib/sg13g2_stdcell_{name}.lib", sram / f"lib/{CLUSTER_SRAM}_{SRAM_CORNERS[corner]}.lib",
                     sram / f"lib/{SLICE_SRAM}_{SRAM_CORNERS[corner]}.lib", need(f"receiver/{RECEIVER}_{name}.lib")]
        for level, top_name, netlists, spef, block_spef, sdc in (
                ("cluster", CLUSTER, [need(f"slice/{SLICE}.v"), need(f"cluster/{CLUSTER}.v")],
                 need(f"cluster/{CLUSTER}_{name}.spef"), need(f"slice/{SLICE}_{name}.spef"),
                 need(f"cluster/{CLUSTER}_{mode}.sdc")),
                ("slice", SLICE, [need(f"slice/{SLICE}.v")], need(f"slice/{SLICE}_{name}.spef"), None,
                 need(f"slice/{SLICE}_{mode}.sdc"))):
            if level == "slice" and corner == "typ":
                continue
            log = work / f"netlist_{level}_{mode}_{corner}.log"
            text = session(args.sta, ROOT / "scripts/handoff_netlist.tcl", {
                "HANDOFF_LIBERTY": " ".join(str(path) for path in libraries),
                "HANDOFF_NETLISTS": " ".join(str(path) for path in netlists),
                "HANDOFF_TOP": top_name,
                "HANDOFF_SPEF": str(spef),
                "HANDOFF_BLOCK_SPEF": str(block_spef or ""),
                "HANDOFF_BLOCK_INSTANCES": " ".join(SLICE_INSTANCES) if block_spef else "",
                "HANDOFF_SDC": str(sdc),
                "HANDOFF_REPORT": str(work / f"netlist_{level}_{mode}_{corner}.rpt"),
            }, log)
            say(f"== {level} netlist, {corner} parasitics, {mode} constraints (sta, log {log})")
            for line in lines_with(text, "linked ", "unannotated ", "worst slack", "Error", "[ERROR"):
                say(f"  {line}")
            slacks = re.findall(r"^worst slack (\S+)", text, re.M)
            unannotated = re.search(r"^unannotated drivers on timed paths: (\d+)", text, re.M)
            if "netlist session finished" not in text or len(slacks) != 2 or not unannotated:
                failed.append(f"the {level} {mode} {corner} netlist session did not finish")
            elif int(unannotated.group(1)):
                failed.append(f"{level} {mode} {corner}: {unannotated.group(1)} drivers on timed paths lack parasitics")
            if re.search(r"^(Warning|\[WARNING).*(not found|matches nothing)", text, re.M):
                failed.append(f"{level} {mode} {corner}: a constraint matches nothing")

    # receiver stub against the receiver's abstract
    stub = need(f"receiver/{RECEIVER}.sv")
    described = work / "receiver_stub.json"
    result = subprocess.run(shlex.split(args.yosys) + ["-p", f"read_verilog -sv {stub}; hierarchy -top {RECEIVER}; "
                                                       f"write_json {described}"], capture_output=True, text=True)
    say("== receiver stub (yosys)")
    if result.returncode or not described.is_file():
        failed.append(f"yosys does not read {stub}: {result.stderr.strip()[:200]}")
    else:
        ports = json.loads(described.read_text())["modules"][RECEIVER]["ports"]
        bits = {f"{name}[{index}]" if len(port["bits"]) > 1 else name
                for name, port in ports.items() for index in range(len(port["bits"]))}
        say(f"  {len(bits)} port bits in the stub, {len(signals[RECEIVER][0])} signal pins in the abstract")
        if bits != signals[RECEIVER][0]:
            different = sorted(bits ^ signals[RECEIVER][0])
            failed.append(f"the receiver stub and abstract differ in {' '.join(different[:6])}")

    # GDS
    import klayout.db as db
    expected = {f"cluster/{CLUSTER}.gds": (CLUSTER, {SLICE: 4, CLUSTER_SRAM: 2, RECEIVER: 1}),
                f"slice/{SLICE}.gds": (SLICE, {SLICE_SRAM: 2})}
    layouts = {}
    for name, (top_cell, children) in expected.items():
        layout = db.Layout()
        layout.read(str(need(name)))
        layouts[name] = layout
        say(f"== {name} (klayout)")
        tops = [cell.name for cell in layout.top_cells()]
        say(f"  top cells: {' '.join(tops)}")
        if tops != [top_cell]:
            failed.append(f"{name}: the top cell is not {top_cell} alone")
            continue
        totals = {}

        # count shapes through the hierarchy, each cell once
        def total(cell, index):
            key = (cell.cell_index(), index)
            if key not in totals:
                totals[key] = cell.shapes(index).size() + sum(
                    instance.size() * total(instance.cell, index) for instance in cell.each_inst())
            return totals[key]

        for child, number in children.items():
            cell = layout.cell(child)
            placed = sum(instance.size() for instance in layout.cell(top_cell).each_inst()
                         if instance.cell.name == child)
            shapes = 0 if cell is None else sum(total(cell, index) for index in layout.layer_indexes())
            say(f"  {child}: {placed} placed, {shapes} shapes inside")
            if placed != number:
                failed.append(f"{name}: {child} is placed {placed} times, not {number}")
            if child == RECEIVER and (cell is None or shapes or cell.child_cells()):
                failed.append(f"{name}: {RECEIVER} is not an empty named cell")
            if child != RECEIVER and not shapes:
                failed.append(f"{name}: {child} is empty")
        box = layout.cell(top_cell).dbbox()
        say(f"  bounding box {box.width():.2f} x {box.height():.2f} um")

    # every cell defined once in each GDS
    for name in expected:
        try:
            defined = structures(folder / name)
        except ValueError as error:
            failed.append(f"{name}: {error}")
            continue
        twice = sorted(cell for cell, count in defined.items() if count > 1)
        say(f"{name}: {len(defined)} cells defined, {len(twice)} of them more than once")
        if twice:
            failed.append(f"{name} defines {len(twice)} cells more than once: {' '.join(twice[:5])}")

    # kit cells drawn as in the kit's own GDS
    kit_gds = [flow / "gds/sg13g2_stdcell.gds", sram / f"gds/{CLUSTER_SRAM}.gds", flow / f"gds/{SLICE_SRAM}.gds"]
    kit = {}
    for path in kit_gds:
        if not path.is_file():
            failed.append(f"the kit's {path} is missing")
            continue
        library = db.Layout()
        library.read(str(path))
        for cell in library.each_cell():
            kit.setdefault(cell.name, []).append(drawing(library, cell))
    say(f"the kit's GDS: {len(kit)} cells in {len(kit_gds)} files")
    for name, layout in layouts.items():
        doubled, differ = [], []
        cells = [cell for cell in layout.each_cell() if cell.name in kit]
        for cell in cells:
            found = drawing(layout, cell)
            if found in kit[cell.name]:
                continue
            if any(not own - found for own in kit[cell.name]):
                doubled.append(cell.name)
            else:
                differ.append(cell.name)
        say(f"{name}: {len(cells)} kit cells, {len(doubled)} hold shapes more often than the kit's, "
            f"{len(differ)} drawn otherwise")
        if doubled:
            failed.append(f"{name}: {len(doubled)} kit cells hold some shapes more often than the kit's own, "
                          f"among them {' '.join(sorted(doubled)[:5])}")
        if differ:
            failed.append(f"{name}: {len(differ)} kit cells are drawn otherwise than in the kit: "
                          f"{' '.join(sorted(differ)[:5])}")

    # the slice's own cells drawn alike in the cluster GDS
    # The cluster's merge takes the slice's own cells other than its top under
    # the slice's name as a prefix, so that they never join the cluster's vias.
    cluster, block = (layouts.get(name) for name in expected)
    if cluster and block:
        def counterpart(name):
            if name == SLICE or name in kit or cluster.cell(f"{SLICE}_{name}") is None:
                return name
            return f"{SLICE}_{name}"

        owned = [cell for cell in block.each_cell() if cell.name not in kit]
        doubled, differ = [], []
        for own in owned:
            placed = cluster.cell(counterpart(own.name))
            if placed is None:
                differ.append(own.name)
                continue
            ours, theirs = drawing(block, own, counterpart), drawing(cluster, placed)
            if ours == theirs:
                continue
            (differ if ours - theirs else doubled).append(own.name)
        say(f"the slice GDS's {len(owned)} own cells: {len(doubled)} hold shapes more often in the cluster GDS, "
            f"{len(differ)} drawn otherwise")
        if doubled:
            failed.append(f"the cluster GDS holds some shapes of {len(doubled)} slice cells more than once: "
                          f"{' '.join(sorted(doubled)[:5])}")
        if differ:
            failed.append(f"the cluster GDS draws {len(differ)} cells otherwise than the slice GDS: "
                          f"{' '.join(sorted(differ)[:5])}")

    for problem in failed:
        say(f"FAIL {problem}")
    say(f"{len(failed)} hand-off checks failed" if failed else "every hand-off file was read as the chip team reads it")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
