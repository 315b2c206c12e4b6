#!/usr/bin/env python3
"""Candidate pairs inside the cutoff."""

import argparse
import os
import sys

import rse_arith
import rse_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASE_MARK = 0x52534543
RUN_WORDS = 6 + model.COUNT_WORDS + 1


class CaseError(Exception):
    pass


def read_hex(path):
    """Hex words of a case file, with its comment lines left out."""
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise CaseError(f"{path}: {error.strerror}")
    words = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.startswith("//"):
            continue
        try:
            words.append(int(text, 16))
        except ValueError:
            raise CaseError(f"{path} line {number}: not a hex word: {line!r}")
    if not words:
        raise CaseError(f"{path}: no words")
    return words


def read_run(path):
    """Configuration and pair count of a run file."""
    words = read_hex(path)
    if len(words) != RUN_WORDS or words[-1] != CASE_MARK:
        raise CaseError(f"{path}: {len(words)} words, expected {RUN_WORDS} ending in the case mark")
    atoms, pairs, grid, cutoff_sq, alpha, ewald_k = words[:6]
    nx, ny, nz = model.grid_fields(grid)
    counts = model.counts_of(words[6:6 + model.COUNT_WORDS])
    config = model.Config(nx, ny, nz, counts, cutoff_sq, alpha & 0xFFFF, ewald_k & 0xFFFF)
    reason = model.refusal(config)
    if reason:
        raise CaseError(f"{path}: the run would be refused: {reason}")
    if config.atoms != atoms:
        raise CaseError(f"{path}: {atoms} atoms, but the cell counts give {config.atoms}")
    return config, pairs


def exponential_of(home, neighbor, alpha):
    """exp(-a^2 r^2) of a pair, as the exponential unit gives it."""
    _, r2 = rse_arith.distance(home, neighbor)
    m, e = rse_arith.normalize(max(r2, rse_arith.R2_MIN))
    y = rse_arith.rsqrt(m)
    x = rse_arith.scaled_distance(m, y, e, alpha)
    return rse_arith.exp_neg_square(x)


def count_run(config, atoms):
    """Candidate pairs, pairs inside, and pairs inside with a non-zero exponential."""
    candidates = 0
    inside = 0
    live = 0
    for home, neighbor in model.candidate_pairs(config):
        candidates += 1
        _, r2 = rse_arith.distance(atoms[home][:3], atoms[neighbor][:3])
        if (r2 >> 16) >= config.cutoff_sq:
            continue
        inside += 1
        if exponential_of(atoms[home][:3], atoms[neighbor][:3], config.alpha):
            live += 1
    return candidates, inside, live


def count_case(folder):
    name = os.path.basename(os.path.normpath(folder))
    records = read_hex(os.path.join(folder, "atoms.hex"))
    atoms = [model.unpack_atom(record) for record in records]
    run = 0
    results = []
    while run == 0 or os.path.exists(os.path.join(folder, f"run{run}.hex")):
        config, pairs = read_run(os.path.join(folder, f"run{run}.hex"))
        if len(atoms) < config.atoms:
            raise CaseError(f"{name} run {run}: {len(atoms)} atom records for {config.atoms} slots")
        print(f"{name} run {run}: {config.nx}x{config.ny}x{config.nz} grid, "
              f"{config.atoms} atoms, counting...", file=sys.stderr)
        candidates, inside, live = count_run(config, atoms)
        if candidates != pairs:
            raise CaseError(f"{name} run {run}: {candidates} candidate pairs, "
                            f"but the run file gives {pairs}")
        results.append((f"{name} run {run}", candidates, inside, live))
        run += 1
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="+", help="case folders, or names under tests/cases")
    args = parser.parse_args()

    rows = []
    for case in args.cases:
        folder = case if os.path.isdir(case) else os.path.join(CASES, case)
        if not os.path.isdir(folder):
            raise CaseError(f"{case}: no such case folder")
        rows += count_case(folder)

    # Table of the counts
    print(f"{'run':<16} {'candidates':>10} {'inside':>9} {'share':>7} {'exp > 0':>9}")
    for label, candidates, inside, live in rows:
        share = 100.0 * inside / candidates if candidates else 0.0
        print(f"{label:<16} {candidates:>10} {inside:>9} {share:>6.2f}% {live:>9}")


if __name__ == "__main__":
    try:
        main()
    except CaseError as error:
        sys.exit(f"count_inside: {error}")
