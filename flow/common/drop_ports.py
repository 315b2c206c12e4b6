#!/usr/bin/env python3
"""Copy of a netlist whose top module no longer has the given output ports."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    header = re.compile(r"(module\s+" + re.escape(args.top) + r"\s*\()(.*?)(\)\s*;)", re.DOTALL)
    match = header.search(text)
    if not match:
        print(f"drop ports: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 1
    names = [name.strip() for name in match.group(2).split(",")]
    for port in args.port:
        if port not in names:
            print(f"drop ports: {args.top} has no port {port}", file=sys.stderr)
            return 1
    kept = [name for name in names if name not in args.port]
    body_start = match.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    # Turn each dropped output into a plain wire of the same range
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.MULTILINE)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            print(f"drop ports: no single output declaration of {port}", file=sys.stderr)
            return 1

    result = text[: match.start()] + match.group(1) + ",\n    ".join(kept) + match.group(3) + body + text[body_end:]
    pathlib.Path(args.output).write_text(result)
    print(f"drop ports: wrote {args.output} without {', '.join(args.port)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
