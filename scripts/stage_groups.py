#!/usr/bin/env python3
"""Failing paths by cause, one column a timing session"""

import argparse
import json
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"FAIL {message}")


def read_column(entry):
    """Groups of one session of a path groups file, as cause to (failing, worst ns)."""
    label, _, source = entry.partition("=")
    if not source:
        fail(f"--column {entry}: give LABEL=FILE or LABEL=FILE:SESSION")
    name, _, session = source.partition(":")
    path = Path(name)
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        sessions = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    if not session:
        if len(sessions) != 1:
            fail(f"{path} holds sessions {', '.join(sessions)}: name one")
        session = next(iter(sessions))
    if session not in sessions:
        fail(f"{path} holds no session {session}")
    found = sessions[session]
    try:
        groups = {row["cause"]: (int(row["failing"]), float(row["worst_ns"])) for row in found["groups"]}
        endpoints, failing = int(found["endpoints"]), int(found["failing"])
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{path} session {session} has no table of groups: {error!r}")
    if not groups:
        fail(f"{path} session {session} has no group")
    return label, groups, endpoints, failing


def main():
    parser = argparse.ArgumentParser(description="Put the path groups of several timing sessions side by side")
    parser.add_argument("--column", action="append", required=True, metavar="LABEL=FILE[:SESSION]",
                        help="a path groups JSON file, and the session in it where it holds more than one")
    parser.add_argument("--cause", action="append", help="show these causes, in this order, instead of all")
    parser.add_argument("--paths", type=int, help="endpoints reported in each path group of the sessions")
    parser.add_argument("--offsets-to", metavar="LABEL", help="add each column's worst slack less this column's")
    options = parser.parse_args()

    columns = [read_column(entry) for entry in options.column]
    labels = [label for label, *_ in columns]
    if options.offsets_to and options.offsets_to not in labels:
        fail(f"--offsets-to {options.offsets_to} names no column")

    # causes, worst first in the first column
    causes = options.cause
    if not causes:
        first = columns[0][1]
        causes = sorted({cause for _, groups, *_ in columns for cause in groups},
                        key=lambda cause: (cause not in first, first.get(cause, (0, 0.0))[1]))

    # header
    heading = ["cause"] + [f"{label} failing" for label in labels] + [f"{label} worst ns" for label in labels]
    if options.offsets_to:
        heading += [f"{label} - {options.offsets_to}" for label in labels if label != options.offsets_to]
    print("| " + " | ".join(heading) + " |")
    print("|" + "---|" * len(heading))

    # rows
    for cause in causes:
        cells = [cause]
        cells += [str(groups[cause][0]) if cause in groups else "-" for _, groups, *_ in columns]
        cells += [f"{groups[cause][1]:+.3f}" if cause in groups else "-" for _, groups, *_ in columns]
        if options.offsets_to:
            reference = dict((label, groups) for label, groups, *_ in columns)[options.offsets_to]
            for label, groups, *_ in columns:
                if label == options.offsets_to:
                    continue
                both = cause in groups and cause in reference
                cells.append(f"{groups[cause][1] - reference[cause][1]:+.3f}" if both else "-")
        print("| " + " | ".join(cells) + " |")

    # Each path group reports a fixed number of endpoints, so where as many
    # fail the failing counts are only lower bounds.
    print()
    for label, _, endpoints, failing in columns:
        note = ", so its failing counts are lower bounds" if options.paths and failing >= options.paths else ""
        print(f"{label}: {endpoints} endpoints reported, {failing} failing{note}")


if __name__ == "__main__":
    main()
