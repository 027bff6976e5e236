#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the platform")
    parser.add_argument("--show", action="append", default=[], help="layer/datatype:colour drawn, such as 40/0:#3060ff")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("out")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.load_layout(args.gds, True)
    view.load_layer_props(args.layers, index, True)
    view.max_hier()

    # LAYERS
    wanted = dict(item.split(":") for item in args.show)
    shown = 0
    cursor = view.begin_layers()
    while not cursor.at_end():
        node = cursor.current()
        colour = wanted.get(f"{node.source_layer}/{node.source_datatype}")
        node.visible = colour is not None
        if colour:
            node.fill_color = node.frame_color = int(colour.lstrip("#"), 16)
            node.dither_pattern = 0
            node.width = 0
        view.set_layer_properties(cursor, node)
        shown += node.visible
        cursor.next()
    if shown == 0:
        print("layout_picture: no layer is shown")
        return 1

    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: {args.out}, {args.width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
