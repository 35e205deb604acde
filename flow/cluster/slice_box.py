#!/usr/bin/env python3
"""Slice black box for the cluster's synthesis."""

import argparse
import re
from pathlib import Path


def ports(rtl, module):
    """Port declarations of the module's header, comments and parameters left out."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(rtl).read_text(), flags=re.S)
    start = re.search(rf"\bmodule\s+{module}\b", text)
    if not start:
        raise SystemExit(f"{rtl} declares no module {module}")
    header = text[start.end():text.index(");", start.end())]
    header = re.sub(r"\bimport\s+[\w:*,\s]+;", "", header)
    header = re.sub(r"#\s*\((.*?)\)\s*\(", "(", header, flags=re.S)
    found = [line.strip().rstrip(",") for line in header.lstrip(" \n(").splitlines() if line.strip()]
    if not found or not all(re.match(r"(input|output)\s", line) for line in found):
        raise SystemExit(f"cannot read the ports of {module} in {rtl}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="the slice's top module")
    parser.add_argument("--module", default="lid_slice")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    declared = ports(args.rtl, args.module)
    lines = ["// Slice ports for the cluster's synthesis, which keeps the slice as a black box", "",
             "(* blackbox *)", f"module {args.module} ("]
    lines += [f"  {line}{',' if index < len(declared) - 1 else ''}" for index, line in enumerate(declared)]
    lines += [");", "endmodule", ""]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    print(f"black box {args.module} with {len(declared)} ports")


if __name__ == "__main__":
    main()
