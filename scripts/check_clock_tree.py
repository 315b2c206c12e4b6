#!/usr/bin/env python3
"""Clock tree check of a routed layout."""

import argparse
import csv
import pathlib
import re
import statistics
import sys


def clock_slew_limit(sdc_path):
    """Return the tightest set_max_transition -clock_path of an SDC, or None."""
    limit = None
    for line in pathlib.Path(sdc_path).read_text().splitlines():
        text = line.split("#")[0].strip()
        if not text.startswith("set_max_transition") or "-clock_path" not in text:
            continue
        numbers = [word for word in text.split()[1:] if re.fullmatch(r"[0-9.]+", word)]
        if not numbers:
            raise ValueError(f"{sdc_path}: no value in {text!r}")
        value = float(numbers[0])
        limit = value if limit is None else min(limit, value)
    return limit


def read_pins(paths):
    """Return the pin rows grouped by mode and corner."""
    groups = {}
    for path in paths:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                groups.setdefault((row["mode"], row["corner"]), []).append(row)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins", nargs="+", help="pin tables, one per corner")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=PATH")
    parser.add_argument("--corners", default="slow,typical,fast")
    parser.add_argument("--budget-corner", default="slow")
    parser.add_argument("--insertion-budget", type=float, required=True, help="ps")
    parser.add_argument("--skew-budget", type=float, required=True, help="ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text):
        print(f"clock tree: {text}")
        lines.append(text)

    # Read the limits and the measured pins
    limits = {}
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        limits[mode] = clock_slew_limit(path)
    groups = read_pins(args.pins)
    corners = args.corners.split(",")

    say(f"rule: at the {args.budget_corner} corner, in every mode, every register's insertion delay from its "
        f"clock port is at most {args.insertion_budget:g} ps and the spread between the earliest and the latest "
        f"register at most {args.skew_budget:g} ps; at every corner and mode, no pin of the tree has a slew "
        f"over the SDC's clock-path max_transition")
    for mode, limit in limits.items():
        say(f"{mode}: clock-path max_transition " + (f"{limit:g} ps" if limit is not None else "not set"))
        if limit is None:
            failures.append(f"{mode}: the SDC sets no clock-path max_transition, so slew cannot be checked")

    say(f"{'mode':6} {'corner':8} {'sinks':>6} {'macros':>6} {'buffers':>7} {'gates':>5} {'min':>7} {'mean':>7} {'max':>7} "
        f"{'skew':>6} {'slew':>6}  worst slew pin")
    for mode in limits:
        for corner in corners:
            rows = groups.get((mode, corner))
            if not rows:
                failures.append(f"no pins measured in {mode} mode at the {corner} corner")
                continue

            # Insertion delay and skew at the registers
            sinks = [row for row in rows if row["kind"] == "sink"]
            untimed = [row["pin"] for row in sinks if row["arrival_ps"] == "none"]
            if untimed:
                failures.append(f"{mode}/{corner}: {len(untimed)} register clock pins have no clock arrival, "
                                f"such as {untimed[0]}")
            arrivals = [float(row["arrival_ps"]) for row in sinks if row["arrival_ps"] != "none"]
            cells = {row["pin"].rsplit("/", 1)[0] for row in rows if row["kind"] in ("buffer", "gate", "mux")}
            macros = {row["pin"] for row in rows if row["kind"] == "macro"}
            buffers = {row["pin"].rsplit("/", 1)[0] for row in rows if row["kind"] == "buffer"}
            gates = cells - buffers
            others = [row["pin"] for row in rows if row["kind"] == "other"]
            if others:
                failures.append(f"{mode}/{corner}: {len(others)} clock pins on cells that are neither "
                                f"buffers, gates, muxes, registers nor macros, such as {others[0]}")
            if not arrivals or not buffers:
                failures.append(f"{mode}/{corner}: no built tree ({len(arrivals)} timed registers, "
                                f"{len(buffers)} buffers)")
                continue
            earliest = min(arrivals)
            latest = max(arrivals)
            skew = latest - earliest

            # Slew at every pin of the tree
            worst = max(rows, key=lambda row: float(row["slew_ps"]))
            worst_slew = float(worst["slew_ps"])
            say(f"{mode:6} {corner:8} {len(arrivals):6d} {len(macros):6d} {len(buffers):7d} {len(gates):5d} {earliest:7.1f} "
                f"{statistics.fmean(arrivals):7.1f} {latest:7.1f} {skew:6.1f} {worst_slew:6.1f}  {worst['pin']}")

            limit = limits[mode]
            if limit is not None:
                over = sorted((row for row in rows if float(row["slew_ps"]) > limit),
                              key=lambda row: -float(row["slew_ps"]))
                if over:
                    failures.append(f"{mode}/{corner}: {len(over)} clock pins over the slew limit of {limit:g} ps, "
                                    f"worst {worst_slew:.1f} ps at {worst['pin']}")
                    for row in over[:5]:
                        say(f"  over in {mode}/{corner}: {float(row['slew_ps']):.1f} ps at {row['pin']} "
                            f"({row['cell']} {row['direction']})")
            if corner == args.budget_corner:
                if latest > args.insertion_budget:
                    failures.append(f"{mode}/{corner}: latest insertion {latest:.1f} ps, over "
                                    f"{args.insertion_budget:g} ps")
                if skew > args.skew_budget:
                    failures.append(f"{mode}/{corner}: skew {skew:.1f} ps, over {args.skew_budget:g} ps")

    for failure in failures:
        say(f"FAIL {failure}")
    say("PASS" if not failures else f"FAIL, {len(failures)} failures")
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
