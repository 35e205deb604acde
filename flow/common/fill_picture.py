#!/usr/bin/env python3
# Picture of a filled corner

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from kit_layers import LayerMapError, layer_map  # noqa: E402

# drawn shapes in full colours, fill in light ones
COLORS = {"drawing": [0x2050c0, 0x30a030, 0x8040c0], "filler": [0xf09090, 0xf0c080, 0xe090d0]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--box", required=True, help="x1,y1,x2,y2 in um")
    parser.add_argument("--layers", required=True, help="layer names, comma separated, up to three")
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--size", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the layout
    try:
        names = layer_map(args.layer_properties)
    except LayerMapError as error:
        print(f"FAIL {error}")
        return 1
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    layout = view.cellview(0).layout()
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL {args.gds} has no cell {args.top}")
        return 1
    view.select_cell(top.cell_index(), 0)
    view.max_hier()
    view.clear_layers()

    # draw each layer's drawn and fill shapes
    found = 0
    for number, layer in enumerate(args.layers.split(",")):
        for kind in ("drawing", "filler"):
            key = f"{layer}.{kind}"
            if key not in names:
                print(f"FAIL the layer properties have no layer {key}")
                return 1
            source = names[key]
            index = layout.find_layer(*source)
            if index is not None and not db.Region(top.begin_shapes_rec(index)).is_empty():
                found += 1
            node = lay.LayerPropertiesNode()
            node.source = f"{source[0]}/{source[1]}@1"
            node.name = key
            node.fill_color = COLORS[kind][number]
            node.frame_color = COLORS[kind][number]
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
    if found == 0:
        print(f"FAIL {args.gds} holds none of the layers {args.layers}")
        return 1

    # draw the box
    x1, y1, x2, y2 = (float(value) for value in args.box.split(","))
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    view.save_image(args.out, args.size, round(args.size * (y2 - y1) / (x2 - x1)))
    print(f"wrote {args.out}: {args.layers} of {args.top} over {x1:g},{y1:g} to {x2:g},{y2:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
