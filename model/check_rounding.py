#!/usr/bin/env python3
"""Rounding of the seed and Horner steps."""

import sys

import gen_cases
import rse_arith

# Pair with a tie at the Horner step with A1, and its values in the model
A1_TIE_HOME = (0x400000, 0x400000, 0x400000, 0x4BFE)
A1_TIE_NEIGHBOR = (0x3B329F, 0x3FF314, 0x458A27, 0x6F66)
A1_TIE_CFG = {"cutoff_sq": 0xFFFFFFFF, "alpha": 0xC4C7, "ewald_k": 0x6F05}
A1_TIE_VALUES = {"d": [314721, 3308, -363047], "e": 18, "m": 220168, "y": 71511, "x": 23083,
                 "t": 106496, "E": 159599, "tp": 137413, "force": [663, 7, -764]}


def a1_tie(t):
    """Whether t h meets an exact tie at the Horner step with A1."""
    h = rse_arith.ERFC_COEF[4]
    for coef in reversed(rse_arith.ERFC_COEF[1:4]):
        h = rse_arith.rne((coef << 17) + t * h, 17)
    return (t * h) & 0x1FFFF == 0x10000


def check_pair():
    disp, r2 = rse_arith.distance(A1_TIE_HOME[:3], A1_TIE_NEIGHBOR[:3])
    m, e = rse_arith.normalize(max(r2, rse_arith.R2_MIN))
    y = rse_arith.rsqrt(m)
    x = rse_arith.scaled_distance(m, y, e, A1_TIE_CFG["alpha"])
    t = rse_arith.divide(x)
    force, _ = rse_arith.pair_force(A1_TIE_HOME, A1_TIE_NEIGHBOR, A1_TIE_CFG)
    values = {"d": disp, "e": e, "m": m, "y": y, "x": x, "t": t, "E": rse_arith.exp_neg_square(x),
              "tp": rse_arith.erfc_poly(t), "force": force}
    print(f"A1 tie pair: {values}")
    wrong = [name for name in values if values[name] != A1_TIE_VALUES[name]]
    for name in wrong:
        print(f"FAIL A1 tie pair: {name} = {values[name]}, expected {A1_TIE_VALUES[name]}")
    return not wrong


def check_every_input():
    """Compare each unit with its product-first form over all of its inputs.
    y, t and E must agree everywhere, and t P(t) may differ only where the
    step with A1 ties, as the other constants are even."""
    failed = False
    units = [("y", "rsqrt", range(1 << 16, (1 << 18) + 1)),
             ("t", "divide", range(rse_arith.X_MAX + 1)),
             ("E", "exp_neg_square", range(rse_arith.X_MAX + 1)),
             ("tp", "erfc_poly", range((1 << 17) + 1))]
    for value, unit, inputs in units:
        one_rounding = getattr(rse_arith, unit)
        product_first = gen_cases.PRODUCT_FIRST[unit]
        differing = [n for n in inputs if one_rounding(n) != product_first(n)]
        print(f"{value}: {len(differing)} of {len(inputs)} inputs differ from the product-first "
              "form")
        if value != "tp" and differing:
            print(f"FAIL {value} differs at {differing[:10]}")
            failed = True
        if value == "tp":
            given = {rse_arith.divide(x) for x in range(rse_arith.X_MAX + 1)}
            reached = sorted(given & set(differing))
            print(f"tp: {len(reached)} of them are t that the divide gives: {reached}")
            stray = [t for t in differing if not a1_tie(t)]
            if stray:
                print(f"FAIL tp differs without a tie at the step with A1, at t {stray[:10]}")
                failed = True
    return not failed


def main():
    passed = check_pair()
    passed = check_every_input() and passed
    print("check_rounding: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
