#!/usr/bin/env python3
"""Set a block's extracted timing model to the timed layout, port by port."""

import argparse
import os
import re
import sys

from slack_table import block_end, read_slacks, slack_value

SETUP_TYPES = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
HOLD_TYPES = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
EDGE_TYPES = ("rising_edge", "falling_edge")


# Slack tables
def read_derates(path):
    text = open(path).read()
    late = re.search(r"^set_timing_derate -late (\S+)\s*$", text, re.M)
    early = re.search(r"^set_timing_derate -early (\S+)\s*$", text, re.M)
    if not late or not early:
        sys.exit(f"bound model: no global early and late derate in {path}")
    return float(early.group(1)), float(late.group(1))


# Model gaps per library pin
def gaps(pairs, strip):
    """{lib pin: {arc: worst gap}}, with a gap in ps of slack and positive where the model is optimistic."""
    found = {}
    for model_path, timed_path in pairs:
        model = read_slacks(model_path, "bound model")
        timed = read_slacks(timed_path, "bound model")
        if set(model) != set(timed):
            odd = sorted(set(model) ^ set(timed))
            sys.exit(f"bound model: {len(odd)} pins in one of {model_path} and {timed_path} only, such as {odd[0]}")
        for name, row in model.items():
            pin = name.split("/", 1)[1] if strip else name
            kinds = ("setup", "hold") if row["direction"] == "input" else ("late", "early")
            for kind, column in zip(kinds, ("setup_ps", "hold_ps")):
                first = slack_value(row[column], model_path, name, "bound model")
                second = slack_value(timed[name][column], timed_path, name, "bound model")
                if first is None and second is None:
                    continue
                if first is None or second is None:
                    sys.exit(f"bound model: {name} {kind} is timed in only one of {model_path} and {timed_path}")
                gap = first - second
                arcs = found.setdefault(pin, {})
                arcs[kind] = max(arcs.get(kind, gap), gap)
    return found


# Liberty editing
def shift_tables(group, names, offset):
    """Add offset to every value of the named tables in one timing group."""
    def shift_values(match):
        rows = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                      lambda number: f"{float(number.group(0)) + offset:.3f}", match.group(2))
        return match.group(1) + rows + match.group(3)

    def shift_table(match):
        body = re.sub(r"(values\()(.*?)(\);)", shift_values, match.group(2), flags=re.S)
        return match.group(1) + body + match.group(3)

    pattern = r"(\b(?:%s)\(\w+\)\s*\{)(.*?)(\})" % "|".join(names)
    return re.sub(pattern, shift_table, group, flags=re.S)


def edit_pin(body, arcs, early_derate, late_derate, counts):
    groups = [(match.start(), block_end(body, match.end() - 1, "bound model") + 1) for match in re.finditer(r"timing\(\)\s*\{", body)]
    edges = []
    parts = []
    last = 0
    for start, end in groups:
        group = body[start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        kind = kind.group(1) if kind else "combinational"
        if kind in EDGE_TYPES:
            edges.append((start, end, "sdf_cond" in group))
        parts.append((start, end, kind))
    single_edge = len(edges) == 1

    out = []
    for start, end, kind in parts:
        out.append(body[last:start])
        group = body[start:end]
        if kind in SETUP_TYPES and "setup" in arcs:
            group = shift_tables(group, ("rise_constraint", "fall_constraint"), arcs["setup"])
            counts["setup"] += 1
        elif kind in HOLD_TYPES and "hold" in arcs:
            group = shift_tables(group, ("rise_constraint", "fall_constraint"), arcs["hold"])
            counts["hold"] += 1
        elif kind in EDGE_TYPES:
            early = "sdf_cond" in group
            if single_edge and "late" in arcs and "early" in arcs:
                # One group serves both: keep it as the latest and add an early copy.
                late_group = shift_tables(group, ("cell_rise", "cell_fall"), arcs["late"] / late_derate)
                early_group = shift_tables(group, ("cell_rise", "cell_fall"), -arcs["early"] / early_derate)
                early_group = re.sub(r"(timing_type\s*:\s*\w+\s*;)", r'\1\n        sdf_cond : "1\'b1";', early_group, count=1)
                group = late_group + "\n      " + early_group
                counts["late"] += 1
                counts["early"] += 1
                counts["split"] += 1
            elif early and "early" in arcs:
                group = shift_tables(group, ("cell_rise", "cell_fall"), -arcs["early"] / early_derate)
                counts["early"] += 1
            elif not early and "late" in arcs:
                group = shift_tables(group, ("cell_rise", "cell_fall"), arcs["late"] / late_derate)
                counts["late"] += 1
        out.append(group)
        last = end
    out.append(body[last:])
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", help="the extracted model")
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("MODEL_SLACKS", "TIMED_SLACKS"),
                        help="slacks with the model and with the layout under one mode's constraints")
    parser.add_argument("--sdc", required=True, help="constraints whose derates the level above applies")
    parser.add_argument("--instance-pins", action="store_true", help="slack tables name instance/pin")
    parser.add_argument("--timed-by", required=True, help="what the timed slacks come from, for the header")
    parser.add_argument("--out", required=True)
    parser.add_argument("--offsets", required=True, help="table of the offset of each pin and arc")
    args = parser.parse_args()

    early_derate, late_derate = read_derates(args.sdc)
    found = gaps(args.pair, args.instance_pins)
    text = open(args.liberty).read()

    # Shift each pin's arcs by its worst gap
    counts = {"setup": 0, "hold": 0, "late": 0, "early": 0, "split": 0}
    seen = set()
    pieces = []
    last = 0
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        if name not in found:
            continue
        end = block_end(text, match.end() - 1, "bound model")
        pieces.append(text[last:match.end()])
        pieces.append(edit_pin(text[match.end():end], found[name], early_derate, late_derate, counts))
        last = end
        seen.add(name)
    pieces.append(text[last:])
    missing = sorted(set(found) - seen)
    if missing:
        sys.exit(f"bound model: {len(missing)} timed pins have no pin group in {args.liberty}, such as {missing[0]}")
    edited = "".join(pieces)

    # Say where the arcs come from
    note = (f"/* Port arcs set from the timed layout by scripts/handoff/bound_model.py: each setup, hold and\n"
            f"   clock-to-output arc is offset by the gap between this model and {args.timed_by}\n"
            f"   under the hand-off constraints, the worst over their modes. Cell delays are offset\n"
            f"   before the derates {early_derate} and {late_derate} that those constraints apply to them. An\n"
            f"   extracted model gives each pin's wire as a lumped capacitance, so it cannot carry the\n"
            f"   shielding that changes the driver's delay outside, nor a bound that ignores the clock\n"
            f"   latency. The offset of each pin is listed in {os.path.basename(args.offsets)}. */\n")
    edited = edited.replace("library (", note + "library (", 1)
    with open(args.out, "w") as handle:
        handle.write(edited)

    with open(args.offsets, "w") as handle:
        handle.write("pin\tarc\tgap_ps\n")
        for pin in sorted(found):
            for kind, value in sorted(found[pin].items()):
                handle.write(f"{pin}\t{kind}\t{value:.4f}\n")
    largest = {kind: max((arcs[kind] for arcs in found.values() if kind in arcs), default=0.0, key=abs)
               for kind in ("setup", "hold", "late", "early")}
    print(f"bound model: {len(found)} pins, groups offset {counts}, largest gaps "
          + ", ".join(f"{kind} {value:+.1f} ps" for kind, value in largest.items()))
    print(f"bound model: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
