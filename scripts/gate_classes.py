#!/usr/bin/env python3
# Expected classes of the timed gate simulation, counted over its sets

import json
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_checks import CLASSES  # noqa: E402


def main():
    totals = Counter()
    for path in sys.argv[1:]:
        if not Path(path).exists():
            print(f"FAIL gate classes: no summary {path}")
            sys.exit(1)
        summary = json.loads(Path(path).read_text())
        counts = Counter(summary["classes"])
        totals.update(counts)
        print(f"{path}: {len(summary['runs'])} runs, {dict(counts)}")
    unseen = [name for name, _ in CLASSES if not totals.get(name)]
    for name, description in CLASSES:
        print(f"  {name:18} {totals.get(name, 0):7d}  {description}")
    print(f"  {'unexpected':18} {totals.get('unexpected', 0):7d}  outside every class")
    if unseen or not sys.argv[1:]:
        print(f"FAIL gate classes: no event of {', '.join(unseen) or 'any set'}")
        sys.exit(1)
    print("PASS gate classes: every expected class matched an event")


if __name__ == "__main__":
    main()
