#!/usr/bin/env python3
"""Clock latency across the hierarchy."""

import argparse
import csv
import pathlib
import re
import statistics
import sys

TILE = re.compile(r"^g_tile\[(\d+)\]\.u_tile/")
GROUP_ORDER = {"top flops": 0, "top SRAMs": 1, "port registers": 3}


class Failure(Exception):
    pass


class Corner:
    """Clock arrivals and crossings of one timing session."""

    def __init__(self, name, folder):
        self.name = name
        self.latency = {}
        self.clocks = {}
        self.groups = {}
        self.port_registers = []
        self.crossings = []

        # Read the arrival at every register
        for row in read_table(folder / "clock_pins.tsv"):
            instance = row["instance"]
            if row["early_ps"] == "" or row["late_ps"] == "" or not row["clock"]:
                raise Failure(f"{name}: {instance} has no clock arrival")
            arrival = (float(row["early_ps"]), float(row["late_ps"]))
            self.latency[instance] = sum(arrival) / 2
            self.clocks[instance] = row["clock"]
            self.groups.setdefault((row["clock"], group_of(row)), []).append(arrival)
            if row["port"] == "1":
                self.groups.setdefault((row["clock"], "port registers"), []).append(arrival)
                self.port_registers.append(instance)
        if not self.latency:
            raise Failure(f"{name}: no register in {folder / 'clock_pins.tsv'}")
        for required in ("top flops", "top SRAMs", "port registers"):
            if ("clk", required) not in self.groups:
                raise Failure(f"{name}: no {required} on clk")
        if not any(group.startswith("tile") for _, group in self.groups):
            raise Failure(f"{name}: no tile flops")

        # Pair the registers on both sides of each crossing
        for row in read_table(folder / "crossings.tsv"):
            for side in ("launch", "capture"):
                if row[side] not in self.latency:
                    raise Failure(f"{name}: crossing register {row[side]} has no clock arrival")
            skew = self.latency[row["capture"]] - self.latency[row["launch"]]
            self.crossings.append((abs(skew), skew, row["launch"], row["capture"]))
        if not self.crossings:
            raise Failure(f"{name}: no path between clk and axi_clk")

    def table(self):
        """Yield one row of figures for each clock and group."""
        for clock in sorted({clock for clock, _ in self.groups}, key=lambda clock: clock != "clk"):
            for group in sorted((group for each, group in self.groups if each == clock), key=group_order):
                arrivals = self.groups[(clock, group)]
                values = [sum(arrival) / 2 for arrival in arrivals]
                early = min(arrival[0] for arrival in arrivals)
                late = max(arrival[1] for arrival in arrivals)
                yield (f"{clock:8} {self.name:6} {group:16} {len(values):6d} {min(values):7.1f} "
                       f"{statistics.fmean(values):7.1f} {max(values):7.1f} {early:7.1f} {late:7.1f}")


def read_table(path):
    if not path.is_file():
        raise Failure(f"no table {path}")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def group_of(row):
    match = TILE.match(row["instance"])
    if match:
        return f"tile {int(match.group(1))} flops"
    if row["cell"] == "fakeram_256x128":
        return "top SRAMs"
    return "top flops"


def group_order(name):
    match = re.match(r"tile (\d+)", name)
    if match:
        return (2, int(match.group(1)))
    return (GROUP_ORDER[name], 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, help="NAME=FOLDER of one timing session")
    parser.add_argument("--budget-corner", required=True)
    parser.add_argument("--report", required=True, help="latency report")
    parser.add_argument("--summary", required=True, help="figures for the checks")
    args = parser.parse_args()

    report = [
        "Solvang-RSE clock latency, rse_top with the routed rse_tile linked flat",
        "",
        "Insertion delay of the rising edge from the block's clock pin to the clock pin of every",
        "flop and SRAM, on the extracted parasitics of both levels, in ps. Min, mean and max are",
        "taken midway between the early and the late arrival. The last two columns are the earliest",
        "early and the latest late arrival under the 5% OCV derates.",
        "",
    ]
    summary = []

    def say(text):
        print(f"clock latency: {text}")
        report.append(text)

    # Read every corner
    try:
        corners = []
        for entry in args.corner:
            name, _, folder = entry.partition("=")
            print(f"clock latency: reading the {name} session in {folder}")
            corners.append(Corner(name, pathlib.Path(folder)))
    except Failure as failure:
        print(f"clock latency: FAIL {failure}")
        return 1
    if args.budget_corner not in [corner.name for corner in corners]:
        print(f"clock latency: FAIL no session at the {args.budget_corner} corner")
        return 1

    # Tabulate the groups
    say(f"{'clock':8} {'corner':6} {'group':16} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} "
        f"{'early':>7} {'late':>7}")
    for corner in corners:
        for row in corner.table():
            say(row)

    # Sum up each corner
    report.append("")
    for corner in corners:
        latency = corner.latency
        earliest = min(latency, key=latency.get)
        latest = max(latency, key=latency.get)
        skew = latency[latest] - latency[earliest]
        ports = [latency[instance] for instance in corner.port_registers]
        worst = max(corner.crossings)
        say(f"{corner.name}: latency from {latency[earliest]:.1f} ps ({earliest}) to {latency[latest]:.1f} ps "
            f"({latest}), skew {skew:.1f} ps")
        say(f"{corner.name}: {len(ports)} port registers from {min(ports):.1f} to {max(ports):.1f} ps")
        say(f"{corner.name}: {len(corner.crossings)} paths between clk and axi_clk, largest skew {worst[1]:+.1f} ps "
            f"from {worst[2]} ({corner.clocks[worst[2]]}) to {worst[3]} ({corner.clocks[worst[3]]})")
        if corner.name == args.budget_corner:
            summary += [
                f"latency max {latency[latest]:.1f} ps at {corner.name}",
                f"latency min {latency[earliest]:.1f} ps at {corner.name}",
                f"skew {skew:.1f} ps at {corner.name}",
                f"crossing skew {worst[0]:.1f} ps at {corner.name}, {len(corner.crossings)} paths",
                f"port latency min {min(ports):.1f} ps at {corner.name}",
                f"port latency max {max(ports):.1f} ps at {corner.name}",
            ]

    pathlib.Path(args.report).write_text("\n".join(report) + "\n")
    pathlib.Path(args.summary).write_text("\n".join(summary) + "\n")
    for line in summary:
        print(f"clock latency: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
