#!/usr/bin/env python3
"""Port budgets of the cluster and the slice with their measured slack."""

import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift")
CASES = {"setup_slow_ns": ("slow", "max"), "hold_slow_ns": ("slow", "min"), "hold_fast_ns": ("fast", "min")}
FIELDS = ["level", "port", "direction", "mode", "clock", "period_ns", "budget", "outside_max_ns", "outside_min_ns",
          "inside_ns", "timing", "instance", "setup_slow_ns", "hold_slow_ns", "hold_fast_ns", "note", "run"]
NO_PATH = "no path"
INTRODUCTION = [
    "Each row gives a port, or the worst bit of a bus, in one mode. The budget is the delay outside the level,",
    "counted from the mean arrival of the clock at the level's registers, or the bound of an asynchronous",
    "input. Slack is in ns with 5% on-chip variation: setup at the slow corner, hold at the slow and the fast",
    "corner. Flat timing reads both levels with the fill extraction, in which each level's metal fill stands",
    "as grounded metal, and the slice alone is timed against its own budgets on the same extraction. Hold",
    "without fill, which sign-off judges, is in the integration notes. budgets.csv gives every bit, the slice",
    "instance that sets each figure and the run.",
]


class Fault(Exception):
    pass


# constraints
def sdc_commands(path):
    """Logical lines of a written SDC file, continuations joined."""
    if not Path(path).is_file():
        raise Fault(f"{path}: missing")
    lines, held = [], ""
    for line in Path(path).read_text().splitlines():
        if line.rstrip().endswith("\\"):
            held += line.rstrip()[:-1] + " "
            continue
        line = (held + line).strip()
        held = ""
        if line and not line.startswith("#"):
            lines.append(line)
    return lines


def read_budgets(path):
    """Clocks, uncertainty, constants and port delays of one mode."""
    budgets = {"clocks": {}, "uncertainty": {}, "constant": {}, "delay": {}, "bound": {}}
    for line in sdc_commands(path):
        command = line.split()[0]
        ports = re.findall(r"get_ports \{([^}]*)\}", line)
        ports = [name for group in ports for name in group.split()]
        if command == "create_clock":
            period = re.search(r"-period ([\d.]+)", line)
            name = re.search(r"-name (\S+)", line)
            if not period or not name:
                raise Fault(f"{path}: '{line[:60]}' does not parse")
            budgets["clocks"][name.group(1)] = {"period": float(period.group(1)), "ports": ports}
        elif command == "set_clock_uncertainty" and "-setup" in line:
            words = line.split()
            budgets["uncertainty"][words[-1]] = float(words[words.index("-setup") + 1])
        elif command == "set_case_analysis":
            for port in ports:
                budgets["constant"][port] = line.split()[1]
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.match(r"\S+ (-?[\d.]+) .*-clock \[get_clocks \{(\S+)\}\].* -(max|min) ", line)
            if not match or not ports:
                raise Fault(f"{path}: '{line[:60]}' does not parse")
            for port in ports:
                entry = budgets["delay"].setdefault(port, {"kind": command[4:-6], "clock": match.group(2)})
                entry[match.group(3)] = float(match.group(1))
        elif command == "set_max_delay" and "-from" in line and ports:
            value = line.split()[-1]
            try:
                for port in ports:
                    budgets["bound"][port] = float(value)
            except ValueError:
                raise Fault(f"{path}: '{line[:60]}' does not parse")
    if not budgets["clocks"] or not budgets["delay"]:
        raise Fault(f"{path}: no clock or no port delay")
    return budgets


def describe(port, budgets):
    """Budget fields of one port in one mode."""
    fields = {"clock": "", "period_ns": "", "budget": "none", "outside_max_ns": "", "outside_min_ns": "",
              "inside_ns": "", "note": ""}
    clocks = [name for name, clock in budgets["clocks"].items() if port in clock["ports"]]
    if clocks:
        fields.update(budget="clock", clock=clocks[0], period_ns=f"{budgets['clocks'][clocks[0]]['period']:g}",
                      note="clock input, timed by the paths it launches")
        return fields
    if port in budgets["constant"]:
        fields["note"] = f"held at {budgets['constant'][port]} in this mode"
    if port in budgets["delay"]:
        delay = budgets["delay"][port]
        clock = budgets["clocks"].get(delay["clock"])
        if clock is None or "max" not in delay or "min" not in delay:
            raise Fault(f"{port}: a {delay['kind']} delay without its clock, maximum or minimum")
        inside = clock["period"] - budgets["uncertainty"].get(delay["clock"], 0.0) - delay["max"]
        fields.update(clock=delay["clock"], period_ns=f"{clock['period']:g}", budget=f"{delay['kind']} delay",
                      outside_max_ns=f"{delay['max']:.4f}", outside_min_ns=f"{delay['min']:.4f}",
                      inside_ns=f"{inside:.4f}")
    elif port in budgets["bound"]:
        fields.update(budget="bound", inside_ns=f"{budgets['bound'][port]:.4f}",
                      note="asynchronous, bounded from the pin with no hold relation")
    return fields


# measured slack
def read_ports(folder, expected_levels):
    """Port rows of every mode and corner, by (mode, corner)."""
    tables = {}
    for mode in MODES:
        for corner in ("slow", "fast"):
            path = Path(folder) / f"{mode}_{corner}" / "ports.csv"
            if not path.is_file():
                raise Fault(f"{path}: missing")
            with open(path, newline="") as table:
                rows = list(csv.DictReader(table))
            if not rows or not {"level", "pin", "direction", "side", "slack_ns"} <= set(rows[0]):
                raise Fault(f"{path}: no port rows")
            found = {}
            for row in rows:
                if row["side"] not in ("max", "min") or not re.fullmatch(r"(-?\d+\.\d+)?", row["slack_ns"] or ""):
                    raise Fault(f"{path}: the row of {row['pin']} does not parse")
                found[(row["level"], row["pin"], row["side"])] = row
            levels = {row["level"] for row in rows}
            if not set(expected_levels) <= levels:
                raise Fault(f"{path}: no rows of {' '.join(sorted(set(expected_levels) - levels))}")
            tables[(mode, corner)] = found
    keys = {frozenset(found) for found in tables.values()}
    if len(keys) != 1:
        raise Fault(f"{folder}: the modes and corners list different ports")
    return tables


def worst(tables, mode, corner, side, levels, pin):
    """Least slack of the pin over the levels, with the level that gives it."""
    found = []
    for level in levels:
        row = tables[(mode, corner)].get((level, pin, side))
        if row is None:
            raise Fault(f"{level}/{pin} has no {side} row in {mode} at {corner}")
        if row["slack_ns"]:
            found.append((float(row["slack_ns"]), level))
    return min(found) if found else None


def measured_rows(tables, levels, pins, budgets, level_name, timing, run, directions):
    rows = []
    for mode in MODES:
        for pin in pins:
            fields = describe(pin, budgets[mode])
            row = {"level": level_name, "port": pin, "direction": directions[pin], "mode": mode, "timing": timing,
                   "run": run, **fields}
            instances = set()
            timed = False
            for column, (corner, side) in CASES.items():
                found = worst(tables, mode, corner, side, levels, pin)
                if found is None:
                    row[column] = NO_PATH
                    continue
                timed = True
                row[column] = f"{found[0]:.3f}"
                instances.add(found[1])
            if timed and fields["budget"] in ("none", "clock"):
                raise Fault(f"{level_name} {pin} in {mode} mode is timed but has no budget")
            if not timed and not fields["note"]:
                row["note"] = "no budget and no timed path" if fields["budget"] == "none" else \
                    "no timed path in this mode"
            if len(levels) > 1:
                row["instance"] = " ".join(sorted(instances))
            rows.append(row)
    return rows


# tables
def bus(port):
    match = re.match(r"^(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def summary(rows):
    """One line per bus, mode, budget and timing, with the worst bit's slack."""
    groups = {}
    for row in rows:
        name, bit = bus(row["port"])
        key = (row["level"], row["timing"], row["mode"], row["direction"], name, row["budget"], row["outside_max_ns"],
               row["note"])
        groups.setdefault(key, []).append((bit, row))
    lines = []
    for key, members in groups.items():
        bits = sorted(bit for bit, _ in members if bit is not None)
        name = key[4] + (f"[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"[{bits[0]}]" if bits else "")
        cells = []
        for column in CASES:
            values = [float(row[column]) for _, row in members if row[column] != NO_PATH]
            cells.append(f"{min(values):.3f}" if values else NO_PATH)
        budget = key[5] if not key[6] else f"{key[5]} {float(key[6]):g}"
        if key[5] == "bound":
            budget = f"bound {float(members[0][1]['inside_ns']):g}"
        lines.append([key[0], key[1], key[2], name, key[3], budget] + cells + [key[7]])
    return lines


def write_rst(path, lines, heading):
    header = ["Level", "Timing", "Mode", "Port", "Direction", "Budget (ns)", "Setup slow", "Hold slow", "Hold fast",
              "Note"]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    text = [heading, "=" * len(heading), "", *INTRODUCTION, ""] + [rule, line(header), rule] + \
        [line(cells) for cells in lines] + [rule]
    Path(path).write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cluster-sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--slice-sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--flat", required=True, help="flat timing's work folder")
    parser.add_argument("--slice-timing", required=True, help="work folder of the slice's own port timing")
    parser.add_argument("--cluster", default="lid_cluster")
    parser.add_argument("--slice", default="lid_slice")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst")
    args = parser.parse_args()

    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True,
                                cwd=Path(__file__).resolve().parent).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL the commit id cannot be read: {error}")
        return 1
    try:
        budgets = {}
        for level, entries in (("cluster", args.cluster_sdc), ("slice", args.slice_sdc)):
            files = dict(entry.partition("=")[::2] for entry in entries)
            if set(files) != set(MODES):
                raise Fault(f"give the {level} constraints of exactly the modes {' '.join(MODES)}")
            budgets[level] = {mode: read_budgets(path) for mode, path in files.items()}
            print(f"read the {level} budgets from {' '.join(files.values())}")
        flat = read_ports(args.flat, [args.cluster])
        alone = read_ports(args.slice_timing, [args.slice])
        print(f"read flat timing from {args.flat} and the slice's own timing from {args.slice_timing}")

        # ports of each level
        first = next(iter(flat.values()))
        instances = sorted({level for level, _, _ in first} - {args.cluster})
        cluster_pins = sorted({pin for level, pin, _ in first if level == args.cluster})
        slice_pins = sorted({pin for level, pin, _ in next(iter(alone.values())) if level == args.slice})
        if not instances:
            raise Fault(f"{args.flat}: flat timing lists no slice pins")
        for instance in instances:
            pins = sorted({pin for level, pin, _ in first if level == instance})
            if pins != slice_pins:
                raise Fault(f"{instance} has other pins in flat timing than {args.slice} alone")
        directions = {(level, pin): row["direction"] for (level, pin, _), row in first.items()}
        for (level, pin, _), row in next(iter(alone.values())).items():
            directions[(level, pin)] = row["direction"]
        print(f"{len(cluster_pins)} cluster ports, {len(slice_pins)} slice ports on {len(instances)} instances")
        for level, pins in (("cluster", cluster_pins), ("slice", slice_pins)):
            for mode in MODES:
                unknown = (set(budgets[level][mode]["delay"]) | set(budgets[level][mode]["bound"])) - set(pins)
                if unknown:
                    raise Fault(f"the {level} constraints of {mode} name ports that timing lacks: "
                                f"{' '.join(sorted(unknown)[:5])}")

        # rows
        rows = measured_rows(flat, [args.cluster], cluster_pins, budgets["cluster"], args.cluster, "flat",
                             f"{commit} flat timing", {pin: directions[(args.cluster, pin)] for pin in cluster_pins})
        rows += measured_rows(flat, instances, slice_pins, budgets["slice"], args.slice, "flat, in the cluster",
                              f"{commit} flat timing",
                              {pin: directions[(instances[0], pin)] for pin in slice_pins})
        rows += measured_rows(alone, [args.slice], slice_pins, budgets["slice"], args.slice, "alone",
                              f"{commit} slice timing", {pin: directions[(args.slice, pin)] for pin in slice_pins})
    except Fault as fault:
        print(f"FAIL {fault}")
        return 1

    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    with open(args.csv, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=FIELDS, restval="")
        writer.writeheader()
        writer.writerows(rows)
    print(f"wrote {len(rows)} rows to {args.csv}")
    lines = summary(rows)
    if args.rst:
        # name the functional period, so that the tables of two grades differ in their titles
        core = budgets["cluster"]["func"]["clocks"].get("clk_core")
        if core is None:
            print("FAIL the cluster's functional constraints create no clk_core")
            return 1
        grade = f"{1e3 / core['period']:.1f} MHz ({core['period']:g} ns)"
        write_rst(args.rst, lines, f"Port budgets and slack at {grade}, commit {commit}")
        print(f"wrote {len(lines)} bus rows to {args.rst}")

    # worst of each level and timing
    for level, timing in sorted({(row["level"], row["timing"]) for row in rows}):
        for column in CASES:
            values = [(float(row[column]), row["port"], row["mode"]) for row in rows
                      if row["level"] == level and row["timing"] == timing and row[column] != NO_PATH]
            if values:
                value, port, mode = min(values)
                print(f"{level} {timing}: worst {column[:-3].replace('_', ' at ')} {value:+.3f} ns at {port} ({mode})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
