#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import re
import sys

CELL_RE = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
PIN_RE = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
DIRECTION_RE = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;")
FUNCTION_RE = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"\s*;")
FF_RE = re.compile(r"^\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)")
CLOCKED_ON_RE = re.compile(r"^\s*clocked_on\s*:\s*\"([^\"]*)\"\s*;")
NEXT_STATE_RE = re.compile(r"^\s*next_state\s*:\s*\"([^\"]*)\"\s*;")
UNSUPPORTED_RE = re.compile(r"^\s*(latch|statetable|ff_bank|latch_bank)\s*\(")
INSTANCE_RE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(path, wanted):
    """Pins, functions and flop groups of every wanted cell in one Liberty file"""
    cells = {}
    cell = None
    pin = None
    with open_text(path) as handle:
        for line in handle:
            match = CELL_RE.match(line)
            if match:
                name = match.group(1)
                cell = {"pins": {}, "ff": None, "unsupported": None} if name in wanted else None
                if cell is not None:
                    cells[name] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = PIN_RE.match(line)
            if match:
                pin = {"direction": None, "function": None}
                cell["pins"][match.group(1)] = pin
                continue
            match = FF_RE.match(line)
            if match:
                cell["ff"] = {"state": match.group(1), "inverted": match.group(2)}
                pin = None
                continue
            match = UNSUPPORTED_RE.match(line)
            if match:
                cell["unsupported"] = match.group(1)
                continue
            match = CLOCKED_ON_RE.match(line)
            if match and cell["ff"] is not None:
                cell["ff"]["clock"] = match.group(1)
                continue
            match = NEXT_STATE_RE.match(line)
            if match and cell["ff"] is not None:
                cell["ff"]["next"] = match.group(1)
                continue
            if pin is None:
                continue
            match = DIRECTION_RE.match(line)
            if match and pin["direction"] is None:
                pin["direction"] = match.group(1)
                continue
            match = FUNCTION_RE.match(line)
            if match and pin["function"] is None:
                pin["function"] = match.group(1)
    return cells


def tokenize(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read Liberty function '{text}'")
    return tokens


def to_verilog(text):
    """Verilog expression of a Liberty function, with every operator bracketed"""
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def primary():
        token = peek()
        if token == "!":
            take()
            return f"(~{primary()})"
        if token == "(":
            take()
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced brackets in '{text}'")
            value = f"({inner})"
        elif token in ("0", "1"):
            take()
            value = f"1'b{token}"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            value = take()
        else:
            raise ValueError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    # Liberty binds XOR tighter than AND, and AND tighter than OR
    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    # Two terms side by side are ANDed as well
    def starts_term(token):
        return token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token))

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or starts_term(peek()):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing text in '{text}'")
    return result


def model(name, cell):
    pins = cell["pins"]
    inputs = sorted(pin for pin, data in pins.items() if data["direction"] == "input")
    outputs = sorted(pin for pin, data in pins.items() if data["direction"] == "output")
    ports = [f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]

    # A flop takes its next state with a nonblocking assignment. Every flop of
    # a zero-delay netlist then samples before any of them changes, however
    # many buffers its clock passes.
    flop = cell["ff"]
    if flop is not None:
        if flop.get("clock") not in inputs or "next" not in flop:
            raise ValueError(f"{name}: the flop needs an input pin as its clock and a next state")
        state = f"state_{flop['state']}"
        lines.append(f"  reg {state};")
        lines.append(f"  always @(posedge {flop['clock']}) {state} <= {to_verilog(flop['next'])};")
    for pin in outputs:
        function = pins[pin]["function"]
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        if flop is not None:
            function = re.sub(rf"\b{flop['state']}\b", state, function)
            function = re.sub(rf"\b{flop['inverted']}\b", f"!{state}", function)
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(netlists):
    names = set()
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                match = INSTANCE_RE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="Write simulation models of the cells that netlists use")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, plain or gzip")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--skip", action="append", default=[], help="cell or module modelled elsewhere")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Find the cells to model
    modules = set()
    for path in args.netlist:
        with open(path) as handle:
            modules.update(re.findall(r"^\s*module\s+([A-Za-z0-9_]+)", handle.read(), re.M))
    wanted = used_cells(args.netlist) - modules - set(args.skip)
    print(f"cell models: {len(wanted)} cells used in {len(args.netlist)} netlists", flush=True)

    # Read their Liberty
    cells = {}
    for path in args.lib:
        found = read_cells(path, wanted - set(cells))
        cells.update(found)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f"cell models: no Liberty for {', '.join(missing)}")

    # Write one module per cell
    texts = []
    for name in sorted(cells):
        cell = cells[name]
        if cell["unsupported"]:
            sys.exit(f"cell models: {name} has a {cell['unsupported']} group, which needs a model of its own")
        try:
            texts.append(model(name, cell))
        except ValueError as error:
            sys.exit(f"cell models: {error}")
    with open(args.output, "w") as handle:
        handle.write("// Cell models from Liberty\n\n`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(texts))
        handle.write("\n")
    flops = sum(1 for cell in cells.values() if cell["ff"] is not None)
    print(f"cell models: wrote {len(cells)} models, {flops} of them flops, to {args.output}")


if __name__ == "__main__":
    main()
