#!/usr/bin/env python3
"""Hold a flow figure to its bound unless the pending list names the miss."""

import argparse
import pathlib
import re
import sys


def pending_rows(path):
    """Return the pending rows by key."""
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key = text.split()[0]
        rows[key] = text
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--figure", required=True, help="regular expression with one group, the number")
    parser.add_argument("--key", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--min", type=float)
    parser.add_argument("--max", type=float)
    args = parser.parse_args()

    report = pathlib.Path(args.report)
    if not report.is_file():
        print(f"check: no report {report}")
        return 1
    match = re.search(args.figure, report.read_text(), re.MULTILINE)
    if not match:
        print(f"check: {report} has no line that matches {args.figure!r}")
        return 1
    value = float(match.group(1))

    missed = (args.min is not None and value < args.min) or (args.max is not None and value > args.max)
    rows = pending_rows(args.pending)
    row = rows.get(args.key)
    print(f"check: {args.key} = {value:g}")
    if missed and row is None:
        print(f"check: FAIL {args.key} misses its bound and {args.pending} does not list it")
        return 1
    if missed:
        print(f"check: pending: {row}")
        return 0
    if row is not None:
        print(f"check: FAIL {args.key} meets its bound, so its row in {args.pending} must go")
        return 1
    print(f"check: PASS {args.key}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
