#!/usr/bin/env python3
"""SLVT share of the routed levels."""

import argparse
import collections
import pathlib
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def read_masters(path):
    """Return the count of placed instances by master from a DEF's COMPONENTS section."""
    masters = collections.Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                return masters
            elif inside and words[0] == "-" and len(words) >= 3:
                masters[words[2]] += 1
    raise ValueError(f"{path}: no complete COMPONENTS section")


def count_level(masters):
    """Return the counted cells, the SLVT cells, the physical-only cells and the macros."""
    cells = slvt = physical = 0
    macros = collections.Counter()
    for master, count in masters.items():
        if master.startswith(PHYSICAL):
            physical += count
        elif STANDARD_CELL.search(master):
            cells += count
            if master.endswith("_SL"):
                slvt += count
        else:
            macros[master] += count
    return cells, slvt, physical, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="routed DEF of the top")
    parser.add_argument("--tile", required=True, help="routed DEF of the tile")
    parser.add_argument("--tile-master", default="rse_tile")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []

    def say(text):
        print(f"slvt share: {text}")
        lines.append(text)

    # Count each level
    levels = {}
    for level, path in (("top", args.top), ("tile", args.tile)):
        if not pathlib.Path(path).is_file():
            print(f"slvt share: FAIL no DEF {path}")
            return 1
        print(f"slvt share: reading {path}")
        try:
            cells, slvt, physical, macros = count_level(read_masters(path))
        except ValueError as error:
            print(f"slvt share: FAIL {error}")
            return 1
        if cells == 0:
            print(f"slvt share: FAIL no standard cell in {path}")
            return 1
        levels[level] = (cells, slvt, macros)
        macro_text = ", ".join(f"{count} {master}" for master, count in sorted(macros.items())) or "no macro"
        say(f"{level} SLVT {slvt} of {cells} cells ({100.0 * slvt / cells:.1f}%), "
            f"{physical} fill, decap and tap cells left out, {macro_text}")

    # Add the tile once for every instance
    tiles = levels["top"][2].get(args.tile_master, 0)
    if tiles == 0:
        print(f"slvt share: FAIL the top places no {args.tile_master}")
        return 1
    cells = levels["top"][0] + tiles * levels["tile"][0]
    slvt = levels["top"][1] + tiles * levels["tile"][1]
    say(f"all SLVT {slvt} of {cells} cells ({100.0 * slvt / cells:.1f}%), the top's own cells and {tiles} tiles")
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
