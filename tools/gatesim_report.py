# Readers of the simulator's timing check report and log

import re
from pathlib import Path

# Columns of the report that the simulator's -tchk_report option writes,
# in ps: detection time, instance, cell, check, reference and data event
# times, limit and the amount by which the check was missed.
COLUMNS = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
CHECKS = {"$setup": "setup", "$hold": "hold", "$recovery": "recovery", "$removal": "removal",
          "$width": "width", "$period": "period", "$skew": "skew", "$setuphold": "setuphold",
          "$recrem": "recrem", "$nochange": "nochange"}


class ReportError(Exception):
    pass


# Split an instance path into its scope and the name inside the scope's
# module. Escaped netlist names hold dots of their own, so the scopes are
# matched from the longest.
def split_scope(path, scopes):
    for scope in sorted(scopes, key=len, reverse=True):
        if path.startswith(scope + "."):
            return scope, path[len(scope) + 1:]
    return None, path


def read_violations(path, scopes):
    path = Path(path)
    if not path.exists():
        raise ReportError(f"no timing check report {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ReportError(f"{path}: unexpected header {lines[0] if lines else '(empty file)'}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[3] not in CHECKS:
            raise ReportError(f"{path} line {number}: unparsed: {line}")
        try:
            times = [int(fields[index]) for index in (0, 4, 5, 6, 7)]
        except ValueError:
            raise ReportError(f"{path} line {number}: unparsed: {line}")
        scope, name = split_scope(fields[1], scopes)
        rows.append({"time": times[0], "scope": scope, "instance": name, "cell": fields[2],
                     "check": CHECKS[fields[3]], "reference": times[1], "event": times[2],
                     "limit": times[3], "short": times[4]})
    return rows


# Annotation summary
# The log gives one summary line for each delay file that it applied.
SUMMARY = re.compile(r"^\[sdf\] (\S+) \((\w+), scope ([^)]+)\): cells (\d+)/(\d+) matched \((\d+) not found, "
                     r"(\d+) CELLTYPE mismatch\); IOPATH (\d+) \((\d+) applied\); INTERCONNECT/PORT (\d+) "
                     r"\((\d+) applied, (\d+) unresolved\); TIMINGCHECK (\d+) \((\d+) applied\);.*?"
                     r"parse errors (\d+);")
TOTALS = re.compile(r"^\[tchk\] timing checks \(report-only, unit 1ps\): (\d+) violation")


def read_annotation(text):
    summaries = []
    for line in text.splitlines():
        match = SUMMARY.match(line)
        if match:
            values = match.groups()
            numbers = [int(value) for value in values[3:]]
            summaries.append({"file": values[0], "corner": values[1].lower(), "scope": values[2],
                              "cells_matched": numbers[0], "cells": numbers[1], "cells_not_found": numbers[2],
                              "cell_type_mismatch": numbers[3], "iopath": numbers[4], "iopath_applied": numbers[5],
                              "interconnect": numbers[6], "interconnect_applied": numbers[7],
                              "interconnect_unresolved": numbers[8], "checks": numbers[9],
                              "checks_applied": numbers[10], "parse_errors": numbers[11]})
        elif line.startswith("[sdf]"):
            raise ReportError(f"unparsed annotation line: {line}")
    return summaries


def read_violation_total(text):
    totals = [int(match.group(1)) for match in map(TOTALS.match, text.splitlines()) if match]
    return totals[-1] if totals else None
