#!/usr/bin/env python3
# Static IR drop of the slice and the cluster added together

import argparse
import re
import sys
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


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the slice and the cluster added together")
    parser.add_argument("--slice-run", required=True, help="the slice's sign-off run folder")
    parser.add_argument("--cluster-run", required=True, help="the cluster's sign-off run folder")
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
