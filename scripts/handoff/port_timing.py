#!/usr/bin/env python3
"""Port timing of the top's Liberty model beside the timed layout."""

import argparse
import bisect
import csv
import re
import sys

CLOCK_SLEW_PS = 10.0
DATA_SLEW_PS = 10.0
LOAD_FF = 5.0

INTERFACES = [
    ("Stream inputs", "input", "clk", re.compile(r"^(atom_in_valid|atom_in_data\[\d+\]|force_out_ready)$")),
    ("Stream outputs", "output", "clk", re.compile(r"^(atom_in_ready|force_out_valid|force_out_data\[\d+\])$")),
    ("AXI inputs", "input", "axi_clk", re.compile(r"^s_axi_\w+(\[\d+\])?$")),
    ("AXI outputs", "output", "axi_clk", re.compile(r"^(s_axi_\w+(\[\d+\])?|irq)$")),
]


# Liberty reading
def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def block(text, start):
    """The text between the brace at start and its partner."""
    depth = 0
    for at in range(start, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:at]
    sys.exit("port timing: unbalanced braces in the Liberty file")


def read_liberty(path):
    """{pin: [(related_pin, timing_type, {table: (index_1, index_2, rows)})]}"""
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        first = re.search(r'index_1\("([^"]*)"\)', body)
        second = re.search(r'index_2\("([^"]*)"\)', body)
        templates[name] = (numbers(first.group(1)) if first else [], numbers(second.group(1)) if second else [])
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        body = block(text, match.end() - 1)
        arcs = []
        for arc in re.finditer(r"timing\(\)\s*\{", body):
            content = block(body, arc.end() - 1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', content)
            kind = re.search(r"timing_type\s*:\s*(\w+)", content)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{", content):
                table_body = block(content, table.end() - 1)
                values = re.search(r"values\((.*?)\);", table_body, re.S)
                if not values:
                    continue
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))]
                first, second = templates.get(table.group(2), ([], []))
                own_first = re.search(r'index_1\("([^"]*)"\)', table_body)
                own_second = re.search(r'index_2\("([^"]*)"\)', table_body)
                tables[table.group(1)] = (numbers(own_first.group(1)) if own_first else first,
                                          numbers(own_second.group(1)) if own_second else second, rows)
            if related and kind:
                arcs.append((related.group(1), kind.group(1), tables))
        pins[match.group(1)] = arcs
    if not pins:
        sys.exit(f"port timing: no pin read from {path}")
    return pins


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return at, at + 1, (value - axis[at]) / (axis[at + 1] - axis[at])


def lookup(table, first_value, second_value):
    first, second, rows = table
    if len(rows) == 1 and len(rows[0]) == len(second) and len(first) > 1:
        rows = [[value] for value in rows[0]]
    low, high, weight = interpolate(first, first_value)
    if not second or len(rows[0]) == 1:
        return rows[low][0] + weight * (rows[high][0] - rows[low][0])
    left, right, across = interpolate(second, second_value)
    top = rows[low][left] + across * (rows[low][right] - rows[low][left])
    bottom = rows[high][left] + across * (rows[high][right] - rows[high][left])
    return top + weight * (bottom - top)


def liberty_figures(arcs, direction, clock):
    figures = {}
    for related, kind, tables in arcs:
        if related != clock:
            continue
        if direction == "input" and kind in ("setup_rising", "hold_rising"):
            key = "setup" if kind == "setup_rising" else "hold"
            for name in ("rise_constraint", "fall_constraint"):
                if name in tables:
                    value = lookup(tables[name], CLOCK_SLEW_PS, DATA_SLEW_PS)
                    figures[key] = max(figures.get(key, value), value)
        if direction == "output" and kind == "rising_edge":
            for name in ("cell_rise", "cell_fall"):
                if name in tables:
                    value = lookup(tables[name], CLOCK_SLEW_PS, LOAD_FF)
                    figures["late"] = max(figures.get("late", value), value)
                    figures["early"] = min(figures.get("early", value), value)
    return figures


# Constraint and slack reading
def read_sdc(path):
    text = open(path).read()
    periods, setup, hold, delays = {}, {}, {}, {}
    for name, period in re.findall(r"create_clock -name (\S+) -period (\S+)", text):
        periods[name] = float(period)
    for name, master, divide in re.findall(r"create_generated_clock -name (\S+) -source \[get_ports \{(\S+)\}\] -divide_by (\d+)", text):
        periods[name] = periods[master] * int(divide)
    for side, value, name in re.findall(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", text):
        (setup if side == "setup" else hold)[name] = float(value)
    for value, clock, side, port in re.findall(
            r"^set_(?:input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max)(?: -add_delay)? \[get_ports \{([^}]+)\}\]",
            text, re.M):
        delays[(port, side)] = (clock, float(value))
    if not delays or not periods:
        sys.exit(f"port timing: no clock or port delay read from {path}")
    return periods, setup, hold, delays


def read_slacks(path):
    with open(path, newline="") as handle:
        rows = {row["port"]: row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        sys.exit(f"port timing: {path} holds no port")
    return rows


def timed_figures(row, direction, sdc):
    """Setup and hold at an input, or the clock-to-output window at an output, from the slacks."""
    periods, setup, hold, delays = sdc
    port = row["port"]
    if (port, "max") not in delays or (port, "min") not in delays:
        return {}
    clock, late = delays[(port, "max")]
    _, early = delays[(port, "min")]
    figures = {}
    if row["setup_ps"] != "INF":
        slack = float(row["setup_ps"])
        if direction == "input":
            figures["setup"] = periods[clock] - late - slack - setup[clock]
        else:
            figures["late"] = periods[clock] - setup[clock] - late - slack
    if row["hold_ps"] != "INF":
        slack = float(row["hold_ps"])
        if direction == "input":
            figures["hold"] = early - slack - hold[clock]
        else:
            figures["early"] = slack + hold[clock] - early
    return figures


def worst(collected, key):
    values = [figures[key] for figures in collected if key in figures]
    if not values:
        return None
    return min(values) if key == "early" else max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=5, action="append", required=True,
                        metavar=("NAME", "LIBERTY", "SDC", "TOP_SLACKS", "FLAT_SLACKS"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    results = {}
    for name, liberty, sdc_path, top_path, flat_path in args.corner:
        pins = read_liberty(liberty)
        sdc = read_sdc(sdc_path)
        sources = {"Liberty": None, "top": read_slacks(top_path), "flat": read_slacks(flat_path)}
        for interface, direction, clock, pattern in INTERFACES:
            kinds = ("setup_rising", "hold_rising") if direction == "input" else ("rising_edge",)
            ports = [port for port, arcs in pins.items() if pattern.match(port)
                     and any(arc[0] == clock and arc[1] in kinds for arc in arcs)]
            ports = [port for port in ports if (port, "max") in sdc[3] and sdc[3][(port, "max")][0] == clock]
            if not ports:
                sys.exit(f"port timing: no port of {interface} in {liberty}")
            for source, slacks in sources.items():
                if slacks is None:
                    collected = [liberty_figures(pins[port], direction, clock) for port in ports]
                else:
                    missing = [port for port in ports if port not in slacks]
                    if missing:
                        sys.exit(f"port timing: {missing[0]} has no slack in the {source} table")
                    collected = [timed_figures(slacks[port], direction, sdc) for port in ports]
                keys = ("setup", "hold") if direction == "input" else ("late", "early")
                for key in keys:
                    results[(interface, key, name, source)] = worst(collected, key)
            results[(interface, "ports", name, "")] = len(ports)

    # Write the table
    labels = {"setup": "setup, worst port", "hold": "hold, worst port",
              "late": "clock to output, latest", "early": "clock to output, earliest"}
    corners = [corner[0] for corner in args.corner]
    header = ["Interface", "Figure"] + [f"{source} {corner}" for corner in corners for source in ("Liberty", "top", "flat")]
    lines = [
        "Port timing of the top's Liberty model and of the timed layout",
        "==============================================================",
        "",
        f"Generated by scripts/handoff/port_timing.py. All values in ps from the clock edge at the",
        f"block's clock pin. Liberty values are read at {CLOCK_SLEW_PS:g} ps clock and data transition and",
        f"a {LOAD_FF:g} fF load. The top columns come from the routed top timed with the tile's Liberty",
        "view, the flat columns from the routed tile linked flat under the top, both with the",
        "clock uncertainty taken out of the figures.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    rows = [header]
    for interface, direction, _, _ in INTERFACES:
        keys = ("setup", "hold") if direction == "input" else ("late", "early")
        for key in keys:
            row = [f"{interface} ({results[(interface, 'ports', corners[0], '')]})", labels[key]]
            for corner in corners:
                for source in ("Liberty", "top", "flat"):
                    value = results[(interface, key, corner, source)]
                    row.append("-" if value is None else f"{value:.1f}")
            rows.append(row)
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    for row in rows[1:]:
        print("port timing: " + " | ".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
