#!/usr/bin/env python3
"""Top GDS with one copy of each cell that it shares with the tile."""

import argparse
import sys

import klayout.db as db


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--tile", required=True, help="the tile's own GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tile = db.Layout()
    tile.read(args.tile)
    if abs(layout.dbu - tile.dbu) > 1e-12:
        sys.exit(f"clean gds: database units {layout.dbu} and {tile.dbu} differ")

    # Take the tile's copy of every leaf cell that the merge doubled
    # The final merge adds the tile's standard cells and vias to the top's
    # cells of the same name, so each of their shapes is there twice.
    restored = 0
    for source in tile.each_cell():
        if source.child_cells() or source.name == "rse_tile" or not layout.has_cell(source.name):
            continue
        target = layout.cell(layout.cell_by_name(source.name))
        if target.child_cells():
            sys.exit(f"clean gds: {source.name} has children in the top and none in the tile")
        ours = shape_count(layout, target)
        theirs = shape_count(tile, source)
        if ours == theirs:
            continue
        if ours != 2 * theirs:
            sys.exit(f"clean gds: {source.name} holds {ours} shapes in the top and {theirs} in the tile")
        target.clear_shapes()
        for layer in tile.layer_indexes():
            target.shapes(layout.layer(tile.get_info(layer))).insert(source.shapes(layer))
        restored += 1

    layout.write(args.out)
    print(f"clean gds: {restored} doubled cells restored to one copy, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
