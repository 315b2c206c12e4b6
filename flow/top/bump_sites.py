#!/usr/bin/env python3
"""Modelled bump sites of the top."""

import argparse
import pathlib
import re
import sys

# Bumps of each rail sit 43.2 um apart across the M9 straps of that rail and
# 43.2 um up each strap, so that no feed point is more than 45 um from the
# next one of its rail. The VSS bumps sit half a step over and up from the
# VDD bumps, as in a checkerboard. Each bump takes the strap of its rail that
# lies nearest its place, so the sites do not follow the strap pitch.
PITCH = 43.2


def strap_centres(text, net, scale):
    """Return the M9 strap centres of a supply pin and its vertical extent."""
    match = re.search(rf"^\s+- {net} \+ NET {net} .*?;", text, re.M | re.S)
    if not match:
        raise ValueError(f"the DEF has no {net} pin")
    entry = match.group(0)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
    if not place:
        raise ValueError(f"{net} is not placed")
    x0, y0 = (int(value) for value in place.groups())
    centres = []
    low = high = None
    for rect in re.finditer(r"\+ LAYER M9 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
        left, bottom, right, top = (int(value) for value in rect.groups())
        centres.append((x0 + (left + right) / 2) / scale)
        low, high = (y0 + bottom) / scale, (y0 + top) / scale
    if not centres:
        raise ValueError(f"{net} has no M9 strap")
    return sorted(centres), low, high


def sites(centres, low, high, first_column, first_row):
    """Pick the strap nearest each bump column, and points up it a pitch apart."""
    columns = []
    x = first_column
    while x < centres[-1] + PITCH / 2:
        nearest = min(centres, key=lambda centre: abs(centre - x))
        if abs(nearest - x) < PITCH / 4 and nearest not in columns:
            columns.append(nearest)
        x += PITCH
    rows = []
    y = low + first_row
    while y < high:
        rows.append(y)
        y += PITCH
    return [(x, y) for y in rows for x in columns]


def listed_sites(path, net):
    """Return the sites of one rail that a sign-off configuration lists."""
    text = pathlib.Path(path).read_text()
    match = re.search(rf"^sources\.{net} = \[\n(.*?)^\]", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path} lists no sources.{net}")
    points = []
    for line in match.group(1).splitlines():
        site = re.fullmatch(r'\s*\["M9", (-?[\d.]+), (-?[\d.]+)\],', line)
        if not site:
            raise ValueError(f"{path}: unread line in sources.{net}: {line.strip()}")
        points.append((site.group(1), site.group(2)))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--check", metavar="TOML", help="compare with the sites that a configuration lists")
    args = parser.parse_args()
    text = pathlib.Path(args.def_file).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    lines = ["[power]"]
    differ = 0
    origin = strap_centres(text, "VDD", scale)[0][0]
    for net, first_column, first_row in (("VDD", origin, PITCH / 2), ("VSS", origin + PITCH / 2, PITCH)):
        centres, low, high = strap_centres(text, net, scale)
        points = sites(centres, low, high, first_column, first_row)
        print(f"# {net}: {len(points)} sites on M9, {PITCH} um apart", file=sys.stderr)
        lines.append(f"sources.{net} = [")
        lines += [f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")
        if args.check:
            wanted = [(f"{x:.3f}", f"{y:.3f}") for x, y in points]
            listed = listed_sites(args.check, net)
            if wanted != listed:
                differ += 1
                print(f"bump sites: {net} lists {len(listed)} sites in {args.check}, "
                      f"the layout's straps give {len(wanted)} at other places", file=sys.stderr)
    if args.check:
        print(f"bump sites: {'FAIL' if differ else 'PASS'}, {args.check} against {args.def_file}")
        return 1 if differ else 0
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
