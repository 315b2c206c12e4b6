#!/usr/bin/env python3
"""Power of a block's units from the sign-off instance list."""

import argparse
import re
import sys

COLUMNS = ("instance", "total_w")


class ReportError(Exception):
    pass


def read_instances(path):
    """(instance, total power in W) of every row."""
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not lines:
        raise ReportError(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise ReportError(f"{path}: no column {', '.join(missing)} in the header")
    name_at = header.index("instance")
    total_at = header.index("total_w")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ReportError(f"{path} line {number}: {len(fields)} fields, expected {len(header)}")
        try:
            rows.append((fields[name_at], float(fields[total_at])))
        except ValueError:
            raise ReportError(f"{path} line {number}: not a number: {fields[total_at]!r}")
    if not rows:
        raise ReportError(f"{path}: no instances")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--under", default="u_pair_pipe", help="instance whose units are listed")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    total = sum(power for _, power in rows)
    prefix = args.under + "."

    # Sum by unit, and the block's own cells by generate block
    units = {}
    for name, power in rows:
        if not name.startswith(prefix):
            continue
        path = name[len(prefix):].split(".")
        if len(path) > 1 and path[0].startswith("u_"):
            unit = path[0]
        elif len(path) > 1:
            unit = "own " + re.sub(r"\[\d+\]$", "", path[0])
        else:
            unit = "own cells"
        count, watts = units.get(unit, (0, 0.0))
        units[unit] = (count + 1, watts + power)
    if not units:
        raise ReportError(f"{args.instances}: no instance under {args.under}")

    # Clock buffers that the tree builder named after the block's gated clocks
    gated = re.compile(r"^clkbuf_.*_" + re.escape(args.under) + r"_")
    buffers = [power for name, power in rows if gated.match(name)]

    print(f"{args.under} in {args.instances}")
    print(f"{'unit':<24} {'cells':>7} {'mW':>9} {'share':>7}")
    for unit, (count, watts) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:<24} {count:>7} {watts * 1e3:>9.3f} {100 * watts / total:>6.1f}%")
    own = [value for unit, value in units.items() if unit.startswith("own")]
    print(f"{'own, together':<24} {sum(c for c, _ in own):>7} {sum(w for _, w in own) * 1e3:>9.3f} "
          f"{100 * sum(w for _, w in own) / total:>6.1f}%")
    block = sum(watts for _, watts in units.values())
    count = sum(count for count, _ in units.values())
    print(f"{'total':<24} {count:>7} {block * 1e3:>9.3f} {100 * block / total:>6.1f}%")
    print(f"{'gated clock buffers':<24} {len(buffers):>7} {sum(buffers) * 1e3:>9.3f} "
          f"{100 * sum(buffers) / total:>6.1f}%")
    print(f"{'whole block':<24} {len(rows):>7} {total * 1e3:>9.3f} {100.0:>6.1f}%")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        sys.exit(f"power_by_unit: {error}")
