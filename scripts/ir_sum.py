#!/usr/bin/env python3
# Static IR drop of the slice and the cluster added together

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUPPLY_V = 1.2
LIMIT_PCT = 3.0

# nets of each level, with the share of the supply that the plan gives it
LEVELS = {
    "slice": {"nets": ["VDD", "VSS"], "share_pct": 1.0},
    "cluster": {"nets": ["VDD", "VSS", "VDDA"], "share_pct": 2.0},
}

BANNER = re.compile(r"^#+(?: (?:IR report|EM analysis) #+)?$")
MESSAGE = re.compile(r"^\[(INFO|WARNING|ERROR) [A-Z]+-\d+\]")
FIELD = re.compile(r"^([A-Za-z ]+?)\s*:\s*(\S+)(?:\s+(\S+))?$")
NUMBER_FIELDS = {
    "Total power": "W",
    "Supply voltage": "V",
    "Worstcase voltage": "V",
    "Average voltage": "V",
    "Average IR drop": "V",
    "Worstcase IR drop": "V",
    "Percentage drop": "%",
    "Maximum current": "A",
    "Average current": "A",
    "Number of resistors": None,
}
TEXT_FIELDS = {"Net", "Corner"}


def say(text=""):
    print(text, flush=True)


# Every line of the solver's log must be a message, a banner or a known field.
def read_log(path, net, problems):
    if not path.is_file():
        problems.append(f"{path} is missing")
        return None
    fields = {}
    finished = False
    reports = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        where = f"{path}:{number}"
        if not text:
            continue
        if text == "SCRIPT FINISHED":
            finished = True
            continue
        if BANNER.match(text):
            reports += "IR report" in text
            continue
        message = MESSAGE.match(text)
        if message:
            if message.group(1) == "ERROR":
                problems.append(f"{where}: {text}")
            elif message.group(1) == "WARNING":
                say(f"  {where}: {text}")
            continue
        field = FIELD.match(text)
        if not field:
            problems.append(f"{where}: unparsed line: {text}")
            continue
        key, value, unit = field.groups()
        if key in TEXT_FIELDS:
            fields.setdefault(key, value)
            continue
        if key not in NUMBER_FIELDS:
            problems.append(f"{where}: unknown field: {text}")
            continue
        if unit != NUMBER_FIELDS[key]:
            problems.append(f"{where}: {key} is not in {NUMBER_FIELDS[key] or 'a bare number'}: {text}")
            continue
        try:
            fields.setdefault(key, float(value))
        except ValueError:
            problems.append(f"{where}: unparsed figure: {text}")
    if not finished:
        problems.append(f"{path}: the solver did not finish")
    if reports != 1:
        problems.append(f"{path}: {reports} IR reports, not one")
    if fields.get("Net") != net:
        problems.append(f"{path}: reports net {fields.get('Net')}, not {net}")
    for key in ("Supply voltage", "Worstcase IR drop"):
        if key not in fields:
            problems.append(f"{path}: no {key.lower()}")
            return None
    return fields


# A feed point is a box on its layer at the west edge, as wide in x as the
# strap is tall. The current that it carries is the sum over the solver's
# branches that leave the box eastwards on the strap.
FEED_HALF_SPAN_UM = 8.0


def feed_currents(config, run, problems):
    try:
        sources = tomllib.loads(config.read_text())["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        problems.append(f"{config}: no feed points ({error})")
        return {}
    currents = {}
    for net, points in sources.items():
        path = run / "ir" / f"{net}.current.csv"
        if not path.is_file():
            problems.append(f"{path} is missing")
            continue
        rows = []
        with path.open() as handle:
            reader = csv.reader(handle)
            head = next(reader, None)
            if not head or len(head) != 7 or head[-1].strip() != "Current":
                problems.append(f"{path}: unexpected head {head}")
                continue
            for number, row in enumerate(reader, 2):
                try:
                    rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                                 abs(float(row[6]))))
                except (ValueError, IndexError):
                    problems.append(f"{path}:{number}: unparsed branch: {row}")
        for layer, x, y in points:
            edge = x - 1.0 + 2 * FEED_HALF_SPAN_UM
            total = 0.0
            found = 0
            for layer1, x1, y1, layer2, x2, y2, amperes in rows:
                if layer1 != layer or layer2 != layer:
                    continue
                if abs(y1 - y) > FEED_HALF_SPAN_UM or abs(y2 - y) > FEED_HALF_SPAN_UM:
                    continue
                if min(x1, x2) <= edge < max(x1, x2):
                    total += amperes
                    found += 1
            if not found:
                problems.append(f"{path}: no branch leaves the feed point at y = {y} um")
            currents[(net, y)] = total
    return currents


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the slice and the cluster added together")
    parser.add_argument("--slice-run", required=True, help="the slice's sign-off run folder")
    parser.add_argument("--cluster-run", required=True, help="the cluster's sign-off run folder")
    parser.add_argument("--cluster-config", default="signoff/cluster_common.toml",
                        help="the cluster's sign-off configuration, whose feed points are read")
    options = parser.parse_args()

    def absolute(path):
        path = Path(path)
        return path if path.is_absolute() else ROOT / path

    runs = {"slice": absolute(options.slice_run), "cluster": absolute(options.cluster_run)}
    problems = []

    # worst drop of every net at each level
    drops = {}
    for level, run in runs.items():
        say(f"{level} run: {run}")
        for net in LEVELS[level]["nets"]:
            path = run / "ir" / f"{net}.log"
            fields = read_log(path, net, problems)
            if fields is None:
                continue
            # A ground net's solver supply is 0 V, and its drop counts against the same 1.2 V.
            supply = fields["Supply voltage"]
            if supply and abs(supply - SUPPLY_V) > 0.01 * SUPPLY_V:
                problems.append(f"{path}: supply {supply} V, not {SUPPLY_V} V")
            drop_mv = fields["Worstcase IR drop"] * 1e3
            drops[(level, net)] = drop_mv
            share = LEVELS[level]["share_pct"]
            say(f"  {net:<5} {drop_mv:8.3f} mV  {drop_mv / (10 * SUPPLY_V):6.3f} %  "
                f"(share {share:g} %)  from {path}")

    # sum over the levels
    say()
    say(f"{'net':<6}{'slice mV':>10}{'cluster mV':>12}{'sum mV':>10}{'sum %':>8}{'limit %':>9}")
    nets = sorted({net for level in LEVELS.values() for net in level["nets"]}, key=["VDD", "VSS", "VDDA"].index)
    for net in nets:
        levels = [level for level in LEVELS if net in LEVELS[level]["nets"]]
        if any((level, net) not in drops for level in levels):
            continue
        total = sum(drops[(level, net)] for level in levels)
        percent = total / (10 * SUPPLY_V)
        cells = [f"{drops[(level, net)]:.3f}" if (level, net) in drops else "-" for level in LEVELS]
        say(f"{net:<6}{cells[0]:>10}{cells[1]:>12}{total:10.3f}{percent:8.3f}{LIMIT_PCT:9.1f}")
        if percent > LIMIT_PCT:
            problems.append(f"{net} drops {total:.3f} mV over both levels, {percent:.3f} % of {SUPPLY_V} V "
                            f"(at most {LIMIT_PCT} %)")

    # current of each feed point of the cluster
    currents = feed_currents(absolute(options.cluster_config), runs["cluster"], problems)
    if currents:
        say()
        say("cluster feed points, current in mA (west end of each strap)")
        for net in ("VDD", "VSS", "VDDA"):
            points = sorted(y for feed_net, y in currents if feed_net == net)
            if not points:
                continue
            values = [currents[(net, y)] * 1e3 for y in points]
            say(f"  {net:<5} {len(points)} points, {sum(values):.2f} mA in all, "
                f"{min(values):.2f} to {max(values):.2f} mA a point")
            say("        " + ", ".join(f"y {y:.2f}: {value:.2f}" for y, value in zip(points, values)))

    say()
    for problem in problems:
        say(f"problem: {problem}")
    if problems:
        say(f"FAIL IR drop over both levels: {len(problems)} problem{'' if len(problems) == 1 else 's'}")
        return 1
    say("PASS IR drop over both levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
