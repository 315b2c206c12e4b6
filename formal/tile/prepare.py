#!/usr/bin/env python3
"""Tile RTL copies for the proofs."""

import argparse
import pathlib
import re
import sys

# Each mutant as the sign-off draw describes it, written as one textual change
# of the frozen RTL: file, the exact text, its replacement
MUTANTS = {
    "tile30": ("rtl/tile/rse_pair_issue.sv",
               "    if (!rst_n) begin\n      pair_valid <= 1'b0;\n",
               "    if (!1'b1) begin\n      pair_valid <= 1'b0;\n"),
    "tile93": ("rtl/tile/rse_force_update.sv",
               "    if (update_valid && update_last) begin\n      nbr_return <=",
               "    if (1'b1 && update_last) begin\n      nbr_return <="),
}

ASSERTION = re.compile(r"^\s*assert property \(.*?\);\s*\n", re.S | re.M)


def strip_assertions(text):
    """Drop the concurrent assertions, which the formal front end cannot read."""
    out = []
    position = 0
    for match in ASSERTION.finditer(text):
        body = match.group(0)
        if body.count("(") != body.count(")"):
            raise SystemExit(f"prepare: unbalanced assertion: {body.strip()[:60]}")
        out.append(text[position:match.start()])
        position = match.end()
    out.append(text[position:])
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--mutant", choices=sorted(MUTANTS), help="mutant to apply")
    parser.add_argument("--rename", action="append", default=[],
                        help="module to rename with the suffix _mutant, for a miter")
    parser.add_argument("files", nargs="+", help="RTL files, relative to the root")
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    applied = False
    for name in args.files:
        text = (root / name).read_text()
        if args.mutant and MUTANTS[args.mutant][0] == name:
            _, before, after = MUTANTS[args.mutant]
            if text.count(before) != 1:
                sys.exit(f"prepare: mutant {args.mutant} does not match {name} exactly once")
            text = text.replace(before, after)
            applied = True
        text = strip_assertions(text)
        if "assert property" in text:
            sys.exit(f"prepare: assertion left in {name}")
        for module in args.rename:
            text = re.sub(rf"\bmodule {module}\b", f"module {module}_mutant", text)
        (out / pathlib.Path(name).name).write_text(text)
    if args.mutant and not applied:
        sys.exit(f"prepare: file of mutant {args.mutant} not given")
    print(f"prepare: {len(args.files)} files into {out}"
          + (f" with mutant {args.mutant}" if args.mutant else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
