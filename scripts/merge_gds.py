#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


# HARDENED BLOCKS
# A block's layout holds the kit's cells and vias too. A cell that the top already has with a layout keeps it, and
# must have the same extent in both; the block's own cell, which its LEF view left empty, and the cells that only
# the block uses are filled from the block's file.
def merge_block(layout, path):
    block = db.Layout()
    block.read(path)
    if abs(block.dbu - layout.dbu) > 1e-12:
        print(f"merge_gds: {path} has a database unit of {block.dbu}, the top {layout.dbu}")
        return 1
    layers = {index: layout.layer(block.get_info(index)) for index in block.layer_indexes()}
    mapping = {}
    errors = 0
    for index in block.each_cell_bottom_up():
        source = block.cell(index)
        target = layout.cell(source.name)
        if target is not None and not target.is_empty():
            if target.bbox() != source.bbox():
                print(f"merge_gds: {source.name} differs between the top and {path}")
                errors += 1
            mapping[index] = target.cell_index()
            continue
        if target is None:
            target = layout.create_cell(source.name)
        for block_layer, top_layer in layers.items():
            target.shapes(top_layer).insert(source.shapes(block_layer))
        for inst in source.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            target.insert(array)
        mapping[index] = target.cell_index()
    print(f"merge_gds: {path} merged, {len(mapping)} cells")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells'")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--block-gds", action="append", default=[], help="layouts of hardened blocks, after the cells'")
    parser.add_argument("out")
    args = parser.parse_args()

    # DEF WITH THE LEF VIEWS
    # The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere then loses
    # its vias with only a warning: the LEF files are given here in full instead.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"merge_gds: no cell {args.top} in {args.def_file}")
        return 1

    # CELL LAYOUTS
    # The LEF views of the cells are emptied and filled from the cells' own layouts; vias stay as the DEF drew them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    for path in args.block_gds:
        errors = merge_block(layout, path)
        if errors:
            return 1

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # CHECKS
    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge_gds: {cell.name} has no layout and stays empty")
            else:
                print(f"merge_gds: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"merge_gds: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        return 1

    merged.write(args.out)
    print(f"merge_gds: {len(list(merged.each_cell()))} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
