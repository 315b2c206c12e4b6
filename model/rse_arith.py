"""Pair-force arithmetic of the tile, bit for bit.

Every value is an integer with an implicit count of fraction bits, written
Fn in the comments. rne() is the only rounding, applied once per step, and
a constant that a step adds joins the product at full width before it.
"""

import math

# distance
COORD_BITS = 24
R2_MIN = 1 << 36

# reciprocal square root seed, y0 = C0 - m (C1 - C2 m)
RSQRT_C0 = round(1.34958982 * 2**17)
RSQRT_C1 = round(0.42127871 * 2**18)
RSQRT_C2 = round(0.05289877 * 2**18)
RSQRT_STEPS = 2

# divide, t = 1 / (1 + p x), seed t0 = D0 - d (D1 - d (D2 - d D3))
ERFC_P = round(0.3275911 * 2**18)
RECIP_D0 = round(2.13290163 * 2**17)
RECIP_D1 = round(1.57992039 * 2**17)
RECIP_D2 = round(0.48558114 * 2**18)
RECIP_D3 = round(0.05280615 * 2**18)
RECIP_STEPS = 2

# exponential, 2^-f on [0, 1) with signed coefficients
LOG2_E = round(math.log2(math.e) * 2**17)
EXP2_COEF = [round(c * 2**18) for c in
             (0.99999861, -0.6930587, 0.23946567, -0.05325605, 0.00685188)]

# erfc rational polynomial (Abramowitz and Stegun 7.1.26), signed
ERFC_COEF = [round(c * 2**17) for c in
             (0.254829592, -0.284496736, 1.421413741, -1.453152027,
              1.061405429)]

X_MAX = (1 << 18) - 1

# largest pair-force component that keeps 447 terms inside 24 bits
HOME_TERMS_MAX = 447
PAIR_FORCE_MAX = ((1 << 23) - 1) // HOME_TERMS_MAX


class BoundError(AssertionError):
    pass


def rne(value, shift):
    """Round value / 2**shift to the nearest integer, ties to even."""
    if shift <= 0:
        return value << (-shift)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def check(value, low, high, name):
    if not low <= value <= high:
        raise BoundError(f"{name} = {value} outside [{low}, {high}]")
    return value


def distance(home, neighbor):
    """Minimum-image displacement, r^2 and the cutoff test."""
    disp = [wrap_signed(h - n, COORD_BITS) for h, n in zip(home, neighbor)]
    r2 = sum(d * d for d in disp)
    return disp, r2


def normalize(r2c):
    """r2c = m 4^e with m in [1, 4] (F16) and e in 18..23."""
    e = (r2c.bit_length() - 1) >> 1
    m = rne(r2c, 2 * e - 16)
    check(e, 18, 23, "e")
    check(m, 1 << 16, 1 << 18, "m")
    return m, e


def rsqrt(m):
    """1 / sqrt(m), F17."""
    u = rne((RSQRT_C1 << 16) - RSQRT_C2 * m, 16)
    y = rne((RSQRT_C0 << 17) - m * u, 17)
    for _ in range(RSQRT_STEPS):
        v = rne(y * y, 17)
        z = rne((3 << 33) - m * v, 16)
        y = rne(y * z, 18)
    return check(y, 1 << 16, 1 << 17, "y")


def scaled_distance(m, y, e, alpha):
    """x = a r, F15, saturated below 8."""
    s = rne(m * y, 17)
    x = rne(alpha * s, 36 - e)
    return min(x, X_MAX)


def divide(x):
    """t = 1 / (1 + p x), F17."""
    d = rne((1 << 33) + ERFC_P * x, 17)
    h2 = rne((RECIP_D2 << 16) - d * RECIP_D3, 16)
    h1 = rne((RECIP_D1 << 17) - d * h2, 17)
    t = rne((RECIP_D0 << 16) - d * h1, 16)
    for _ in range(RECIP_STEPS):
        r = rne((2 << 33) - d * t, 16)
        t = rne(t * r, 17)
    return check(t, 0, 1 << 17, "t")


def exp_neg_square(x):
    """exp(-x^2), F18."""
    g = rne(x * LOG2_E, 17)
    z = rne(x * g, 14)
    n = z >> 16
    f = z & 0xFFFF
    h = EXP2_COEF[4]
    for coef in reversed(EXP2_COEF[:4]):
        h = rne((coef << 16) + f * h, 16)
    return rne(h, n)


def erfc_poly(t):
    """t P(t), F18, so that erfc(x) = t P(t) exp(-x^2)."""
    h = ERFC_COEF[4]
    for coef in reversed(ERFC_COEF[:4]):
        h = rne((coef << 17) + t * h, 17)
    return rne(t * h, 16)


def force_scale(tp, y, e, big_e, ewald_k, qq, disp):
    """Pair force components, one LSB = 32 e^2 / box^2."""
    yy = rne(y * y, 17)
    he = rne(big_e * yy, 17)
    b = rne(tp * y + (ewald_k << (1 + e)), e)
    g2 = rne(b * he, 15)
    w = rne(qq * g2, 28)
    return [rne(w * d, 2 * e - 9) for d in disp]


def pair_force(home, neighbor, cfg):
    """Force on the home atom from the neighbor atom, and the cutoff flag.

    home and neighbor are (x, y, z, q) with unsigned 24-bit coordinates and
    a signed 16-bit charge. cfg holds cutoff_sq, alpha and ewald_k.
    """
    disp, r2 = distance(home[:3], neighbor[:3])
    inside = (r2 >> 16) < cfg["cutoff_sq"]
    r2c = max(r2, R2_MIN)
    m, e = normalize(r2c)
    y = rsqrt(m)
    x = scaled_distance(m, y, e, cfg["alpha"])
    t = divide(x)
    big_e = exp_neg_square(x)
    tp = erfc_poly(t)
    qq = home[3] * neighbor[3]
    force = force_scale(tp, y, e, big_e, cfg["ewald_k"], qq, disp)
    if not inside:
        return [0, 0, 0], False
    for component in force:
        check(component, -PAIR_FORCE_MAX, PAIR_FORCE_MAX, "pair force")
    return force, True


def reference_force(home, neighbor, cfg):
    """The same force in floating point, for the accuracy report."""
    disp = [wrap_signed(h - n, COORD_BITS) / 2**24
            for h, n in zip(home[:3], neighbor[:3])]
    r2 = sum(d * d for d in disp)
    r = math.sqrt(max(r2, R2_MIN / 2**48))
    a = cfg["alpha"] / 2**11
    k = cfg["ewald_k"] / 2**10
    qq = home[3] * neighbor[3] / 2**24
    g = (math.erfc(a * r) / r + k * math.exp(-a * a * r * r)) / (r * r)
    return [qq * g * d / 32 for d in disp]
