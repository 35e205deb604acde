#!/usr/bin/env python3
"""Wire order of routed nets that extraction splits."""

# The router writes each segment and via of a net as a path of its own, in
# any order. A reader of the DEF joins a path to the net's tree at its first
# point, so a path that only ends on the tree can leave part of the net
# unconnected in the extraction, although the metal is whole. This script
# finds the nets whose extracted resistance network leaves a pin apart, and
# writes their paths again, each one starting on the part already written.
# The shapes stay exactly as they are.

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
TECH_VIA = re.compile(r"^(?:Via|via)(\d)")
TOP_VIA = re.compile(r"^(?:TopVia|topvia)(\d)", re.I)


def spef_split_nets(path):
    """Names of nets whose pins the extracted resistors do not join."""
    names = {}
    split = []
    net = None
    pins = []
    edges = []
    section = None
    in_map = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*") and " " in line and not line.startswith("*D_NET") \
                    and not line.startswith("*PORTS") and not line.startswith("*POWER"):
                key, value = line.split(None, 1)
                names[key] = value.strip()
                continue
            if line.strip():
                in_map = False
        if line.startswith("*D_NET"):
            net = line.split()[1]
            pins = []
            edges = []
            section = None
        elif line.startswith("*CONN"):
            section = "conn"
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END") and net is not None:
            if not joined(pins, edges):
                split.append(names.get(net, net))
            net = None
        elif net is not None and section == "conn" and line.startswith(("*I", "*P")):
            pins.append(line.split()[1])
        elif net is not None and section == "res" and line.strip():
            fields = line.split()
            edges.append((fields[1], fields[2]))
    return split


def joined(pins, edges):
    """True where every pin lies in one component of the resistor graph."""
    if len(pins) < 2:
        return True
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in edges:
        parent[root(a)] = root(b)
    return len({root(pin) for pin in pins}) == 1


def via_layers(text):
    """Bottom and top routing layer of each via that the DEF defines."""
    layers = {}
    body = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if body:
        for name, bottom, top in re.findall(r"^\s*- (\S+) .*?\+ LAYERS (\S+) \S+ (\S+)", body.group(1), re.M):
            layers[name] = (bottom, top)
    return layers


def other_layer(via, layer, layers):
    """The layer that a path is on after it passes a via."""
    if via in layers:
        bottom, top = layers[via]
    elif TOP_VIA.match(via):
        level = int(TOP_VIA.match(via).group(1))
        bottom, top = ("Metal5", "TopMetal1") if level == 1 else ("TopMetal1", "TopMetal2")
    elif TECH_VIA.match(via):
        level = int(TECH_VIA.match(via).group(1))
        bottom, top = f"Metal{level}", f"Metal{level + 1}"
    else:
        return None
    return top if layer == bottom else bottom


class Path_:
    """One path of a net's routing, with its first and last node."""

    def __init__(self, text, layers):
        self.text = text.strip()
        tokens = re.findall(r"\([^)]*\)|\S+", self.text)
        self.layer = tokens[0]
        self.simple = True
        self.steps = []
        self.nodes = []
        layer = self.layer
        x = y = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                match = POINT.fullmatch(token)
                fields = token.strip("() ").split()
                if not match or len(fields) != 2:
                    self.simple = False
                if match:
                    x = match.group(1) if match.group(1) != "*" else x
                    y = match.group(2) if match.group(2) != "*" else y
                    self.steps.append(("point", x, y))
                    self.nodes.append((x, y, layer))
            elif token in ("RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"):
                self.simple = False
                if token in ("MASK", "TAPERRULE", "STYLE"):
                    index += 1
                elif token in ("RECT", "VIRTUAL"):
                    index += 1
                    if token == "VIRTUAL" and index < len(tokens):
                        match = POINT.fullmatch(tokens[index])
                        if match:
                            x, y = match.group(1), match.group(2)
            else:
                after = other_layer(token, layer, layers)
                if after is None:
                    self.simple = False
                else:
                    layer = after
                    self.steps.append(("via", token))
                    self.nodes.append((x, y, layer))
            index += 1
        self.first = self.nodes[0] if self.nodes else None
        self.last = self.nodes[-1] if self.nodes else None
        self.end_layer = layer

    def reversed_text(self):
        """The same shapes, written from the last node to the first."""
        points = []
        for step in self.steps:
            if step[0] == "point":
                points.append([f"( {step[1]} {step[2]} )"])
            else:
                points[-1].append(step[1])
        words = [self.end_layer]
        for point in reversed(points):
            words.append(point[0])
            words.extend(reversed(point[1:]))
        return " ".join(words)


def order(paths):
    """Paths in an order in which each one starts on the nodes before it."""
    placed = set()
    written = []
    left = list(paths)
    changed = False
    while left:
        pick = None
        for path in left:
            if path.first in placed:
                pick = (path, path.text)
                break
        if pick is None:
            for path in left:
                if path.simple and path.last in placed:
                    pick = (path, path.reversed_text())
                    break
        if pick is None:
            pick = (left[0], left[0].text)
        path, text = pick
        if path is not left[0] or text != path.text:
            changed = True
        left.remove(path)
        written.append(text)
        placed.update(path.nodes)
    return written, changed


def rewrite(text, nets):
    """DEF text with the routing of the named nets in tree order."""
    layers = via_layers(text)
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[start:end]
    statements = re.split(r"(?m)^(?=\s*- )", body)
    wanted = set(nets)
    done = []
    for number, statement in enumerate(statements):
        head = re.match(r"\s*- (\S+)", statement)
        if not head or head.group(1).replace("\\", "") not in wanted and head.group(1) not in wanted:
            continue
        routed = re.search(r"\+ ROUTED (.*?)(?=\n\s*\+ |\s*;\s*$)", statement, re.S)
        if not routed:
            continue
        parts = re.split(r"\s+NEW\s+", routed.group(1).strip())
        paths = [Path_(part, layers) for part in parts]
        written, changed = order(paths)
        if changed:
            wires = "\n      NEW ".join(written)
            statements[number] = statement[:routed.start(1)] + wires + statement[routed.end(1):]
            done.append(head.group(1))
    return text[:start] + "".join(statements) + text[end:], done


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="extraction of the DEF")
    parser.add_argument("--def", dest="def_path", help="DEF to rewrite in place")
    parser.add_argument("--check", action="store_true", help="only fail where a net is split")
    arguments = parser.parse_args()

    split = spef_split_nets(arguments.spef)
    print(f"{len(split)} nets split in {arguments.spef}")
    for name in split[:20]:
        print(f"  {name}")
    if arguments.check:
        sys.exit(1 if split else 0)
    if not split:
        return
    path = Path(arguments.def_path)
    text, done = rewrite(path.read_text(), split)
    path.write_text(text)
    print(f"wrote the paths of {len(done)} nets in tree order")
    missing = set(split) - set(name.replace("\\", "") for name in done) - set(done)
    if missing:
        print(f"no change found for {len(missing)} nets: {' '.join(sorted(missing)[:10])}")
        sys.exit(1)


if __name__ == "__main__":
    main()
