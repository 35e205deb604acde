#!/usr/bin/env python3
# Flat timing of the cluster and its slices

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
TOP = "lid_cluster"
BLOCK = "lid_slice"
BLOCK_INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
RECEIVER_OUTPUTS = "u_rx_phy/rx_data* u_rx_phy/rx_valid u_rx_phy/rx_frame"
RECEIVER_INPUTS = "u_rx_phy/lane_en* u_rx_phy/rx_reset"
MODES = {"func": "constraints/cluster_func.sdc", "shift": "constraints/cluster_shift.sdc"}
CLOCKS = ["clk_core", "rx_clk"]
EARLY_LAUNCH_NS = 0.8
SHOWN_PATHS = 5

# corners as sign-off names them, with the SRAMs' own corner names
CORNERS = {
    "slow": {"name": "slow_1p08V_125C", "sram": "slow_1p08V_125C", "receiver": "views/lid_rx_phy_slow.lib"},
    "fast": {"name": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C", "receiver": "views/lid_rx_phy_fast.lib"},
}
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

# mode, corner and receiver launch of each session
CASES = [
    ("func", "slow", None),
    ("func", "fast", None),
    ("shift", "slow", None),
    ("shift", "fast", None),
    ("func", "slow", EARLY_LAUNCH_NS),
    ("shift", "slow", EARLY_LAUNCH_NS),
]

REPORTS = ["setup", "hold", "boundary_setup", "boundary_hold", "receiver_setup", "receiver_hold",
           "receiver_inputs_setup", "receiver_inputs_hold"]


def say(text=""):
    print(text, flush=True)


def case_name(mode, corner, launch):
    name = f"{mode}_{corner}"
    if launch is not None:
        name += f"_launch_{launch:g}ns".replace(".", "p")
    return name


def liberty_files(corner, receiver):
    flow = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    names = CORNERS[corner]
    files = [flow / "platforms/ihp-sg13g2/lib" / f"sg13g2_stdcell_{names['name']}.lib"]
    files += [pdk / "ihp-sg13g2/libs.ref/sg13g2_sram/lib" / f"{sram}_{names['sram']}.lib" for sram in SRAMS]
    files.append(receiver)
    return files


def spef_design(path):
    with open(path) as spef:
        for _ in range(20):
            match = re.match(r'\*DESIGN\s+"([^"]*)"', spef.readline())
            if match:
                return match.group(1)
    return None


def netlist_modules(path):
    return re.findall(r"^\s*module\s+(\S+?)\s*\(", Path(path).read_text(), re.M)


def block_instances(path):
    return sorted(re.findall(rf"^\s*{BLOCK}\s+\\?(\S+)\s*\(", Path(path).read_text(), re.M))


# Derived receiver view
# The sheet gives a launch window of 0.8 to 2.5 ns that is not tied to
# corners. This copy of the slow view keeps the slow drive but moves every
# clock-to-output table so that it starts at 0.8 ns.
def write_early_receiver(source, target, launch):
    text = source.read_text()
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        if index:
            templates[name] = [float(value) for value in index.group(1).split(",")]
    pieces = []
    position = 0
    changed = 0
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text):
        depth, end = 1, match.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        group = text[match.start():end]
        if not re.search(r"timing_type\s*:\s*rising_edge\s*;", group):
            continue

        def shift(table):
            nonlocal changed
            loads = templates.get(table.group(2))
            delays = [float(value) for value in table.group(3).split(",")]
            if not loads or len(loads) != len(delays) or len(delays) < 2:
                raise SystemExit(f"FAIL {source}: a {table.group(1)} table does not match its template")
            slope = (delays[1] - delays[0]) / (loads[1] - loads[0])
            offset = delays[0] - slope * loads[0] - launch
            moved = [delay - offset for delay in delays]
            if min(moved) <= 0:
                raise SystemExit(f"FAIL {source}: a {table.group(1)} table would start at or below 0 ns")
            changed += 1
            values = ", ".join(f"{value:.4f}" for value in moved)
            return f'{table.group(1)} ({table.group(2)}) {{\n          values ("{values}");'

        group = re.sub(r'(cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"\s*\)\s*;', shift, group)
        pieces.append(text[position:match.start()])
        pieces.append(group)
        position = end
    pieces.append(text[position:])
    if not changed:
        raise SystemExit(f"FAIL {source}: no clock-to-output table found")
    target.parent.mkdir(parents=True, exist_ok=True)
    note = f"/* {source.name} with every clock-to-output table moved to start at {launch:g} ns */\n"
    target.write_text(note + "".join(pieces))
    return changed


# Reports
# The timer may print a warning into a redirected report ahead of the JSON.
def load_checks(path, problems):
    if not path.is_file():
        problems.append(f"{path.name} is missing")
        return None
    text = path.read_text()
    start = text.find('{"checks"')
    if start < 0:
        problems.append(f"{path.name} holds no path list")
        return None
    try:
        found, _ = json.JSONDecoder().raw_decode(text[start:])
    except json.JSONDecodeError as error:
        problems.append(f"{path.name} does not parse: {error}")
        return None
    return found["checks"]


# Port paths
# The session writes every port's worst path as JSON, which holds the whole
# clock tree. Only the figures below are kept, in ports.csv, and the long
# file is removed. At a cluster port, check_ns is the setup or hold time
# and clock_to_output_ns the delay that a timing view would give, both
# counted from the clock pin, and span_ns the clock and data delays that
# make them up.
PORT_FIELDS = ["level", "pin", "direction", "side", "slack_ns", "type", "path_group", "startpoint", "endpoint",
               "clock_to_output_ns", "check_ns", "span_ns", "clock_slew_ns", "data_slew_ns", "load_pf"]


def port_figures(check, pin):
    def at(path, index, key):
        return path[index][key] if path and key in path[index] else None

    source = check.get("source_path", [])
    launch = check.get("source_clock_path", [])
    capture = check.get("target_clock_path", [])
    figures = {"clock_slew_ns": at(launch, 0, "slew")}
    top_clock = bool(launch) and launch[0].get("instance") == ""
    if check["type"] == "output_delay" and top_clock and source:
        figures["clock_to_output_ns"] = check["data_arrival_time"] - launch[0]["arrival"]
        figures["span_ns"] = figures["clock_to_output_ns"]
        figures["load_pf"] = at(source, -2, "capacitance") if len(source) > 1 else None
    if check["type"] == "check" and source and source[0]["pin"] == pin and capture \
            and capture[0].get("instance") == "":
        through = check["data_arrival_time"] - source[0]["arrival"]
        latency = capture[-1]["arrival"] - capture[0]["arrival"]
        # The timer gives a hold check's margin with its sign turned.
        if check["path_type"] == "max":
            figures["check_ns"] = through + check["margin"] - latency
        else:
            figures["check_ns"] = latency - check["margin"] - through
        figures["span_ns"] = through + latency
        figures["clock_slew_ns"] = capture[0].get("slew")
        figures["data_slew_ns"] = source[0].get("slew")
    return figures


def condense_ports(folder, problems):
    raw = folder / "ports.tsv"
    if not raw.is_file():
        problems.append("ports.tsv is missing")
        return None
    rows = []
    for number, line in enumerate(raw.read_text().splitlines(), 1):
        fields = line.split("\t")
        start = fields[-1].find('{"checks"') if len(fields) == 5 else -1
        if start < 0:
            problems.append(f"ports.tsv line {number} does not parse")
            continue
        level, pin, direction, side, report = fields
        try:
            checks = json.JSONDecoder().raw_decode(report[start:])[0]["checks"]
        except (json.JSONDecodeError, KeyError) as error:
            problems.append(f"ports.tsv line {number} does not parse: {error}")
            continue
        row = {"level": level, "pin": pin, "direction": direction, "side": side}
        if checks:
            check = min(checks, key=lambda item: item["slack"])
            row.update({key: check[key] for key in ("type", "path_group", "startpoint", "endpoint")})
            row["slack_ns"] = check["slack"]
            row.update(port_figures(check, pin))
        for key, value in row.items():
            if key.endswith(("_ns", "_pf")) and value is not None:
                row[key] = f"{value * (1e12 if key.endswith('_pf') else 1e9):.4f}"
        rows.append(row)
    if not rows:
        problems.append("ports.tsv holds no port")
        return None
    with open(folder / "ports.csv", "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=PORT_FIELDS, restval="")
        writer.writeheader()
        writer.writerows(rows)
    raw.unlink()
    return rows


def read_annotation(folder, problems):
    counts = {}
    report = folder / "annotation.rpt"
    timed = folder / "annotation_timed.rpt"
    if not report.is_file() or not timed.is_file():
        problems.append("the annotation report is missing")
        return None
    levels = {}
    kind = None
    for line in report.read_text().splitlines():
        match = re.match(r"Found (\d+) (\w+)", line.strip())
        if match:
            kind = match.group(2)
            counts[kind] = int(match.group(1))
        elif line.strip() and kind:
            level = line.strip().split("/")[0] if line.strip().split("/")[0] in BLOCK_INSTANCES else "cluster"
            levels[(kind, level)] = levels.get((kind, level), 0) + 1
    if set(counts) != {"unannotated", "partially"}:
        problems.append("the annotation report lacks its counts")
        return None
    on_paths = [line.split() for line in timed.read_text().splitlines() if line.strip()]
    return {"counts": counts, "levels": levels, "timed": on_paths}


def level_of(pin):
    head = pin.split("/")[0]
    return head if head in BLOCK_INSTANCES else "cluster"


# levels that a data path passes, in order
def crossing(check):
    levels = []
    for pin in [check["startpoint"]] + [step["pin"] for step in check.get("source_path", [])] + [check["endpoint"]]:
        if not levels or levels[-1] != level_of(pin):
            levels.append(level_of(pin))
    return levels


def ns(seconds):
    return seconds * 1e9


def worst_by_group(checks):
    worst = {}
    for check in checks or []:
        group = check["path_group"]
        if group not in worst or check["slack"] < worst[group]["slack"]:
            worst[group] = check
    return worst


def path_line(check):
    levels = " > ".join(crossing(check))
    return (f"{ns(check['slack']):8.3f} ns  {check['startpoint']} -> {check['endpoint']}"
            f"  [{check['path_group']}; {levels}]")


# Sessions
def run_case(case, options, inputs):
    mode, corner, launch = case
    name = case_name(mode, corner, launch)
    folder = options.work / name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    receiver = inputs["early_receiver"] if launch is not None else ROOT / CORNERS[corner]["receiver"]
    environment = dict(os.environ)
    environment.update({
        "FLAT_REPORTS": str(folder),
        "FLAT_ROOT": str(ROOT),
        "FLAT_TOP": TOP,
        "FLAT_SDC": str(inputs["sdc"][mode]),
        "FLAT_LIBERTY": " ".join(str(path) for path in liberty_files(corner, receiver)),
        "FLAT_NETLISTS": f"{inputs['slice_netlist']} {inputs['cluster_netlist']}",
        "FLAT_TOP_SPEF": str(inputs["cluster_spef"][corner]) if inputs["cluster_spef"] else "",
        "FLAT_BLOCK_SPEF": str(inputs["slice_spef"][corner]),
        "FLAT_BLOCK_INSTANCES": " ".join(inputs["instances"]),
        "FLAT_RECEIVER_OUTPUTS": RECEIVER_OUTPUTS,
        "FLAT_RECEIVER_INPUTS": RECEIVER_INPUTS,
        **({"ENDPOINT_PATHS": str(options.endpoint_paths)} if options.endpoint_paths else {}),
    })
    command = shlex.split(options.tool) + [str(SCRIPT)]
    say(f"running {name}")
    start = time.time()
    with open(folder / "flat_timing.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=folder)
    say(f"finished {name} in {time.time() - start:.0f} s, exit {result.returncode}")
    return result.returncode


def judge_case(case, options):
    mode, corner, launch = case
    name = case_name(mode, corner, launch)
    folder = options.work / name
    problems = []
    launch_text = f"receiver launch moved to {launch:g} ns" if launch is not None else "receiver as its view gives"
    say()
    say(f"== {mode} mode, {CORNERS[corner]['name']}, {launch_text}")
    log = folder / "flat_timing.log"
    if not log.is_file() or "flat timing finished" not in log.read_text():
        problems.append(f"the session did not finish (see {log})")
        return problems, {}
    for line in log.read_text().splitlines():
        if line.startswith(("[ERROR", "Error")):
            problems.append(f"the session reported: {line}")

    # parasitics
    annotation = read_annotation(folder, problems)
    if annotation:
        counts = annotation["counts"]
        by_level = ", ".join(f"{level} {count}" for (kind, level), count in sorted(annotation["levels"].items())
                             if kind == "unannotated")
        say(f"parasitics: {counts['unannotated']} unannotated drivers ({by_level or 'none'}), "
            f"{counts['partially']} partly annotated, {len(annotation['timed'])} of them on timed paths")
        for entry in annotation["timed"][:SHOWN_PATHS]:
            say(f"  on a timed path: {' '.join(entry)}")
        if annotation["timed"]:
            problems.append(f"{len(annotation['timed'])} drivers on timed paths lack parasitics")
        if counts["partially"]:
            problems.append(f"{counts['partially']} drivers are only partly annotated")

    # worst slack of every group
    checks = {report: load_checks(folder / f"{report}.json", problems) for report in REPORTS}
    setup = worst_by_group(checks["setup"])
    hold = worst_by_group(checks["hold"])
    figures = {}
    say(f"{'group':<14}{'setup ns':>10}{'hold ns':>10}")
    for group in CLOCKS + sorted((set(setup) | set(hold)) - set(CLOCKS)):
        cells = []
        for side, worst in (("setup", setup), ("hold", hold)):
            if group in worst:
                slack = ns(worst[group]["slack"])
                figures[(group, side)] = slack
                cells.append(f"{slack:10.3f}")
                if slack < 0:
                    problems.append(f"{side} of {group} is {slack:.3f} ns")
            else:
                cells.append(f"{'none':>10}")
                if group == "clk_core" or (group == "rx_clk" and mode == "func"):
                    problems.append(f"no {side} path of {group} was reported")
        say(f"{group:<14}{''.join(cells)}")

    # worst paths
    for side, worst in (("setup", setup), ("hold", hold)):
        for group in sorted(worst):
            say(f"worst {side} {group}: {path_line(worst[group])}")

    # slice boundary
    for side in ("setup", "hold"):
        paths = checks[f"boundary_{side}"]
        if paths is None:
            continue
        if not paths:
            problems.append(f"no {side} path crosses the slice boundary")
            continue
        paths = sorted(paths, key=lambda check: check["slack"])
        say(f"slice boundary {side}: {len(paths)} paths reported, worst {ns(paths[0]['slack']):.3f} ns")
        for check in paths[:SHOWN_PATHS]:
            say(f"  {path_line(check)}")

    # ports
    rows = condense_ports(folder, problems)
    if rows:
        timed = sum(1 for row in rows if row.get("slack_ns"))
        say(f"ports: {len(rows)} rows for {len({(row['level'], row['pin']) for row in rows})} ports and slice pins, "
            f"{timed} with a path, in {folder / 'ports.csv'}")

    # receiver interface
    for report, label in (("receiver", "receiver outputs"), ("receiver_inputs", "receiver inputs")):
        parts = []
        for side in ("setup", "hold"):
            paths = checks[f"{report}_{side}"]
            if paths is None:
                continue
            if not paths:
                parts.append(f"{side} none")
                continue
            check = min(paths, key=lambda item: item["slack"])
            if report == "receiver":
                figures[("receiver", side)] = ns(check["slack"])
            parts.append(f"{side} {ns(check['slack']):.3f} ns ({check['startpoint']} -> {check['endpoint']})")
        say(f"{label}: {'; '.join(parts)}")
    return problems, figures


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the cluster with its slices")
    parser.add_argument("--slice-run", required=True, help="the slice's sign-off run folder")
    parser.add_argument("--cluster-run", required=True, help="the cluster's sign-off run folder")
    parser.add_argument("--tool", required=True, help="command line of the layout tool, without the script")
    parser.add_argument("--work", default="build/flat", help="folder for the sessions' reports")
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side, one thread each")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="another constraint file for a mode")
    parser.add_argument("--without-cluster-parasitics", action="store_true",
                        help="time the cluster's nets without parasitics; the check then fails")
    parser.add_argument("--endpoint-paths", type=int, metavar="COUNT",
                        help="also write the worst path of up to COUNT endpoints a path group, for each case")
    parser.add_argument("--figures", help="write each case's worst slacks to this JSON file")
    parser.add_argument("--reference", help="figures of another run of the same layout, to compare with")
    parser.add_argument("--label", default="this run", help="name of this run in the comparison")
    parser.add_argument("--reference-label", default="reference", help="name of the reference in the comparison")
    options = parser.parse_args()

    def absolute(path):
        path = Path(path)
        return path if path.is_absolute() else ROOT / path

    options.work = absolute(options.work)
    slice_run = absolute(options.slice_run)
    cluster_run = absolute(options.cluster_run)
    sdc = {mode: absolute(path) for mode, path in MODES.items()}
    for entry in options.sdc:
        mode, _, path = entry.partition("=")
        if mode not in MODES or not path:
            raise SystemExit(f"FAIL --sdc {entry}: give one of {', '.join(MODES)} and a file")
        sdc[mode] = absolute(path)

    # inputs
    inputs = {
        "slice_netlist": slice_run / "layout" / "final.v",
        "cluster_netlist": cluster_run / "layout" / "final.v",
        "slice_spef": {corner: slice_run / "parasitics" / f"{names['name']}.spef" for corner, names in CORNERS.items()},
        "cluster_spef": {corner: cluster_run / "parasitics" / f"{names['name']}.spef"
                         for corner, names in CORNERS.items()},
        "sdc": sdc,
    }
    if options.without_cluster_parasitics:
        inputs["cluster_spef"] = None
    needed = [SCRIPT, inputs["slice_netlist"], inputs["cluster_netlist"], *inputs["slice_spef"].values(), *sdc.values()]
    needed += [ROOT / names["receiver"] for names in CORNERS.values()]
    needed += [path for corner in CORNERS for path in liberty_files(corner, ROOT / CORNERS[corner]["receiver"])]
    if inputs["cluster_spef"]:
        needed += list(inputs["cluster_spef"].values())
    missing = [str(path) for path in needed if not path.is_file()]
    say(f"slice run:   {slice_run}")
    say(f"cluster run: {cluster_run}")
    if missing:
        for path in missing:
            say(f"missing: {path}")
        say(f"FAIL flat timing: {len(missing)} input files are missing")
        return 1

    # levels
    problems = []
    if BLOCK not in netlist_modules(inputs["slice_netlist"]):
        problems.append(f"{inputs['slice_netlist']} does not define {BLOCK}")
    cluster_modules = netlist_modules(inputs["cluster_netlist"])
    if TOP not in cluster_modules:
        problems.append(f"{inputs['cluster_netlist']} does not define {TOP}")
    if BLOCK in cluster_modules:
        problems.append(f"{inputs['cluster_netlist']} defines {BLOCK} itself, which would hide the slice's netlist")
    inputs["instances"] = block_instances(inputs["cluster_netlist"])
    if inputs["instances"] != BLOCK_INSTANCES:
        problems.append(f"the cluster places {BLOCK} as {inputs['instances']}, not as {BLOCK_INSTANCES}")
    for corner in CORNERS:
        spefs = [(inputs["slice_spef"][corner], BLOCK)]
        if inputs["cluster_spef"]:
            spefs.append((inputs["cluster_spef"][corner], TOP))
        for spef, design in spefs:
            found = spef_design(spef)
            if found != design:
                problems.append(f"{spef} describes {found}, not {design}")
    if problems:
        for problem in problems:
            say(f"problem: {problem}")
        say("FAIL flat timing: the inputs do not fit together")
        return 1
    say(f"slice netlist {inputs['slice_netlist']} linked as {', '.join(inputs['instances'])}")
    for corner, names in CORNERS.items():
        cluster_spef = inputs["cluster_spef"][corner] if inputs["cluster_spef"] else "none"
        say(f"{names['name']}: cluster parasitics {cluster_spef}, slice parasitics {inputs['slice_spef'][corner]}")

    # early launch view
    inputs["early_receiver"] = options.work / "lib" / "lid_rx_phy_slow_early_launch.lib"
    tables = write_early_receiver(ROOT / CORNERS["slow"]["receiver"], inputs["early_receiver"], EARLY_LAUNCH_NS)
    say(f"wrote {inputs['early_receiver']} with {tables} clock-to-output tables starting at {EARLY_LAUNCH_NS:g} ns")

    # sessions
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        codes = list(pool.map(lambda case: run_case(case, options, inputs), CASES))

    # verdict
    results = {}
    for case, code in zip(CASES, codes):
        case_problems, figures = judge_case(case, options)
        if code:
            case_problems.insert(0, f"the session ended with exit {code}")
        results[case] = (case_problems, figures)
    if options.without_cluster_parasitics:
        problems.append("the cluster's nets were timed without parasitics")

    say()
    columns = [(clock, side) for clock in CLOCKS for side in ("setup", "hold")] + [("receiver", "hold")]
    say(f"{'case':<28}" + "".join(f"{group + ' ' + side:>16}" for group, side in columns))
    for case, (case_problems, figures) in results.items():
        cells = []
        for column in columns:
            value = figures.get(column)
            cells.append(f"{value:16.3f}" if value is not None else f"{'none':>16}")
        say(f"{case_name(*case):<28}" + "".join(cells))
        problems += [f"{case_name(*case)}: {problem}" for problem in case_problems]

    # comparison with another run
    found = {case_name(*case): {f"{group} {side}": value for (group, side), value in figures.items()}
             for case, (_, figures) in results.items()}
    if options.figures:
        absolute(options.figures).parent.mkdir(parents=True, exist_ok=True)
        absolute(options.figures).write_text(json.dumps({"cases": found}, indent=2) + "\n")
    if options.reference:
        reference = json.loads(absolute(options.reference).read_text())["cases"]
        say()
        say(f"{'flat, worst slack in ns':<44}{options.label:>12}{options.reference_label:>14}{'target':>10}  verdict")
        for name, values in found.items():
            for column, value in values.items():
                before = reference.get(name, {}).get(column)
                before_text = f"{before:.4f}" if before is not None else "none"
                say(f"{name + ' ' + column:<44}{value:>12.4f}{before_text:>14}{'>= 0':>10}  "
                    f"{'met' if value >= 0 else 'missed'}")
    say()
    for problem in problems:
        say(f"problem: {problem}")
    if problems:
        say(f"FAIL flat timing: {len(problems)} problem{'' if len(problems) == 1 else 's'}")
        return 1
    say("PASS flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
