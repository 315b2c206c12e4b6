#!/usr/bin/env python3
"""Copy of a timing model with one clock-to-output arc shortened, for the port timing check's own test."""

import argparse
import re
import sys

from slack_table import block_end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--by", type=float, required=True, help="ps taken off the latest clock-to-output arc")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.liberty).read()
    match = re.search(r'pin\("%s"\)\s*\{' % re.escape(args.pin), text)
    if not match:
        sys.exit(f"damage model: no pin {args.pin} in {args.liberty}")
    end = block_end(text, match.end() - 1, "damage model")
    body = text[match.end():end]

    # Shorten the latest arc, the edge group without an sdf_cond
    changed = 0
    pieces = []
    last = 0
    for group in re.finditer(r"timing\(\)\s*\{", body):
        group_end = block_end(body, group.end() - 1, "damage model") + 1
        content = body[group.start():group_end]
        if re.search(r"timing_type\s*:\s*rising_edge", content) and "sdf_cond" not in content:
            content = re.sub(r"(\b(?:cell_rise|cell_fall)\(\w+\)\s*\{.*?values\()(.*?)(\);)", lambda table: table.group(1)
                             + re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) - args.by:.3f}",
                                      table.group(2)) + table.group(3), content, flags=re.S)
            changed += 1
        pieces.append(body[last:group.start()])
        pieces.append(content)
        last = group_end
    pieces.append(body[last:])
    if changed != 1:
        sys.exit(f"damage model: {args.pin} has {changed} latest clock-to-output groups, not one")
    with open(args.out, "w") as handle:
        handle.write(text[:match.end()] + "".join(pieces) + text[end:])
    print(f"damage model: {args.pin} latest clock to output shortened by {args.by:g} ps in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
