#!/usr/bin/env python3
"""Design description of the patched copy of the sources"""

import argparse
import filecmp
import glob
import json
import sys
from pathlib import Path


# A file, or every file of a pattern, is named in the copy where the patches
# changed it, and stays at its released place otherwise, so that the slice's
# own sign-off still covers the slice's unchanged RTL.
def placed(name, copy):
    released = sorted(glob.glob(name)) if any(mark in name for mark in "*?[") else [name]
    if not released:
        sys.exit(f"FAIL {name} names no file")
    for path in released:
        copied = Path(copy) / path
        if not copied.is_file():
            sys.exit(f"FAIL {copied} is missing from the copy")
        if not filecmp.cmp(path, copied, shallow=False):
            return f"{copy}/{name}"
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="released design description")
    parser.add_argument("--copy", required=True, help="folder of the patched copy")
    options = parser.parse_args()

    design = json.loads(Path(options.design).read_text())
    design["files"] = [placed(name, options.copy) for name in design["files"]]
    design["bench"]["files"] = [placed(name, options.copy) for name in design["bench"]["files"]]
    changed = [name for name in design["files"] + design["bench"]["files"] if name.startswith(options.copy)]
    if not changed:
        sys.exit("FAIL the patches changed no file of the design or its bench")
    for name in changed:
        print(f"patched: {name}", file=sys.stderr)
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
