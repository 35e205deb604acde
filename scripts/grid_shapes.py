# Supply shapes of a routed database

# Runs inside openroad -python. Writes one row for each special wire, via
# array, block pin and instance supply pin shape of the named nets, in um.

import csv
import os
import sys

import odb

database = os.environ["GRID_DB"]
nets = os.environ["GRID_NETS"].split()
out = os.environ["GRID_OUT"]

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
scale = float(block.getDbUnitsPerMicron())


def um(value):
    return f"{value / scale:.4f}"


# corners of an instance's pin shape in the die
def placed(transform, box):
    low = odb.Point(box.xMin(), box.yMin())
    high = odb.Point(box.xMax(), box.yMax())
    transform.apply(low)
    transform.apply(high)
    xs = sorted([low.getX(), high.getX()])
    ys = sorted([low.getY(), high.getY()])
    return xs[0], ys[0], xs[1], ys[1]


def via_rows(net_name, sbox):
    via = sbox.getTechVia()
    name = via.getName() if via else sbox.getBlockVia().getName()
    boxes = via.getBoxes() if via else sbox.getBlockVia().getBoxes()
    origin_x, origin_y = sbox.getViaXY()
    cuts = [b for b in boxes if b.getTechLayer().getType() == "CUT"]
    metals = [b for b in boxes if b.getTechLayer().getType() != "CUT"]
    if not cuts or len({b.getTechLayer().getName() for b in cuts}) != 1:
        sys.exit(f"via {name} of {net_name} at {origin_x},{origin_y} has no single cut layer")
    cut_layer = cuts[0].getTechLayer()
    cut_box = [
        min(b.xMin() for b in cuts), min(b.yMin() for b in cuts),
        max(b.xMax() for b in cuts), max(b.yMax() for b in cuts),
    ]
    below = cut_layer.getLowerLayer().getName()
    above = cut_layer.getUpperLayer().getName()
    rows = []
    for metal in metals:
        layer = metal.getTechLayer().getName()
        if layer not in (below, above):
            sys.exit(f"via {name} of {net_name} has a shape on {layer}")
        rows.append([
            "enclosure", net_name, layer,
            um(origin_x + metal.xMin()), um(origin_y + metal.yMin()),
            um(origin_x + metal.xMax()), um(origin_y + metal.yMax()),
            "", name, "",
        ])
    rows.append([
        "via", net_name, cut_layer.getName(),
        um(origin_x + cut_box[0]), um(origin_y + cut_box[1]),
        um(origin_x + cut_box[2]), um(origin_y + cut_box[3]),
        len(cuts), name, f"{below}:{above}",
    ])
    return rows


with open(out, "w", newline="") as handle:
    table = csv.writer(handle)
    table.writerow(["kind", "net", "layer", "x0", "y0", "x1", "y1", "cuts", "owner", "detail"])
    for net_name in nets:
        net = block.findNet(net_name)
        if net is None:
            sys.exit(f"net {net_name} is not in {database}")
        counts = {"wire": 0, "via": 0, "port": 0, "pin": 0}

        # special wires and via arrays
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    rows = via_rows(net_name, sbox)
                    table.writerows(rows)
                    counts["via"] += 1
                    continue
                table.writerow([
                    "wire", net_name, sbox.getTechLayer().getName(),
                    um(sbox.xMin()), um(sbox.yMin()), um(sbox.xMax()), um(sbox.yMax()),
                    "", "", sbox.getWireShapeType(),
                ])
                counts["wire"] += 1

        # block pins
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    table.writerow([
                        "port", net_name, box.getTechLayer().getName(),
                        um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()),
                        "", port.getName(), "",
                    ])
                    counts["port"] += 1

        # supply pins of the instances
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            transform = inst.getTransform()
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is None or layer.getType() != "ROUTING":
                        continue
                    x0, y0, x1, y1 = placed(transform, box)
                    table.writerow([
                        "pin", net_name, layer.getName(), um(x0), um(y0), um(x1), um(y1),
                        "", inst.getName(), f"{master.getName()}:{master.getType()}",
                    ])
                    counts["pin"] += 1
        print(f"{net_name}: {counts['wire']} wires, {counts['via']} via arrays, "
              f"{counts['port']} port shapes, {counts['pin']} instance pin shapes", flush=True)
