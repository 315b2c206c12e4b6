#!/usr/bin/env python3
"""Table of the hand-off views: what each is, what wrote it and its corner."""

import argparse
import datetime
import hashlib
import os
import pathlib
import re
import subprocess
import sys


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            value.update(chunk)
    return value.hexdigest()[:16]


def written(path):
    stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--tile-results", required=True)
    parser.add_argument("--hier", required=True)
    parser.add_argument("--checks", nargs="+", required=True)
    parser.add_argument("--gds-check", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)
    top = pathlib.Path(args.top_results)
    tile = pathlib.Path(args.tile_results)

    # Views, the stage and source that wrote each, and their corner
    views = [
        ("rse_top.gds", "GDS of the top, tiles merged, SRAMs empty", "top-final (final GDS), then scripts/handoff/clean_gds.py", "6_final.gds", "-"),
        ("rse_top.v", "routed netlist of the top, tiles and SRAMs as instances", "top-final", "6_final.v", "-"),
        ("rse_top.spef", "parasitics of the routed top", "top-final (extraction)", "6_final.spef", "-"),
        ("rse_top.lef", "abstract of the top", "top-abstract (views at SS)", "6_final.odb", "-"),
        ("rse_top_SS.lib", "timing model of the top, port arcs set from the timed layout", "models (scripts/handoff/bound_model.py)", "top-abstract's model at SS, flat timing of both layouts", "SS, 0.63 V, 100 C"),
        ("rse_top_TT.lib", "timing model of the top, port arcs set from the timed layout", "models (scripts/handoff/bound_model.py)", "top-abstract's model at TT, flat timing of both layouts", "TT"),
        ("rse_top_FF.lib", "timing model of the top, port arcs set from the timed layout", "models (scripts/handoff/bound_model.py)", "top-abstract's model at FF, flat timing of both layouts", "FF"),
    ]
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            views.append((f"rse_top_{mode}_{corner}.sdc", f"constraints of {mode} mode, plain port delays",
                          "top-abstract (scripts/handoff/plain_sdc.py)", f"constraints/rse_top_{mode}.sdc on 6_final.odb",
                          corner))
    views += [
        ("rse_tile/rse_tile.lef", "abstract of the tile", "tile-abstract (views at SS)", "tile 6_final.odb", "-"),
        ("rse_tile/rse_tile.gds", "GDS of the tile", "tile-final (final GDS)", "tile 6_final.gds", "-"),
        ("rse_tile/rse_tile_SS.lib", "timing model of the tile, pin arcs set from the timed layout", "models (scripts/handoff/bound_model.py)", "tile-abstract's model at SS, flat timing of both layouts", "SS, 0.63 V, 100 C"),
        ("rse_tile/rse_tile_TT.lib", "timing model of the tile, pin arcs set from the timed layout", "models (scripts/handoff/bound_model.py)", "tile-abstract's model at TT, flat timing of both layouts", "TT"),
        ("rse_tile/rse_tile_FF.lib", "timing model of the tile, pin arcs set from the timed layout", "models (scripts/handoff/bound_model.py)", "tile-abstract's model at FF, flat timing of both layouts", "FF"),
        ("clock_latency.txt", "clock insertion delay and skew", "hier-clocks (flat timing), then scripts/handoff/clock_report.py",
         "top and tile 6_final.v, 6_final.spef", "SS, TT, FF"),
        ("port_timing_top.rst", "the top's models against the timed layout, port by port", "models (scripts/handoff/port_timing.py)",
         "port slack sessions of both modes", "SS, TT, FF"),
        ("port_timing_tile.rst", "the tile's models against the tile timed flat in the top, pin by pin",
         "models (scripts/handoff/port_timing.py)", "tile pin slack sessions of both modes", "SS, TT, FF"),
    ]
    missing = [name for name, *_ in views if not (folder / name).is_file()]
    if missing:
        sys.exit(f"views table: {len(missing)} views missing, such as {missing[0]}")

    # Sources that every view comes from
    commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], capture_output=True, text=True)
    sources = [
        ("top routed DEF", top / "6_final.def"),
        ("top routed GDS", top / "6_final.gds"),
        ("tile routed DEF", tile / "6_final.def"),
    ]

    # Results of the hand-off's own checks
    checks = []
    for path in args.checks + [args.gds_check]:
        lines = [line for line in pathlib.Path(path).read_text().splitlines() if line.strip()]
        if not lines:
            sys.exit(f"views table: {path} is empty")
        checks.append(lines[-1])

    lines = [
        "Solvang-RSE hand-off views",
        "==========================",
        "",
        f"Generated by scripts/handoff/views_table.py from the checkout at {commit.stdout.strip() or 'an unknown commit'}.",
        "Every view was written from the layouts below. The log of each stage lies in the",
        "build folder of its level.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Source",
        "     - File",
        "     - SHA-256 (first 16)",
        "     - Written",
    ]
    for label, path in sources:
        shown = os.path.relpath(path)
        lines += [f"   * - {label}", f"     - {shown}", f"     - {digest(path)}", f"     - {written(path)}"]
    lines += ["", ".. list-table::", "   :header-rows: 1", "",
              "   * - View", "     - Contents", "     - Stage that wrote it", "     - Built from", "     - Corner",
              "     - SHA-256 (first 16)", "     - Written"]
    for name, contents, stage, source, corner in views:
        path = folder / name
        lines += [f"   * - {name}", f"     - {contents}", f"     - {stage}", f"     - {source}", f"     - {corner}",
                  f"     - {digest(path)}", f"     - {written(path)}"]
    lines += ["", "Checks of the hand-off:", ""]
    lines += [f"* {line}" for line in checks]
    lines.append("")
    pathlib.Path(args.out).write_text("\n".join(lines))
    print(f"views table: {len(views)} views in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
