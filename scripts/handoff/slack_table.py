"""Slack tables of the timing sessions and brace groups of Liberty text."""

import csv
import sys


def read_slacks(path, who, inputs_and_outputs=False):
    """{name: row} of a table with a name column, then direction, setup_ps and hold_ps."""
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not reader.fieldnames or reader.fieldnames[1:] != ["direction", "setup_ps", "hold_ps"]:
            sys.exit(f"{who}: {path} has columns {reader.fieldnames}")
        rows = {row[reader.fieldnames[0]]: row for row in reader
                if not inputs_and_outputs or row["direction"] in ("input", "output")}
    if not rows:
        sys.exit(f"{who}: {path} holds no port")
    return rows


def slack_value(text, path, name, who):
    """A slack in ps, or None where nothing is timed."""
    if text == "INF":
        return None
    try:
        return float(text)
    except ValueError:
        sys.exit(f"{who}: unreadable slack {text!r} of {name} in {path}")


def block_end(text, start, who):
    """Index of the brace that closes the one at start."""
    depth = 0
    for at in range(start, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at
    sys.exit(f"{who}: unbalanced braces in the Liberty file")
