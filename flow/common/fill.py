#!/usr/bin/env python3
# Fill of one level's top cell

import argparse
import json
import multiprocessing
import re
import sys
import time
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from kit_layers import LayerMapError, layer_map, lef_macros  # noqa: E402

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_METALS = ["TopMetal1", "TopMetal2"]

# Shapes of each fill layer, largest first, within the kit's widths: 1 to
# 5 um on Activ and Metal1 to Metal5, 5 to 10 um on the top metals.
SMALL = [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (2.0, 2.0), (5.0, 1.0), (1.0, 5.0), (2.0, 1.0), (1.0, 2.0)]
PATTERNS = {
    "Activ": SMALL,
    "metal": SMALL,
    "top": [(10.0, 10.0), (10.0, 5.0), (5.0, 10.0), (5.0, 5.0)],
}

# Space between fill shapes of one layer: 0.6 um on Activ and Metal1 to
# Metal5, where the kit asks 0.42 um, and the kit's 3 um on the top metals.
FILL_SPACE = {"Activ": 0.6, "metal": 0.6, "top": 3.0}

# Space from fill to the drawn shapes of its own layer (AFil.c1, MFil.c,
# TM1Fil.c, TM2Fil.c), and to the level's outline.
DRAWN_SPACE = {"Activ": 0.42, "metal": 0.42, "top": 3.0}
EDGE_SPACE = {"Activ": 1.1, "metal": 0.42, "top": 3.0}

# Activ fill keeps 1.1 um from Cont and GatPoly (AFil.c), 1 um from the
# edges of NWell and nBuLay (AFil.d) and from TRANS (AFil.e), and 1.5 um
# from the edges of PWell:block (AFil.i).
ACTIV_SPACES = [("Cont.drawing", 1.1, "shape"), ("GatPoly.drawing", 1.1, "shape"),
                ("NWell.drawing", 1.0, "edge"), ("nBuLay.drawing", 1.0, "edge"),
                ("TRANS.drawing", 1.0, "shape"), ("PWell.block", 1.5, "edge")]

# Tiles measured apart, each on one process
TILE_UM = 200.0


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(message, flush=True)


def kind_of(layer):
    if layer == "Activ":
        return "Activ"
    return "top" if layer in TOP_METALS else "metal"


# Layer numbers from the kit's layer properties
def fill_sources(path):
    try:
        sources = layer_map(path)
    except LayerMapError as error:
        fail(str(error))
    for layer in ["Activ"] + METALS:
        for kind in ("drawing", "filler", "nofill"):
            if f"{layer}.{kind}" not in sources:
                fail(f"{path} has no layer {layer}.{kind}")
    return sources


# DEF reading
class Design:
    def __init__(self, path, cells):
        self.path = path
        self.units = 1000
        self.die = None
        self.instances = []
        self.pins = []
        self.wires = {}
        self.net_use = {}
        self.connections = {}
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = db.DBox(*[int(value) / self.units for value in die.groups()])
        self.read_components(self.section(text, "COMPONENTS"), cells)
        self.read_pins(self.section(text, "PINS"))
        self.read_nets(self.section(text, "NETS"))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if match is None:
            fail(f"DEF has no {name} section")
        return match[1]

    def read_components(self, text, cells):
        pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
        for statement in text.split(";"):
            match = pattern.search(statement)
            if match is None:
                continue
            name, master, x, y, orient = match.groups()
            if master not in cells or cells[master]["size"] is None:
                fail(f"no LEF size for {master} of {name}")
            width, height = cells[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x) / self.units, int(y) / self.units
            self.instances.append({"name": name, "master": master, "class": cells[master]["class"],
                                   "box": db.DBox(x, y, x + width, y + height), "orient": orient})

    def read_pins(self, text):
        for statement in text.split(";"):
            words = statement.split()
            if not words or words[0] != "-":
                continue
            if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                continue
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if place is None:
                continue
            x, y, orient = int(place[1]), int(place[2]), place[3]
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                box = oriented(db.Box(int(x1), int(y1), int(x2), int(y2)), orient)
                self.pins.append((layer, db.DBox(box.left + x, box.bottom + y, box.right + x, box.top + y)
                                  * (1.0 / self.units)))

    def read_nets(self, text):
        for statement in re.split(r";\s*\n", text):
            head = re.match(r"\s*- (\S+)", statement)
            if head is None:
                continue
            name = head[1]
            use = re.search(r"\+ USE (\S+)", statement)
            self.net_use[name] = use[1] if use else "SIGNAL"
            head_text = statement.split("+", 1)[0]
            self.connections[name] = [f"{inst} {pin}".replace("\\", "")
                                      for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head_text)]
            routed = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*)", statement, re.S)
            if routed is None:
                continue
            self.wires[name] = list(self.route_shapes(routed[1]))

    def route_shapes(self, text):
        """(layer, box in um, is_via) of every segment, via and patch."""
        for part in re.split(r"\bNEW\b", text):
            tokens = re.findall(r"\(|\)|[^\s()]+", part)
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    index = end + 1
                elif token == "RECT":
                    end = tokens.index(")", index + 1)
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:end])
                    x, y = points[-1]
                    yield layer, db.DBox(x + dx1, y + dy1, x + dx2, y + dy2) * (1.0 / self.units), False
                    index = end + 1
                elif token in ("TAPER", "VIRTUAL"):
                    index += 1
                elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                    index += 2
                else:
                    if points:
                        x, y = points[-1]
                        yield layer, db.DBox(x, y, x, y) * (1.0 / self.units), True
                    index += 1
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                yield layer, db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)) * (1.0 / self.units), False


def oriented(box, orient):
    """A pin box of a pin placed at the origin in an orientation."""
    transforms = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                  "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}
    return db.Trans(transforms[orient], 0, 0) * box


def placed(box, block, orient):
    """A box of a block's own coordinates where the block stands (DEF
    orientations N and FS, which the cluster uses)."""
    if orient == "N":
        return db.DBox(box.left + block.left, box.bottom + block.bottom, box.right + block.left, box.top + block.bottom)
    if orient == "FS":
        return db.DBox(box.left + block.left, block.top - box.top, box.right + block.left, block.top - box.bottom)
    fail(f"a block placed {orient} is not handled")


# Keep-outs
class KeepOuts:
    """Regions in um, by layer, where no fill goes."""

    def __init__(self, dbu):
        self.dbu = dbu
        self.regions = {}

    def add(self, layer, box):
        self.regions.setdefault(layer, db.Region()).insert(box.to_itype(self.dbu))

    def region(self, layer):
        return self.regions.get(layer, db.Region()).merged()


def protected_wires(design, nets, own_um, column_um, keep, layers, transform=None):
    """Keep fill off a set of nets: by own_um on each wire's layer and
    column_um on every other layer."""
    shapes = 0
    for net in nets:
        for layer, box, _ in design.wires.get(net, []):
            if layer not in METALS:
                continue
            if transform is not None:
                box = transform(box)
            shapes += 1
            for other in layers:
                distance = own_um if other == layer else column_um
                keep.add(other, box.enlarged(distance, distance))
    return shapes


def is_leaf(design, net, masters):
    """A clock net that reaches the clock pin of a register, a clock gate or
    an SRAM and drives none of the tree's own buffers or inverters. A net
    that also feeds a tree cell carries the arrival of every sink below that
    cell, so it is kept clear like the trunk."""
    pins = [connection.split() for connection in design.connections.get(net, [])]
    feeds_tree = any(pin == "A" and re.fullmatch(r"sg13g2_(buf|inv)_\d+", masters.get(inst, "")) for inst, pin in pins)
    return not feeds_tree and any(re.fullmatch(r"(A_|B_)?CLK", pin) for _, pin in pins)


# Fill of one tile
LAYOUT = None
TOP = None
SOURCES = {}
JOB = {}


def drawn_region(layer, box):
    """Drawn and pin shapes of a layer over a box, at any depth."""
    region = db.Region()
    ibox = box.to_itype(LAYOUT.dbu)
    for name in (f"{layer}.drawing", f"{layer}.pin", f"{layer}.mask", f"{layer}.nofill"):
        if name in SOURCES and SOURCES[name] is not None:
            region += db.Region(db.RecursiveShapeIterator(LAYOUT, TOP, SOURCES[name], ibox, False))
    return region.merged()


def pack(area, width, height, space):
    """Boxes of one size packed into an area, each wholly inside it and
    space apart, with the grid aligned to each free polygon; returns the
    boxes and the area that they leave."""
    dbu = LAYOUT.dbu
    scratch = db.Layout()
    scratch.dbu = dbu
    shape_cell = scratch.create_cell("shape")
    target = scratch.create_cell("target")
    layer = scratch.layer(1, 0)
    half = round(space / 2 / dbu)
    w, h = round(width / dbu), round(height / dbu)
    shape_cell.shapes(layer).insert(db.Box(half, half, half + w, half + h))
    footprint = db.Box(0, 0, w + 2 * half, h + 2 * half)
    target.fill_region(area.sized(half), shape_cell.cell_index(), footprint, None)

    # keep the boxes that lie wholly inside the area
    # The packer may place a footprint over a hole of a polygon, so each box
    # is held to the area again.
    box = shape_cell.bbox()
    candidates = db.Region()
    for instance in target.each_inst():
        for trans in instance.cell_inst.each_trans():
            candidates.insert(trans * box)
    outside = db.Region(area.bbox().enlarged(db.Vector(half, half))) - area
    placed = candidates.not_overlapping(outside)
    if placed.is_empty():
        return [], area
    return [polygon.bbox() for polygon in placed.each()], area - placed.sized(2 * half)


def fill_tile(job):
    layer, tile = job
    kind = kind_of(layer)
    dbu = LAYOUT.dbu
    space = FILL_SPACE[kind]
    reach = tile.enlarged(10.0, 10.0)

    # free area: inside the tile and the level's edges, away from drawn shapes and keep-outs
    inner = JOB["die"].enlarged(-EDGE_SPACE[kind], -EDGE_SPACE[kind])
    tile_inner = tile.enlarged(-space / 2, -space / 2) & inner
    if tile_inner.empty():
        return layer, []
    free = db.Region(tile_inner.to_itype(dbu))
    keep = JOB["keep"].get(layer)
    if keep is not None:
        free -= keep & db.Region(reach.to_itype(dbu))
    if free.is_empty():
        return layer, []
    free -= drawn_region(layer, reach).sized(round(DRAWN_SPACE[kind] / dbu))
    if layer == "Activ":
        for name, distance, how in ACTIV_SPACES:
            if SOURCES.get(name) is None:
                continue
            shapes = db.Region(db.RecursiveShapeIterator(LAYOUT, TOP, SOURCES[name], reach.to_itype(dbu), False)).merged()
            grow = round(distance / dbu)
            free -= shapes.sized(grow) - shapes.sized(-grow) if how == "edge" else shapes.sized(grow)
    free.merge()

    # fill shapes, largest first, each pass in what the last left
    shapes = []
    for width, height in PATTERNS[kind]:
        if free.is_empty():
            break
        boxes, free = pack(free, width, height, space)
        shapes += boxes
        free.merge()
    return layer, [(box.left, box.bottom, box.right, box.top) for box in shapes]


def main():
    global LAYOUT, TOP, SOURCES, JOB
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_", required=True, help="the routed DEF of the level")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--layers", required=True, help="fill layers, comma separated")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=DEF",
                        help="a hardened block: no fill over it below TopMetal2, and none over its clock wires")
    parser.add_argument("--black-box", action="append", default=[], metavar="CELL=HALO",
                        help="a macro with no fill over it, and none below TopMetal2 within HALO um west of it")
    parser.add_argument("--clock-space", type=float, nargs=2, required=True, metavar=("OWN", "COLUMN"),
                        help="space of fill to the clock tree's wires on their layer and on every other layer, um")
    parser.add_argument("--leaf-space", type=float, nargs=2, required=True, metavar=("OWN", "COLUMN"),
                        help="the same for clock nets that reach a register's or a macro's clock pin")
    parser.add_argument("--quiet", action="append", default=[], metavar="PATTERN=OWN,COLUMN",
                        help="nets with a connection 'INSTANCE PIN' (or 'PIN NAME') that matches the pattern, "
                             "kept apart from fill like the clocks, by their own spaces")
    parser.add_argument("--pin-space", type=float, required=True, help="keep-out around signal pins, um")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    start = time.time()

    # read the layout, the DEF and the cells
    names = fill_sources(args.layer_properties)
    cells = lef_macros(args.lef)
    layers = args.layers.split(",")
    for layer in layers:
        if layer not in ["Activ"] + METALS:
            fail(f"no fill is made on {layer}")
    say(f"reading {args.gds}")
    LAYOUT = db.Layout()
    LAYOUT.read(args.gds)
    TOP = LAYOUT.cell(args.top)
    if TOP is None:
        fail(f"{args.gds} has no cell {args.top}")
    for layer in layers:
        index = LAYOUT.find_layer(*names[f"{layer}.filler"])
        if index is not None and not TOP.shapes(index).is_empty():
            fail(f"the top cell of {args.gds} already holds {layer} fill")
    SOURCES = {name: LAYOUT.find_layer(*source) for name, source in names.items()}
    say(f"reading {args.def_}")
    design = Design(args.def_, cells)
    die = TOP.dbbox()
    if abs(die.width() - design.die.width()) > 0.01 or abs(die.height() - design.die.height()) > 0.01:
        fail(f"the GDS extent {die} is not the DEF's die {design.die}")
    die = design.die
    say(f"  {len(design.instances)} instances, {len(design.pins)} signal pin shapes, {len(design.wires)} routed nets")

    # keep-outs
    keep = KeepOuts(LAYOUT.dbu)

    # no Activ fill over any cell, macro or block outline
    if "Activ" in layers:
        for instance in design.instances:
            keep.add("Activ", instance.get("box"))

    # macros: none of their own layers, nor below TopMetal2 over a block
    blocks = dict(text.split("=", 1) for text in args.block)
    black_boxes = {name: float(halo) for name, halo in (text.split("=", 1) for text in args.black_box)}
    for instance in design.instances:
        box = instance["box"]
        if instance["master"] in blocks:
            for layer in layers:
                if layer != "TopMetal2":
                    space = EDGE_SPACE[kind_of(layer)]
                    keep.add(layer, box.enlarged(space, space))
        elif instance["master"] in black_boxes:
            halo = black_boxes[instance["master"]]
            for layer in layers:
                space = EDGE_SPACE[kind_of(layer)]
                keep.add(layer, box.enlarged(space, space))
                if layer != "TopMetal2":
                    keep.add(layer, db.DBox(die.left, box.bottom - space, box.left, box.top + space))
                    keep.add(layer, db.DBox(box.left - halo, box.bottom - space, box.left, box.top + space))
        elif instance["class"] == "BLOCK":
            # Keep fill off an SRAM's own layers, and off the Metal5 straps
            # above it, which bring the SRAMs' Metal5 near the kit's maximum.
            for layer in layers:
                if layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
                    keep.add(layer, box.enlarged(DRAWN_SPACE["metal"], DRAWN_SPACE["metal"]))

    # signal pins and their access from the edge: a column through every layer
    for layer, box in design.pins:
        grown = box.enlarged(args.pin_space, args.pin_space)
        if grown.left - die.left < args.pin_space * 2:
            grown.left = die.left
        if die.right - grown.right < args.pin_space * 2:
            grown.right = die.right
        if grown.bottom - die.bottom < args.pin_space * 2:
            grown.bottom = die.bottom
        if die.top - grown.top < args.pin_space * 2:
            grown.top = die.top
        for other in layers:
            keep.add(other, grown)

    # clock wires: a column free of fill through every layer
    metal_layers = [layer for layer in layers if layer != "Activ"]
    clocks = [net for net, use in design.net_use.items() if use == "CLOCK"]
    masters = {instance["name"].replace("\\", ""): instance["master"] for instance in design.instances}
    leaves = [net for net in clocks if is_leaf(design, net, masters)]
    trunk = [net for net in clocks if net not in leaves]
    for kind, nets, (own, column) in (("trunk", trunk, args.clock_space), ("leaf", leaves, args.leaf_space)):
        count = protected_wires(design, nets, own, column, keep, metal_layers)
        say(f"  {len(nets)} clock {kind} nets, {count} wire shapes kept {own:g} um apart on their layer, "
            f"{column:g} um on others")
    for name, path in blocks.items():
        block_design = Design(path, cells)
        block_clocks = [net for net, use in block_design.net_use.items() if use == "CLOCK"]
        for instance in design.instances:
            if instance["master"] != name:
                continue
            column = max(args.clock_space[1], args.leaf_space[1])
            count = protected_wires(block_design, block_clocks, column, column, keep, metal_layers,
                                    lambda box, instance=instance: placed(box, instance["box"], instance["orient"]))
            say(f"  {instance['name']}: {count} clock wire shapes of the block kept {column:g} um apart")

    # quiet nets
    for text in args.quiet:
        pattern, spaces = text.split("=", 1)
        quiet_own, quiet_column = (float(value) for value in spaces.split(","))
        matcher = re.compile(pattern)
        nets = [net for net in design.wires
                if any(matcher.fullmatch(connection) for connection in design.connections.get(net, []))]
        if not nets:
            fail(f"--quiet {pattern} matches no routed net")
        count = protected_wires(design, nets, quiet_own, quiet_column, keep, metal_layers)
        say(f"  {len(nets)} nets like {pattern}: {count} wire shapes kept {quiet_own:g} um apart, {quiet_column:g} um on others")

    # fill every tile of every layer
    JOB = {"die": die, "keep": {layer: keep.region(layer) for layer in layers}, "origin": (die.left, die.bottom)}
    tiles = []
    x = die.left
    while x < die.right:
        y = die.bottom
        while y < die.top:
            tiles.append(db.DBox(x, y, min(x + TILE_UM, die.right), min(y + TILE_UM, die.top)))
            y += TILE_UM
        x += TILE_UM
    work = [(layer, tile) for layer in layers for tile in tiles]
    say(f"filling {len(layers)} layers in {len(tiles)} tiles each on {args.jobs} processes")
    shapes = {layer: [] for layer in layers}
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        for count, (layer, boxes) in enumerate(pool.imap_unordered(fill_tile, work), 1):
            shapes[layer] += boxes
            if count % len(tiles) == 0:
                say(f"  {count} of {len(work)} tiles filled")

    # write the fill into the top cell
    summary = {"gds": args.gds, "top": args.top, "layers": {}}
    die_area = die.area()
    for layer in layers:
        index = LAYOUT.layer(*names[f"{layer}.filler"])
        target = TOP.shapes(index)
        area = 0
        for left, bottom, right, top in shapes[layer]:
            target.insert(db.Box(left, bottom, right, top))
            area += (right - left) * (top - bottom)
        area *= LAYOUT.dbu * LAYOUT.dbu
        summary["layers"][layer] = {"shapes": len(shapes[layer]), "area_um2": round(area, 1),
                                    "share_of_die_pct": round(100 * area / die_area, 2)}
        say(f"  {layer:10} {len(shapes[layer]):8} shapes, {100 * area / die_area:5.1f}% of the die")
    if sum(entry["shapes"] for entry in summary["layers"].values()) == 0:
        fail("no fill shape was made")
    LAYOUT.write(args.out)
    Path(args.report).write_text(json.dumps(summary, indent=2) + "\n")
    say(f"wrote {args.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
