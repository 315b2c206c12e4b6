#!/usr/bin/env python3
"""Port slacks under two sets of constraints."""

import argparse
import sys

from slack_table import read_slacks, slack_value

TOLERANCE_PS = 0.01


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="slacks under the project's constraints")
    parser.add_argument("candidate", help="slacks under the hand-off constraints")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    # Compare every port's setup and hold slack
    reference = read_slacks(args.reference, "compare slacks")
    candidate = read_slacks(args.candidate, "compare slacks")
    if set(reference) != set(candidate):
        missing = sorted(set(reference) ^ set(candidate))
        sys.exit(f"compare slacks: {len(missing)} ports in one table only, such as {missing[0]}")
    misses = []
    worst = 0.0
    timed = 0
    for port, row in sorted(reference.items()):
        for side in ("setup_ps", "hold_ps"):
            first = slack_value(row[side], args.reference, port, "compare slacks")
            second = slack_value(candidate[port][side], args.candidate, port, "compare slacks")
            if first is None and second is None:
                continue
            if first is None or second is None:
                misses.append((port, side, row[side], candidate[port][side]))
                continue
            timed += 1
            gap = abs(first - second)
            worst = max(worst, gap)
            if gap > TOLERANCE_PS:
                misses.append((port, side, row[side], candidate[port][side]))
    for port, side, first, second in misses[:10]:
        print(f"compare slacks {args.label}: {port} {side[:-3]} {first} ps against {second} ps")
    if misses:
        print(f"compare slacks {args.label}: FAIL, {len(misses)} of {timed} port slacks differ by more "
              f"than {TOLERANCE_PS} ps")
        return 1
    if timed == 0:
        print(f"compare slacks {args.label}: FAIL, no port is timed")
        return 1
    print(f"compare slacks {args.label}: {timed} port slacks of {len(reference)} ports agree, "
          f"largest gap {worst:.4f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
