#!/usr/bin/env python3
"""Tile layout and SRAM cells in the top's GDS."""

import argparse
import sys

import klayout.db as db


def shape_counts(layout, cell):
    """Shapes of each layer under a cell, its children included."""
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        total = 0
        shapes = cell.begin_shapes_rec(layer)
        while not shapes.at_end():
            total += 1
            shapes.next()
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


def placements(layout, top, name):
    if not layout.has_cell(name):
        return 0
    target = layout.cell_by_name(name)
    found = 0
    for child in top.each_inst():
        if child.cell_index == target:
            found += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--tiles", type=int, required=True)
    parser.add_argument("--srams", type=int, required=True)
    args = parser.parse_args()

    # Read both layouts
    top_layout = db.Layout()
    top_layout.read(args.top)
    tile_layout = db.Layout()
    tile_layout.read(args.tile)
    tops = [cell.name for cell in top_layout.top_cells()]
    if tops != ["rse_top"]:
        sys.exit(f"check gds: top cells {tops}, not rse_top alone")
    top = top_layout.top_cell()
    failures = []

    # Count the tile and SRAM placements
    tiles = placements(top_layout, top, "rse_tile")
    srams = placements(top_layout, top, "fakeram_256x128")
    print(f"check gds: {tiles} rse_tile and {srams} fakeram_256x128 placements in rse_top")
    if tiles != args.tiles:
        failures.append(f"{tiles} tile placements, not {args.tiles}")
    if srams != args.srams:
        failures.append(f"{srams} SRAM placements, not {args.srams}")

    # Compare the tile cell with the tile's own GDS, layer by layer
    if not top_layout.has_cell("rse_tile"):
        sys.exit("check gds: no rse_tile cell in the top GDS")
    inside = shape_counts(top_layout, top_layout.cell(top_layout.cell_by_name("rse_tile")))
    tile_tops = tile_layout.top_cells()
    if len(tile_tops) != 1 or tile_tops[0].name != "rse_tile":
        sys.exit(f"check gds: {args.tile} has top cells {[cell.name for cell in tile_tops]}")
    own = shape_counts(tile_layout, tile_tops[0])
    inside_total = sum(inside.values())
    own_total = sum(own.values())
    print(f"check gds: rse_tile holds {inside_total} shapes on {len(inside)} layers in the top, "
          f"{own_total} on {len(own)} in the tile's GDS")
    if not inside_total:
        failures.append("the rse_tile cell of the top is empty")
    for layer in sorted(set(inside) | set(own)):
        if inside.get(layer, 0) != own.get(layer, 0):
            failures.append(f"layer {layer[0]}/{layer[1]}: {inside.get(layer, 0)} shapes in the top, "
                            f"{own.get(layer, 0)} in the tile")
    box_inside = top_layout.cell(top_layout.cell_by_name("rse_tile")).dbbox()
    box_own = tile_tops[0].dbbox()
    if box_inside != box_own:
        failures.append(f"tile outline {box_inside} in the top, {box_own} in the tile")

    # Report the SRAM cell, which the kit gives as an abstract only
    if top_layout.has_cell("fakeram_256x128"):
        sram = top_layout.cell(top_layout.cell_by_name("fakeram_256x128"))
        sram_shapes = sum(shape_counts(top_layout, sram).values())
        print(f"check gds: fakeram_256x128 holds {sram_shapes} shapes (the kit has no layout of it)")

    for failure in failures:
        print(f"check gds: {failure}")
    if failures:
        print("check gds: FAIL")
        return 1
    print("check gds: the tile layout is merged under every rse_tile placement")
    return 0


if __name__ == "__main__":
    sys.exit(main())
