#!/usr/bin/env python3
"""Cell counts and area of a synthesized netlist."""

import collections
import pathlib
import re
import sys


def cell_sizes(lef_paths):
    """Return the width times height of every macro in the LEF files."""
    sizes = {}
    for path in lef_paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
                name = None
    return sizes


def kind_of(cell):
    """Sort a kit cell into the groups of the count."""
    base = cell.split("_ASAP7")[0]
    if base.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flops"
    if base.startswith("ICG"):
        return "clock gates"
    if base.startswith(("BUF", "INV", "HB")):
        return "buffers and inverters"
    if base.startswith(("TIEHI", "TIELO")):
        return "ties"
    return "logic"


def main():
    if len(sys.argv) < 3:
        print("usage: cell_counts.py NETLIST LEF...", file=sys.stderr)
        return 1
    netlist = pathlib.Path(sys.argv[1])
    sizes = cell_sizes(sys.argv[2:])
    instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")

    counts = collections.Counter()
    areas = collections.Counter()
    slvt = 0
    unknown = set()
    for line in netlist.read_text().splitlines():
        match = instance.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell = match.group(1)
        if cell not in sizes:
            unknown.add(cell)
            continue
        kind = kind_of(cell)
        counts[kind] += 1
        areas[kind] += sizes[cell]
        if cell.endswith("_SL"):
            slvt += 1
    if unknown:
        names = sorted(unknown)
        print(f"cell counts: no LEF size for {len(names)} cells, such as {', '.join(names[:5])}", file=sys.stderr)
        return 1

    total = sum(counts.values())
    if total == 0:
        print(f"cell counts: no cell found in {netlist}", file=sys.stderr)
        return 1
    print(f"{'group':24} {'cells':>8} {'area um2':>10}")
    for kind in ("logic", "flops", "clock gates", "buffers and inverters", "ties"):
        print(f"{kind:24} {counts[kind]:8d} {areas[kind]:10.1f}")
    print(f"{'all':24} {total:8d} {sum(areas.values()):10.1f}")
    logic_cells = total - counts["buffers and inverters"] - counts["ties"]
    print(f"logic cells (no buffers, inverters or ties) {logic_cells}")
    print(f"SLVT {slvt} of {total} cells, {100.0 * slvt / total:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
