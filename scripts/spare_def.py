#!/usr/bin/env python3
"""Copy of a DEF with the macros and spare cells alone, for a picture of the spares"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_def.py SOURCE.def TARGET.def")
    source, target = sys.argv[1:3]
    text = open(source).read()
    if "\nCOMPONENTS " not in text or "\nEND COMPONENTS" not in text:
        sys.exit(f"FAIL {source}: no COMPONENTS section")
    head, rest = text.split("\nCOMPONENTS ", 1)
    body, tail = rest.split("\nEND COMPONENTS", 1)

    # keep macros and spare_* cells
    entries = re.findall(r"^\s*- .*?;\s*$", body, re.M | re.S)
    kept = [entry for entry in entries
            if re.match(r"\s*- spare_", entry) or not re.match(r"\s*- \S+ sg13g2_", entry)]
    spares = sum(1 for entry in kept if re.match(r"\s*- spare_", entry))
    if not spares:
        sys.exit(f"FAIL {source}: no spare cells")

    # drop wiring, which would hide the cells
    head = re.sub(r"\nSPECIALNETS .*?\nEND SPECIALNETS", "", head + "\n", flags=re.S)
    tail = re.sub(r"\nSPECIALNETS .*?\nEND SPECIALNETS", "", tail, flags=re.S)
    tail = re.sub(r"\nNETS .*?\nEND NETS", "", tail, flags=re.S)
    tail = re.sub(r"\nGROUPS .*?\nEND GROUPS", "", tail, flags=re.S)
    with open(target, "w") as out:
        out.write(head + f"COMPONENTS {len(kept)} ;\n" + "\n".join(kept) + "\nEND COMPONENTS" + tail)
    print(f"{target}: {spares} spare cells and {len(kept) - spares} macros")


if __name__ == "__main__":
    main()
