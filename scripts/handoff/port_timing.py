#!/usr/bin/env python3
"""Timing models against the timed layout, port by port, under the hand-off constraints."""

import argparse
import re
import sys

from slack_table import read_slacks, slack_value

OPTIMISM_LIMIT_PS = 1.0
PESSIMISM_FLOOR_PS = 20.0
PESSIMISM_SHARE = 0.05

ARCS = {"input": ("setup", "hold"), "output": ("latest clock to output", "earliest clock to output")}

INTERFACES = {
    "top": [
        ("Stream inputs", "input", r"^(atom_in_valid|atom_in_data\[\d+\]|force_out_ready)$"),
        ("Stream outputs", "output", r"^(atom_in_ready|force_out_valid|force_out_data\[\d+\])$"),
        ("AXI inputs", "input", r"^s_axi_\w+(\[\d+\])?$"),
        ("AXI outputs", "output", r"^(s_axi_\w+(\[\d+\])?|irq)$"),
        ("Scan inputs", "input", r"^(scan_en|scan_in\[\d+\])$"),
        ("Scan outputs", "output", r"^scan_out\[\d+\]$"),
        ("Reset inputs", "input", r"^(rst_n|axi_rst_n)$"),
    ],
    "tile": [
        ("Atom record inputs", "input", r"^atom_\w+(\[\d+\])?$"),
        ("Configuration inputs", "input", r"^cfg_\w+(\[\d+\])?$"),
        ("Force return inputs", "input", r"^force_ready$"),
        ("Force return outputs", "output", r"^force_\w+(\[\d+\])?$"),
        ("Handshake outputs", "output", r"^(atom_ready|idle)$"),
        ("Scan inputs", "input", r"^(scan_en|scan_in\[\d+\])$"),
        ("Scan outputs", "output", r"^scan_out\[\d+\]$"),
        ("Reset inputs", "input", r"^rst_n$"),
    ],
}


def read_sdc(path):
    """Clock periods, uncertainties and port delays, to size each arc."""
    text = open(path).read()
    periods, setup, hold, delays = {}, {}, {}, {}
    for name, period in re.findall(r"create_clock -name (\S+) -period (\S+)", text):
        periods[name] = float(period)
    for name, master, divide in re.findall(
            r"create_generated_clock -name (\S+) -source \[get_ports \{(\S+)\}\] -divide_by (\d+)", text):
        periods[name] = periods[master] * int(divide)
    for side, value, name in re.findall(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", text):
        (setup if side == "setup" else hold)[name] = float(value)
    for value, clock, side, port in re.findall(
            r"^set_(?:input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max)(?: -add_delay)? "
            r"\[get_ports \{([^}]+)\}\]", text, re.M):
        delays[(port, side)] = (clock, float(value))
    if not periods or not delays:
        sys.exit(f"port timing: no clock or port delay read from {path}")
    return periods, setup, hold, delays


def arc_size(sdc, port, direction, kind, slack):
    """The arc's own size in ps from the timed slack, or None where the constraints don't give it."""
    if sdc is None:
        return None
    periods, setup, hold, delays = sdc
    side = "max" if kind == 0 else "min"
    if (port, side) not in delays:
        return None
    clock, delay = delays[(port, side)]
    if kind == 0:
        return abs(periods[clock] - setup.get(clock, 0.0) - delay - slack)
    if direction == "input":
        return abs(delay - slack - hold.get(clock, 0.0))
    return abs(slack + hold.get(clock, 0.0) - delay)


def interface_of(level, name, direction):
    port = name.split("/", 1)[1] if level == "tile" else name
    for label, side, pattern in INTERFACES[level]:
        if side == direction and re.match(pattern, port):
            return label
    sys.exit(f"port timing: {name} ({direction}) belongs to no {level} interface")


def compare(level, model_path, timed_path, sdc):
    """[(interface, arc, name, gap, allowed pessimism)] with gap > 0 where the model is optimistic."""
    model = read_slacks(model_path, "port timing", inputs_and_outputs=True)
    timed = read_slacks(timed_path, "port timing", inputs_and_outputs=True)
    if set(model) != set(timed):
        odd = sorted(set(model) ^ set(timed))
        sys.exit(f"port timing: {len(odd)} names in one of {model_path} and {timed_path} only, such as {odd[0]}")
    found = []
    for name, row in sorted(model.items()):
        direction = row["direction"]
        for kind, column in enumerate(("setup_ps", "hold_ps")):
            first = slack_value(row[column], model_path, name, "port timing")
            second = slack_value(timed[name][column], timed_path, name, "port timing")
            if first is None and second is None:
                continue
            if first is None or second is None:
                sys.exit(f"port timing: {name} {ARCS[direction][kind]} is timed in only one of "
                         f"{model_path} and {timed_path}")
            size = arc_size(sdc, name, direction, kind, second)
            allowed = PESSIMISM_FLOOR_PS if size is None else max(PESSIMISM_FLOOR_PS, PESSIMISM_SHARE * size)
            found.append((interface_of(level, name, direction), ARCS[direction][kind], name, first - second, allowed))
    if not found:
        sys.exit(f"port timing: no arc is timed in {model_path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(INTERFACES))
    parser.add_argument("--case", nargs=6, action="append", required=True,
                        metavar=("MODE", "CORNER", "EXTRACTED", "MODEL", "TIMED", "SDC"),
                        help="slacks with the extracted model, with the hand-off model and with the layout; "
                             "SDC sizes the arcs, or - where it can't")
    parser.add_argument("--out", required=True)
    parser.add_argument("--misses", required=True, help="table of every arc outside the bar")
    args = parser.parse_args()

    # Compare every case
    worst = {}
    misses = []
    corners = []
    arcs = 0
    for mode, corner, extracted, model, timed, sdc_path in args.case:
        sdc = None if sdc_path == "-" else read_sdc(sdc_path)
        if corner not in corners:
            corners.append(corner)
        for model_name, path in (("extracted", extracted), ("hand-off", model)):
            for interface, arc, name, gap, allowed in compare(args.level, path, timed, sdc):
                key = (interface, arc, corner, model_name)
                optimism, pessimism = worst.get(key, (None, None))
                optimism = gap if optimism is None else max(optimism, gap)
                pessimism = -gap if pessimism is None else max(pessimism, -gap)
                worst[key] = (optimism, pessimism)
                if model_name == "hand-off":
                    arcs += 1
                    if gap > OPTIMISM_LIMIT_PS or -gap > allowed:
                        misses.append((mode, corner, name, arc, gap, allowed))

    with open(args.misses, "w") as handle:
        handle.write("mode\tcorner\tname\tarc\tgap_ps\tallowed_pessimism_ps\n")
        for mode, corner, name, arc, gap, allowed in misses:
            handle.write(f"{mode}\t{corner}\t{name}\t{arc}\t{gap:.2f}\t{allowed:.1f}\n")

    # Write the table
    modes = sorted({case[0] for case in args.case})
    lines = [
        f"Timing model of the {args.level} against the timed layout",
        "=" * len(f"Timing model of the {args.level} against the timed layout"),
        "",
        "Generated by scripts/handoff/port_timing.py. Each figure is the gap in ps between the slack",
        "that the model gives and the slack of the timed layout, at one port or pin and arc, both",
        f"under the hand-off constraints of modes {', '.join(modes)} at one corner. Optimism is the",
        "largest amount by which the model shows more slack, pessimism the largest amount by",
        "which it shows less. The bar allows optimism of "
        f"{OPTIMISM_LIMIT_PS:g} ps and pessimism of {PESSIMISM_SHARE:.0%} of the",
        f"arc or {PESSIMISM_FLOOR_PS:g} ps, whichever is larger. The extracted model is the layout tool's, the",
        "hand-off model has its port arcs set from the timed layout.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Interface",
        "     - Arc",
    ]
    for corner in corners:
        lines += [f"     - {corner} extracted, optimism", f"     - {corner} extracted, pessimism",
                  f"     - {corner} hand-off, optimism", f"     - {corner} hand-off, pessimism"]
    rows = sorted({(interface, arc) for interface, arc, _, _ in worst},
                  key=lambda row: ([label for label, _, _ in INTERFACES[args.level]].index(row[0]), row[1]))
    for interface, arc in rows:
        lines += [f"   * - {interface}", f"     - {arc}"]
        for corner in corners:
            extracted, extracted_pessimism = worst.get((interface, arc, corner, "extracted"), (None, None))
            optimism, pessimism = worst.get((interface, arc, corner, "hand-off"), (None, None))
            # A model with no optimistic arc shows 0.0, and likewise for pessimism.
            extracted, extracted_pessimism, optimism, pessimism = (
                None if value is None else max(value, 0.0)
                for value in (extracted, extracted_pessimism, optimism, pessimism))
            for value in (extracted, extracted_pessimism, optimism, pessimism):
                lines.append("     - -" if value is None else f"     - {value:.1f}")
            print(f"port timing {args.level} {corner}: {interface}, {arc}: extracted optimism "
                  f"{extracted:+.1f}, pessimism {extracted_pessimism:+.1f}, hand-off optimism {optimism:+.1f}, "
                  f"pessimism {pessimism:+.1f} ps")
    lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))

    for mode, corner, name, arc, gap, allowed in misses[:10]:
        side = f"optimistic by {gap:.2f}" if gap > 0 else f"pessimistic by {-gap:.2f} (allowed {allowed:.1f})"
        print(f"port timing {args.level}: {mode} {corner} {name} {arc} {side} ps")
    if misses:
        print(f"port timing {args.level}: FAIL, {len(misses)} of {arcs} arcs outside the bar")
        return 1
    print(f"port timing {args.level}: {arcs} arcs within the bar in {len(args.case)} mode and corner cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
