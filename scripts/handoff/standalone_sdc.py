#!/usr/bin/env python3
"""Hold a hand-off constraint file to plain SDC that stands alone."""

import argparse
import re
import sys

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_propagated_clock", "set_input_delay", "set_output_delay", "set_load", "set_driving_cell",
    "set_input_transition", "set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_clock_groups", "set_disable_timing", "set_units",
}
QUERIES = {"get_ports", "get_clocks", "get_pins", "get_cells", "get_nets", "get_lib_cells", "list", "all_inputs",
           "all_outputs", "all_clocks", "all_registers"}


def commands(text):
    """(line number, command) with continuations joined and comments dropped."""
    joined = []
    start = None
    current = ""
    for number, line in enumerate(text.splitlines(), 1):
        if start is None:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            start = number
        current += line.rstrip("\\").rstrip() + " " if line.endswith("\\") else line
        if not line.endswith("\\"):
            joined.append((start, current.strip()))
            start = None
            current = ""
    if start is not None:
        joined.append((start, current.strip()))
    return joined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    failed = 0
    for path in args.sdc:
        found = []
        count = 0
        for number, command in commands(open(path).read()):
            count += 1
            word = command.split()[0]
            if word not in COMMANDS:
                found.append((number, f"runs '{word}', which is no plain SDC command"))
            outside = re.sub(r"\{[^{}]*\}", "", command)
            for query in re.findall(r"\[\s*([^\s\]]+)", outside):
                if query not in QUERIES:
                    found.append((number, f"evaluates '[{query}'"))
            if "$" in command or ";" in command:
                found.append((number, "substitutes a variable or joins two commands"))
            if "/" in outside:
                found.append((number, "names a file or path outside a query"))
        if count == 0:
            found.append((0, "holds no command"))
        for number, reason in found[:10]:
            print(f"standalone sdc: {path}:{number} {reason}")
        if found:
            print(f"standalone sdc: FAIL, {path} has {len(found)} lines that do not stand alone")
            failed += 1
        else:
            print(f"standalone sdc: {path}: {count} plain SDC commands")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
