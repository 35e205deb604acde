#!/usr/bin/env python3
# Expected classes of the timed gate simulation, counted over its sets

import argparse
import csv
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_checks import CLASSES  # noqa: E402


def flop_group(scope, instance):
    """A register or memory of one level, without bit index or cell suffix."""
    level = "slice" if re.search(r"\.(u_slice\d|u_single_slice)$", scope) else "cluster"
    name = re.sub(r"\$.*$", "", instance)
    name = re.sub(r"\[\d+\]", "", name).strip()
    return level, name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="*", help="summary.json of each set")
    parser.add_argument("--by-flop", help="table of the events of each class by register and reset")
    arguments = parser.parse_args()
    totals = Counter()
    by_flop = Counter()
    for path in arguments.summaries:
        if not Path(path).exists():
            print(f"FAIL gate classes: no summary {path}")
            sys.exit(1)
        summary = json.loads(Path(path).read_text())
        counts = Counter(summary["classes"])
        totals.update(counts)
        print(f"{path}: {len(summary['runs'])} runs, {dict(counts)}")
        for run in summary["runs"]:
            table = Path(run["table"])
            if not table.exists():
                print(f"FAIL gate classes: no class table {table}")
                sys.exit(1)
            with open(table) as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    level, name = flop_group(row["scope"], row["instance"])
                    by_flop[(Path(path).parent.name, row["class"], row.get("reset", ""), level, name)] += 1
    unseen = [name for name, _ in CLASSES if not totals.get(name)]
    for name, description in CLASSES:
        print(f"  {name:18} {totals.get(name, 0):7d}  {description}")
    print(f"  {'unexpected':18} {totals.get('unexpected', 0):7d}  outside every class")

    # registers of the classes that a reset of another domain excuses
    if arguments.by_flop:
        with open(arguments.by_flop, "w") as handle:
            handle.write("set\tclass\treset\tlevel\tregister\tevents\n")
            for key, count in sorted(by_flop.items()):
                handle.write("\t".join(key) + f"\t{count}\n")
        print(f"events by register in {arguments.by_flop}")
    for (folder, name, reset, level, register), count in sorted(by_flop.items()):
        if name in ("reset_unused", "unexpected"):
            print(f"  {folder:10} {name:13} {reset or '-':8} {level:7} {register:50} {count:6d}")
    if unseen or not arguments.summaries:
        print(f"FAIL gate classes: no event of {', '.join(unseen) or 'any set'}")
        sys.exit(1)
    print("PASS gate classes: every expected class matched an event")


if __name__ == "__main__":
    main()
