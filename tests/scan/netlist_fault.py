#!/usr/bin/env python3
# Netlist copy with one pin changed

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


# statement of one instance, as (start, end)
def statement_of(text, instance):
    # A name with a dollar sign may stand plain or escaped.
    plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance)
    tokens = ([instance] if plain else []) + ["\\" + instance + " "]
    matches = []
    for token in tokens:
        header = re.compile(r"^\s*\w+\s+" + re.escape(token) + r"\s*\(", re.MULTILINE)
        matches += list(header.finditer(text))
    if len(matches) != 1:
        sys.exit(f"{len(matches)} instances named {instance}")
    return matches[0].start(), text.index(";", matches[0].end())


def pin_connection(statement, instance, pin):
    found = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)", statement)
    if found is None:
        sys.exit(f"{instance} has no connection on {pin}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one pin of one instance tied to 0 or 1, "
                                                 "or moved to the net of another pin.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--instance", help="instance name as the netlist spells it, unescaped")
    target.add_argument("--driver-of", help="output port whose driving cell, behind buffers, is taken")
    parser.add_argument("--cells", action="append", default=[], help="cell models, for --driver-of")
    parser.add_argument("--pin", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--value", choices=("0", "1"))
    source.add_argument("--net-of", nargs=2, metavar=("INSTANCE", "PIN"),
                        help="connect the pin to the net of this instance's pin")
    arguments = parser.parse_args()

    if arguments.driver_of:
        arguments.instance = driver_of(arguments.netlist, arguments.cells, arguments.driver_of)
    text = open(arguments.netlist).read()
    if arguments.net_of:
        other, other_pin = arguments.net_of
        other_start, other_end = statement_of(text, other)
        connection = pin_connection(text[other_start:other_end], other, other_pin).group(1).strip()
        # an escaped name ends at white space
        if connection.startswith("\\"):
            connection += " "
    else:
        connection = f"1'b{arguments.value}"
    start, end = statement_of(text, arguments.instance)
    statement = text[start:end]
    found = pin_connection(statement, arguments.instance, arguments.pin)
    changed = statement[:found.start()] + f".{arguments.pin}({connection})" + statement[found.end():]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"{arguments.out}: {arguments.instance}.{arguments.pin} was {found.group(1).strip()}, "
          f"now {connection}")


if __name__ == "__main__":
    main()
