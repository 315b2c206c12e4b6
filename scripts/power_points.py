#!/usr/bin/env python3
"""Power and drop of both levels at the release's three points."""

import argparse
import csv
import json
import pathlib
import re
import sys
import tomllib

POINTS = ("workload", "wide", "peak")
DROP = re.compile(r"^([0-9.]+) %")


class ReportError(Exception):
    pass


def read_report(path):
    """The figures and the drop of each rail of one sign-off report."""
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    checks = report.get("checks", {})
    power = checks.get("power")
    if power is None or power.get("status") != "pass":
        raise ReportError(f"{path}: no passing power check")
    figures = power.get("figures", {})
    try:
        result = {
            "power": float(figures["power_mw"]["value"]),
            "clock": float(figures["clock_power_mw"]["value"]),
            "macro": float(figures["macro_power_mw"]["value"]),
        }
    except (KeyError, TypeError, ValueError):
        raise ReportError(f"{path}: power figures missing")
    drops = {}
    ir = checks.get("ir")
    if ir is not None:
        if ir.get("status") != "pass":
            raise ReportError(f"{path}: the drop check did not pass")
        for item in ir.get("items", []):
            match = DROP.match(item.get("text", ""))
            if not item.get("name", "").startswith("drop/") or match is None:
                raise ReportError(f"{path}: unread drop item {item}")
            drops[item["name"][5:]] = float(match.group(1))
        if not drops:
            raise ReportError(f"{path}: the drop check has no rail")
    result["drops"] = drops
    return result


def write_macro(arguments):
    """Write the tile's power as the top's figure for each tile."""
    tile = read_report(arguments.report)
    with open(arguments.out, "w") as out:
        out.write(f"# Written by scripts/power_points.py from {arguments.report}\n")
        out.write(f"power.macro_mw.rse_tile = {tile['power']:.4f}\n")
    print(f"power points: each tile at {tile['power']:.3f} mW, written to {arguments.out}")


def sram_views(report_path, sram):
    """Count the SRAMs and add up their power as their own view gives it."""
    path = pathlib.Path(report_path).parent / "power" / "instances.tsv"
    count = 0
    total = 0.0
    try:
        with open(path) as source:
            for row in csv.DictReader(source, delimiter="\t"):
                if row["cell"] == sram:
                    count += 1
                    total += float(row["total_w"]) * 1e3
    except (OSError, KeyError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    if count == 0:
        raise ReportError(f"{path}: no {sram} instance")
    return count, total


def summary(arguments):
    """Print the table of both levels at the three points."""
    reports = {}
    for level in ("tile", "top"):
        for point, path in zip(POINTS, getattr(arguments, level)):
            reports[level, point] = read_report(path)
    for level in ("tile", "top"):
        for point in POINTS:
            figures = reports[level, point]
            drops = ", ".join(f"{rail} {value:.2f}%" for rail, value in sorted(figures["drops"].items()))
            line = f"{level:4} {point:8} power {figures['power']:8.2f} mW, clock {figures['clock']:6.2f} mW"
            if level == "top":
                block_clock = figures["clock"] + arguments.tiles * reports["tile", point]["clock"]
                line += f", tiles and SRAMs {figures['macro']:7.2f} mW, block clock {block_clock:6.2f} mW"
            if drops:
                line += f", drop {drops}"
            print(line)

    # Split the block's power
    # Sign-off counts each SRAM twice over: by its own view among the top's
    # cells, and by the configured figure for the drop added on top.
    try:
        with open(arguments.limits, "rb") as source:
            added = float(tomllib.load(source)["power"]["macro_mw"][arguments.sram])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"{arguments.limits}: no drop figure for {arguments.sram} ({error})")
    for point, path in zip(POINTS, arguments.top):
        top = reports["top", point]
        tiles = arguments.tiles * reports["tile", point]["power"]
        count, views = sram_views(path, arguments.sram)
        own = top["power"] - top["macro"]
        rest = top["macro"] - tiles - views - count * added
        if abs(rest) > 0.05:
            raise ReportError(f"{path}: the macro power leaves {rest:.2f} mW that the split does not explain")
        print(f"block {point:8} {top['power']:8.2f} mW: tiles {tiles:7.2f}, SRAMs by their view {views:6.2f} "
              f"({count} at {views / count:.2f}), added for the drop {count * added:6.2f} ({count} at {added:.2f}), "
              f"top logic {own:6.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    macro = commands.add_parser("macro", help="write the tile's power for the top's run")
    macro.add_argument("report", help="report.json of the tile's run")
    macro.add_argument("--out", required=True)
    table = commands.add_parser("summary", help="print both levels at the three points")
    table.add_argument("--tile", nargs=3, required=True, metavar="REPORT", help="workload, wide and peak")
    table.add_argument("--top", nargs=3, required=True, metavar="REPORT", help="workload, wide and peak")
    table.add_argument("--tiles", type=int, required=True, help="tiles in the block")
    table.add_argument("--limits", required=True, help="the top's limits, with the SRAM figure for the drop")
    table.add_argument("--sram", default="fakeram_256x128")
    arguments = parser.parse_args()
    try:
        if arguments.command == "macro":
            write_macro(arguments)
        else:
            summary(arguments)
    except ReportError as error:
        sys.exit(f"power points: {error}")


if __name__ == "__main__":
    main()
