#!/usr/bin/env python3
# Parasitics of a level with its metal fill

import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

from kit_layers import LayerMapError, by_purpose, layer_map

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "fill_parasitics.tcl"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SHOWN_NETS = 5


def say(text=""):
    print(text, flush=True)


def fail(text):
    say(f"FAIL fill parasitics: {text}")
    sys.exit(1)


# Sign-off's extraction
# The rule file and the cut resistances are read from the parasitics script
# of the sign-off run, so that both extractions stay alike.
def signoff_extraction(run):
    script = run / "parasitics" / f"{CORNERS[0]}.tcl"
    if not script.is_file():
        fail(f"{script} is missing")
    text = script.read_text()
    rules = re.search(r'^set\s+\S*rules\s+"([^"]+)"', text, re.M)
    cuts = re.search(r"^set\s+\S*cuts\s+\[list\s+([^\]]*)\]", text, re.M)
    if not rules or not cuts:
        fail(f"{script} names no rule file or no cut resistances")
    cut_values = re.findall(r'"([^"]*)"', cuts.group(1))
    if not cut_values or len(cut_values) % 2:
        fail(f"{script}: the cut resistances do not parse")
    return Path(rules.group(1)), cut_values


def spef_scale(path):
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                factor = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper())
                if factor is None:
                    fail(f"{path}: capacitance unit {words[2]} is not known")
                return float(words[1]) * factor
            if line.startswith("*D_NET"):
                break
    fail(f"{path} has no *C_UNIT")


# total capacitance of every net in pF
def net_capacitance(path):
    names = {}
    totals = {}
    scale = spef_scale(path)
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                _, net, total = line.split()[:3]
                totals[names.get(net, net)] = float(total) * scale
            elif in_map and re.match(r"\*\d+\s", line):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip().replace("\\", "")
    return totals


# Fill shapes
def fill_layers(path):
    """GDS layer and datatype of each metal's fill in the kit's layer properties."""
    try:
        sources = by_purpose(layer_map(path), "filler")
    except LayerMapError as error:
        fail(str(error))
    missing = [metal for metal in METALS if metal not in sources]
    if missing:
        fail(f"{path} gives no fill layer for {', '.join(missing)}")
    return {metal: sources[metal] for metal in METALS}, set(sources.values())


def read_fill(gds, top, layers, shapes_path):
    """Write the fill rectangles of the top cell in microns, and count them by layer."""
    # The extraction without fill runs without KLayout's module.
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell(top)
    if cell is None:
        fail(f"{gds} has no cell {top}")
    counts = {}
    read = 0
    with open(shapes_path, "w") as shapes:
        shapes.write(f"# fill of {top} in {gds}, rectangles in microns\n")
        for metal, (number, datatype) in layers.items():
            counts[metal] = 0
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            for shape in cell.shapes(index).each():
                if shape.is_box():
                    boxes = [shape.dbox]
                elif shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                    polygon = shape.dpolygon
                    if not polygon.is_rectilinear():
                        fail(f"{gds}: a {metal} fill shape at {polygon.bbox()} is not rectilinear")
                    # Split a rectilinear shape into rectangles, each of which the
                    # database holds as a box of its own.
                    pieces = shape.polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)
                    boxes = [piece.bbox().to_dtype(layout.dbu) for piece in pieces]
                else:
                    continue
                read += 1
                for box in boxes:
                    shapes.write(f"{metal} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}\n")
                    counts[metal] += 1
    return counts, read, cell.dbbox()


def signed_layout(run, top):
    """The GDS that sign-off judged, checked against the digest in its report."""
    report = run / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    inputs = json.loads(report.read_text()).get("inputs", {})
    found = [(name, digest) for name, digest in inputs.items() if name.endswith(f"/{top}.gds")]
    if len(found) != 1:
        fail(f"{report} names {len(found)} GDS files of {top}, expected one")
    name, digest = found[0]
    path = Path(name) if Path(name).is_absolute() else ROOT / name
    if not path.is_file():
        fail(f"{path}, which sign-off judged, is missing")
    hasher = hashlib.sha256()
    with open(path, "rb") as gds:
        for block in iter(lambda: gds.read(1 << 20), b""):
            hasher.update(block)
    if hasher.hexdigest() != digest:
        fail(f"{path} has changed since the sign-off run judged it")
    return path


def same_layout(filled, signed, top, fill_sources):
    """Problems where the filled GDS's top cell differs from the signed one other than by fill."""
    import klayout.db as db

    contents = []
    for path in (filled, signed):
        layout = db.Layout()
        layout.read(str(path))
        cell = layout.cell(top)
        if cell is None:
            fail(f"{path} has no cell {top}")
        shapes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) not in fill_sources and not cell.shapes(index).is_empty():
                shapes[(info.layer, info.datatype)] = cell.shapes(index).size()
        instances = sorted(f"{instance.cell.name} {instance.dcplx_trans}" for instance in cell.each_inst())
        contents.append((shapes, instances))
    problems = []
    (filled_shapes, filled_instances), (signed_shapes, signed_instances) = contents
    for key in sorted(set(filled_shapes) | set(signed_shapes)):
        if filled_shapes.get(key, 0) != signed_shapes.get(key, 0):
            problems.append(f"{key[0]}/{key[1]}: {filled_shapes.get(key, 0)} shapes in {top} with fill, "
                            f"{signed_shapes.get(key, 0)} in the signed layout")
    if filled_instances != signed_instances:
        problems.append(f"{top} places other cells with fill ({len(filled_instances)}) than in the signed layout "
                        f"({len(signed_instances)})")
    return problems


# Extraction session
def run_session(command, environment, log_path):
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment, cwd=log_path.parent)
        for line in process.stdout:
            log.write(line)
            if re.match(r"(read |added |fill |\[INFO RCX-04(36|42|45)\]|Error|\[ERROR)", line):
                say(f"  {line.rstrip()}")
        process.wait()
    say(f"extraction session ended after {time.time() - started:.0f} s with exit {process.returncode}")
    return process.returncode


def write_corners(raw, run, out):
    """Write each corner's SPEF with sign-off's capacitance scale in its header."""
    text = raw.read_text()
    header = re.search(r"^\*C_UNIT\s+(\S+)\s+(\S+)\s*$", text, re.M)
    if not header or float(header.group(1)) != 1.0 or header.group(2).upper() != "PF":
        fail(f"{raw} does not give capacitance in 1 PF units")
    written = {}
    for corner in CORNERS:
        reference = run / "parasitics" / f"{corner}.spef"
        scale = spef_scale(reference)
        target = out / "parasitics" / f"{corner}.spef"
        target.write_text(text[:header.start()] + f"*C_UNIT {scale:g} PF" + text[header.end():])
        written[corner] = (target, reference, scale)
        say(f"wrote {target} with *C_UNIT {scale:g} PF, as {reference.name} of the sign-off run")
    return written


def main():
    parser = argparse.ArgumentParser(description="Extract a level with its metal fill as grounded metal")
    parser.add_argument("--run", required=True, help="the level's sign-off run folder")
    parser.add_argument("--top", required=True, help="the level's top cell and module")
    parser.add_argument("--gds", help="the level's GDS with its fill")
    parser.add_argument("--layers", default=",".join(METALS[:-1]),
                        help="metals on which the level must carry fill, comma separated")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--tool", required=True, help="command line of the extraction tool, without the script")
    parser.add_argument("--out", required=True, help="folder laid out like a sign-off run")
    parser.add_argument("--without-fill", action="store_true",
                        help="extract the database as it is and compare every net with sign-off's extraction")
    parser.add_argument("--unfilled-gds",
                        help="the GDS that the run's database was streamed to, for a run that judged no GDS "
                             "(sign-off's extraction alone); the activity is then not copied")
    parser.add_argument("--skip-insertion", action="store_true",
                        help="read the fill but leave it out of the database; the shape count then fails")
    options = parser.parse_args()

    def absolute(path):
        path = Path(path)
        return path if path.is_absolute() else ROOT / path

    run = absolute(options.run)
    out = absolute(options.out)
    gds = absolute(options.gds) if options.gds else None
    required = [metal.strip() for metal in options.layers.split(",") if metal.strip()]
    unknown = [metal for metal in required if metal not in METALS]
    if unknown:
        fail(f"--layers names {', '.join(unknown)}, which carry no metal fill")
    if not options.without_fill and gds is None:
        fail("give the filled GDS with --gds, or extract --without-fill")
    if options.without_fill and options.skip_insertion:
        fail("--skip-insertion tests the fill count, which --without-fill leaves out")
    say(f"{options.top}: sign-off run {run}")
    say(f"fill: {'none, the layout as sign-off extracts it' if options.without_fill else gds}")

    # inputs
    odb = run / "layout" / "final.odb"
    netlist = run / "layout" / "final.v"
    activity = run / "activity" / "activity.tcl"
    needed = [SCRIPT, odb, netlist] + ([] if options.unfilled_gds else [activity]) + [run / "parasitics" / f"{corner}.spef" for corner in CORNERS]
    if not options.without_fill:
        needed += [gds, absolute(options.layer_properties)]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        for path in missing:
            say(f"missing: {path}")
        fail(f"{len(missing)} input files are missing")
    rules, cuts = signoff_extraction(run)
    if not rules.is_file():
        fail(f"the rule file {rules} is missing")
    say(f"rules {rules}")
    say(f"cut resistances {' '.join(cuts)}")

    # folder like a sign-off run
    if out.exists():
        shutil.rmtree(out)
    for folder in ("layout", "parasitics", "activity", "fill"):
        (out / folder).mkdir(parents=True)
    shutil.copy2(netlist, out / "layout" / "final.v")
    if not options.unfilled_gds:
        shutil.copy2(activity, out / "activity" / "activity.tcl")

    # fill of the level's top cell
    shapes = out / "fill" / "shapes.txt"
    expected = out / "fill" / "layout_counts.tsv"
    layout_counts = {}
    if not options.without_fill:
        layers, fill_sources = fill_layers(absolute(options.layer_properties))

        # The fill must stand on the layout that sign-off judged.
        signed = absolute(options.unfilled_gds) if options.unfilled_gds else signed_layout(run, options.top)
        if not signed.is_file():
            fail(f"{signed} is missing")
        say(f"comparing {gds.name} with {signed}, which sign-off judged, other than by fill")
        started = time.time()
        differences = same_layout(gds, signed, options.top, fill_sources)
        for difference in differences[:SHOWN_NETS]:
            say(f"  {difference}")
        if differences:
            fail(f"{gds} is not the signed layout with fill added ({len(differences)} differences)")
        say(f"the top cell equals the signed one but for its fill ({time.time() - started:.0f} s)")
        say("reading fill: " + ", ".join(f"{metal} {number}/{datatype}"
                                         for metal, (number, datatype) in layers.items()))
        started = time.time()
        layout_counts, read, box = read_fill(gds, options.top, layers, shapes)
        say(f"read {read} fill shapes, {sum(layout_counts.values())} rectangles, from {options.top} in "
            f"{time.time() - started:.0f} s; cell extent {box}")
        expected.write_text("".join(f"{metal}\t{count}\n" for metal, count in layout_counts.items()))

    # extract
    environment = {
        "FILL_ODB": str(odb),
        "FILL_CUTS": " ".join(cuts),
        "FILL_RULES": str(rules),
        "FILL_INSERT": "0" if options.without_fill or options.skip_insertion else "1",
        "FILL_SHAPES": str(shapes) if not options.without_fill else "",
        "FILL_EXPECTED": str(expected) if not options.without_fill else "",
        "FILL_COUNTS": str(out / "fill" / "database_counts.tsv"),
        "FILL_OUT_ODB": str(out / "layout" / "final.odb"),
        "FILL_NETLIST": str(out / "layout" / "final_all.v"),
        "FILL_SPEF": str(out / "parasitics" / "extracted.spef"),
    }
    session_environment = dict(os.environ)
    session_environment.update(environment)
    if options.skip_insertion:
        say("fill insertion is skipped on request, so the shape count must fail")
    inserted = environment["FILL_INSERT"] == "1"
    say(f"extracting {odb.name} with {'the fill as grounded metal' if inserted else 'no fill'}")
    code = run_session(shlex.split(options.tool) + [str(SCRIPT)], session_environment, out / "fill" / "extract.log")

    # compare the fill in the database with the layout's
    problems = []
    database_counts = {}
    counts_file = Path(environment["FILL_COUNTS"])
    if counts_file.is_file():
        for line in counts_file.read_text().splitlines():
            metal, count = line.split("\t")
            database_counts[metal] = int(count)
    if not options.without_fill:
        say()
        say(f"{'layer':<12}{'in the GDS':>12}{'in the database':>18}  verdict")
        for metal in METALS:
            in_layout = layout_counts.get(metal, 0)
            in_database = database_counts.get(metal)
            verdict = "ok"
            if in_database is None:
                verdict = "not counted"
            elif in_database != in_layout:
                verdict = "differs"
            elif metal in required and in_layout == 0:
                verdict = "no fill"
            if verdict != "ok":
                problems.append(f"{metal}: {in_layout} fill shapes in the GDS, "
                                f"{in_database if in_database is not None else 'none counted'} in the database")
            say(f"{metal:<12}{in_layout:>12}{in_database if in_database is not None else '-':>18}  {verdict}")
        if not sum(layout_counts.values()):
            problems.append(f"{gds} holds no metal fill in {options.top}")
        if not sum(database_counts.values()):
            problems.append("the database holds no fill shape")
    elif sum(database_counts.values()):
        problems.append(f"the sign-off database already holds {sum(database_counts.values())} fill shapes")
    if code:
        problems.append(f"the extraction session ended with exit {code} (see {out / 'fill' / 'extract.log'})")
    raw = Path(environment["FILL_SPEF"])
    if not problems and not raw.is_file():
        problems.append("the extraction wrote no SPEF")
    if not problems and not Path(environment["FILL_NETLIST"]).is_file():
        problems.append("the session wrote no netlist of every instance")
    if problems:
        for problem in problems:
            say(f"problem: {problem}")
        fail(f"{len(problems)} problem{'s' if len(problems) > 1 else ''}")

    # corners and comparison with sign-off's extraction
    say()
    written = write_corners(raw, run, out)
    raw.unlink()
    summary = {"top": options.top, "run": str(run), "gds": str(gds) if gds else None,
               "rules": str(rules), "cuts": cuts, "fill_shapes": layout_counts, "corners": {}}
    for corner, (target, reference, scale) in written.items():
        ours = net_capacitance(target)
        theirs = net_capacitance(reference)
        if set(ours) != set(theirs):
            only_ours = sorted(set(ours) - set(theirs))[:SHOWN_NETS]
            only_theirs = sorted(set(theirs) - set(ours))[:SHOWN_NETS]
            fail(f"{corner}: the nets differ from sign-off's (only here: {only_ours}, only there: {only_theirs})")
        changes = sorted(((ours[net] - theirs[net], net) for net in ours), reverse=True)
        total_ours = sum(ours.values())
        total_theirs = sum(theirs.values())
        summary["corners"][corner] = {"nets": len(ours), "wire_pf": total_ours, "signoff_wire_pf": total_theirs,
                                      "largest_rise_pf": changes[0][0], "largest_fall_pf": -changes[-1][0]}
        say(f"{corner}: {len(ours)} nets, {total_ours:.4f} pF of wire against sign-off's {total_theirs:.4f} pF "
            f"({100 * (total_ours / total_theirs - 1):+.2f}%)")
        if options.without_fill:
            # A SPEF value carries six significant digits.
            off = [(abs(change), net) for change, net in changes
                   if abs(change) > max(1e-6, 1e-5 * max(ours[net], theirs[net]))]
            summary["corners"][corner]["nets_off"] = len(off)
            say(f"  largest difference of one net {max(abs(changes[0][0]), abs(changes[-1][0])):.2e} pF, "
                f"{len(off)} nets beyond rounding")
            for change, net in sorted(off, reverse=True)[:SHOWN_NETS]:
                say(f"  {net}: {ours[net]:.6f} pF here, {theirs[net]:.6f} pF in sign-off's")
            if off:
                problems.append(f"{corner}: {len(off)} nets differ from sign-off's extraction")
        else:
            for change, net in changes[:SHOWN_NETS]:
                say(f"  {net}: {theirs[net]:.5f} to {ours[net]:.5f} pF ({change * 1e3:+.2f} fF)")
            falls = [(change, net) for change, net in changes if change < 0]
            if falls:
                change, net = falls[-1]
                say(f"  {len(falls)} nets lose capacitance, most {net}: {theirs[net]:.5f} to {ours[net]:.5f} pF")
    (out / "fill" / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    if problems:
        for problem in problems:
            say(f"problem: {problem}")
        fail(f"{len(problems)} problem{'s' if len(problems) > 1 else ''}")
    if options.without_fill:
        say(f"PASS fill parasitics: the extraction without fill equals sign-off's net by net, in {out}")
    else:
        say(f"PASS fill parasitics: {sum(layout_counts.values())} fill shapes of {options.top} extracted as grounded "
            f"metal, in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
