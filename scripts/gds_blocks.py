#!/usr/bin/env python3
"""Put the drawn layouts of hardened blocks into a streamed GDS in place of their abstracts."""

import argparse
import sys

import klayout.db as db


def copy_cell(source_layout, source_cell, target_layout, target_cell, shared):
    """Copy shapes and instances, taking cells of the same name from the target where it has them."""
    for layer_index in source_layout.layer_indexes():
        info = source_layout.get_info(layer_index)
        target_index = target_layout.layer(info)
        target_cell.shapes(target_index).insert(source_cell.shapes(layer_index))
    for instance in source_cell.each_inst():
        child = source_layout.cell(instance.cell_index)
        if child.name not in shared:
            match = target_layout.cell(child.name)
            if match is None:
                match = target_layout.create_cell(child.name)
                copy_cell(source_layout, child, target_layout, match, shared)
            shared[child.name] = match.cell_index()
        array = instance.cell_inst.dup()
        array.cell_index = shared[child.name]
        target_cell.insert(array)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="streamed GDS in which the blocks keep their abstract")
    parser.add_argument("--block", nargs="+", required=True, metavar="NAME=GDS",
                        help="block cell and the GDS whose top cell of that name is its layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    streamed_extent = layout.top_cell().dbbox()
    for item in args.block:
        name, path = item.split("=", 1)
        target = layout.cell(name)
        if target is None:
            sys.exit(f"gds_blocks: {args.gds} has no cell {name}")
        source_layout = db.Layout()
        source_layout.read(path)
        source = source_layout.cell(name)
        if source is None:
            sys.exit(f"gds_blocks: {path} has no cell {name}")
        if source_layout.dbu != layout.dbu:
            sys.exit(f"gds_blocks: {path} has a database unit of {source_layout.dbu}, the top {layout.dbu}")

        # the abstract's pins and obstructions go, and the block's own cells join those of the top
        # by name, since both are streamed from the same kit
        target.clear()
        copy_cell(source_layout, source, layout, target, {})
        print(f"gds_blocks: {name} from {path}, {source.child_cells()} cells under it")

    # a block's layout must stay inside its abstract, so the merged top keeps the streamed extent
    extent = layout.top_cell().dbbox()
    print(f"gds_blocks: layout extent {extent}, streamed with abstracts {streamed_extent}")
    if extent != streamed_extent:
        sys.exit("gds_blocks: the blocks' layouts reach outside the extent of the streamed top")

    layout.write(args.out)
    print(f"gds_blocks: {args.out}")


if __name__ == "__main__":
    main()
