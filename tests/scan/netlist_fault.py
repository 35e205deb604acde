#!/usr/bin/env python3
# Netlist copy with one pin tied to a constant

import argparse
import re
import sys
from pathlib import Path

import netlist


# cell behind the port's buffers
def driver_of(path, cell_paths, port):
    cells = netlist.read_cells(cell_paths)
    modules = netlist.read_netlist(path)
    module = next(iter(modules.values()))
    tracer = netlist.Tracer(module, cells, {})
    net = port
    while True:
        if net not in tracer.drivers:
            sys.exit(f"nothing drives {net}")
        instance, _ = tracer.drivers[net]
        follower = cells[instance.cell].follower
        if follower is None:
            return instance.name
        net = instance.pins[follower[0]][0]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one pin of one instance tied to 0 or 1.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--instance", help="instance name as the netlist spells it, unescaped")
    target.add_argument("--driver-of", help="output port whose driving cell, behind buffers, is taken")
    parser.add_argument("--cells", action="append", default=[], help="cell models, for --driver-of")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", choices=("0", "1"), required=True)
    arguments = parser.parse_args()

    if arguments.driver_of:
        arguments.instance = driver_of(arguments.netlist, arguments.cells, arguments.driver_of)
    text = open(arguments.netlist).read()
    plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", arguments.instance)
    token = arguments.instance if plain else "\\" + arguments.instance + " "
    header = re.compile(r"^\s*\w+\s+" + re.escape(token) + r"\s*\(", re.MULTILINE)
    matches = list(header.finditer(text))
    if len(matches) != 1:
        sys.exit(f"{len(matches)} instances named {arguments.instance}")
    start = matches[0].start()
    end = text.index(";", matches[0].end())
    statement = text[start:end]
    connection = re.compile(r"\.\s*" + re.escape(arguments.pin) + r"\s*\(([^()]*)\)")
    found = connection.search(statement)
    if found is None:
        sys.exit(f"{arguments.instance} has no connection on {arguments.pin}")
    tied = statement[:found.start()] + f".{arguments.pin}(1'b{arguments.value})" + statement[found.end():]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + tied + text[end:])
    print(f"{arguments.out}: {arguments.instance}.{arguments.pin} was {found.group(1).strip()}, "
          f"now 1'b{arguments.value}")


if __name__ == "__main__":
    main()
