"""Bit-exact reference of the plan's Transform and Centroid arithmetic."""

import math


def sat(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def bitrev(value, bits):
    return int(format(value, "0%db" % bits)[::-1], 2)


# TRANSFORM

def twiddle(t, n):
    angle = 2 * math.pi * t / n
    return (math.floor(16384 * math.cos(angle) + 0.5),
            -math.floor(16384 * math.sin(angle) + 0.5))


def _rotate(a, w):
    re = a[0] * w[0] - a[1] * w[1]
    im = a[0] * w[1] + a[1] * w[0]
    return ((re + 8192) >> 14, (im + 8192) >> 14)


def transform(samples, inverse, log2n, stats=None):
    """Return (i, q, saturated) per output position for one frame."""
    n = 1 << log2n
    assert len(samples) == n
    x = [(i, -q) if inverse else (i, q) for i, q in samples]

    def note(values):
        if stats is not None:
            stats["peak"] = max([stats.get("peak", 0)] +
                                [abs(c) for v in values for c in v])

    length = n
    while length >= 4:
        quarter = length // 4
        half = length // 2
        for base in range(0, n, length):
            for k in range(half):
                a, b = x[base + k], x[base + k + half]
                x[base + k] = (a[0] + b[0], a[1] + b[1])
                x[base + k + half] = (a[0] - b[0], a[1] - b[1])
            note(x)
            for side in range(2):
                start = base + side * half
                for k in range(quarter):
                    a, b = x[start + k], x[start + k + quarter]
                    if side:
                        b = (b[1], -b[0])
                    x[start + k] = (a[0] + b[0], a[1] + b[1])
                    x[start + k + quarter] = (a[0] - b[0], a[1] - b[1])
            note(x)
            for k in range(length):
                v = x[base + k]
                x[base + k] = ((v[0] + 1) >> 1, (v[1] + 1) >> 1)
            # A twiddle follows every pair that has a stage after it.
            if length > 4:
                for q, r in enumerate((0, 2, 1, 3)):
                    for k in range(quarter):
                        w = twiddle(k * r * n // length, n)
                        x[base + q * quarter + k] = _rotate(x[base + q * quarter + k], w)
        length //= 4
    if length == 2:
        for base in range(0, n, 2):
            a, b = x[base], x[base + 1]
            x[base] = (a[0] + b[0], a[1] + b[1])
            x[base + 1] = (a[0] - b[0], a[1] - b[1])
        note(x)

    result = []
    for i, q in x:
        if inverse:
            q = -q
        si, sq = sat(i, 15), sat(q, 15)
        result.append((si, sq, si != i or sq != q))
    return result


# CENTROID

ATAN_TABLE = [math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)
              for i in range(16)]


def lag_one(bins):
    """C_I and C_Q over a list of range bins, each a list of (i, q)."""
    c_i = 0
    c_q = 0
    for samples in bins:
        for k in range(1, len(samples)):
            i1, q1 = samples[k]
            i0, q0 = samples[k - 1]
            c_i += i1 * i0 + q1 * q0
            c_q += q1 * i0 - i1 * q0
    return c_i, c_q


def cordic(c_i, c_q):
    shift = max(0, max(abs(c_i), abs(c_q)).bit_length() - 22)
    x = c_i >> shift
    y = c_q >> shift
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
    return to_signed(z, 16)


def centroid(theta, log2n, walk_dc_scale, vel_scale, offset_scale, hit_line):
    """Return n_dc, walk_dc, velocity, offset and relocated line, the last four as 16-bit."""
    n = 1 << log2n
    n_dc = ((theta * n + 32768) >> 16) % n
    walk_dc = (theta * to_signed(walk_dc_scale, 16)) >> 16
    velocity = (theta * to_signed(vel_scale, 16)) >> 16
    offset = (theta * to_signed(offset_scale, 16)) >> 16
    relocated = (hit_line + offset) % 65536
    return n_dc, walk_dc & 0xFFFF, velocity & 0xFFFF, offset & 0xFFFF, relocated
