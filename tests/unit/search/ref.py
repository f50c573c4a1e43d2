import math
import os
import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parents[3] / "rtl" / "mtr_pkg.sv"


def package_log2n():
    match = re.search(r"localparam int LOG2N = (\d+);", PACKAGE.read_text())
    if not match:
        raise SystemExit(f"ref: no LOG2N in {PACKAGE.name}")
    return int(match.group(1))


# MTR_LOG2N stands for a package copy at the other transform size.
LOG2N = int(os.environ["MTR_LOG2N"]) if "MTR_LOG2N" in os.environ else package_log2n()
N = 1 << LOG2N
R = 2048 // N
MASK32 = (1 << 32) - 1
SHARPNESS_LIMIT = (1 << 44) - 1

# LATENCIES
MEM_LATENCY = 3
INTERP_LATENCY = 4
PHASE_LATENCY = 3
FFT_LATENCY = N + LOG2N + 5
SHARP_LATENCY = 6
SHARP_RESULT = 5           # the unit's result latency, within SHARP_LATENCY


def sat(value, width):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    clamped = min(high, max(low, value))
    return clamped, clamped != value


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def bitrev(index, bits):
    out = 0
    for _ in range(bits):
        out = (out << 1) | (index & 1)
        index >>= 1
    return out


# SIGNED FREQUENCY AND CANDIDATES
def signed_frequency(k, n_dc):
    return ((k - n_dc + N // 2) % N) - N // 2


def coarse_offset(number):
    return 16 * (number - 2) - 56


def fine_offset(u_best, number):
    return u_best + 2 * (number - 10) - 7


def candidate(u, rate_centre, rate_step, walk_gain, walk_dc):
    rate = (rate_centre + ((u * rate_step) >> 4)) & MASK32
    walk, _ = sat(walk_dc + walk_gain * u, 16)
    return rate, walk


# INTERPOLATION
def walk_shift(ks, walk):
    d = walk * ks
    return d >> 12, (d >> 6) % 64


def interpolate(a, b, f):
    return (a * (64 - f) + b * f + 32) >> 6


# PHASE
QUARTER = [math.floor(2047 * math.sin(2 * math.pi * i / 1024) + 0.5) for i in range(257)]


def sine(i):
    if i <= 256:
        return QUARTER[i]
    if i <= 512:
        return QUARTER[512 - i]
    if i <= 768:
        return -QUARTER[i - 512]
    return -QUARTER[1024 - i]


def cosine(i):
    return sine((i + 256) % 1024)


def phase_index(rate, ks):
    return ((rate * ks * ks) & MASK32) >> 22


def rotate(i, q, index):
    c, s = cosine(index), sine(index)
    out_i, sat_i = sat((i * c + q * s + 1024) >> 11, 12)
    out_q, sat_q = sat((q * c - i * s + 1024) >> 11, 12)
    return out_i, out_q, sat_i or sat_q


# SHARPNESS
def level(i, q):
    return min(65535, (i * i + q * q + 8192) >> 14)


def sharpness(samples):
    total = min(SHARPNESS_LIMIT, sum(level(i, q) ** 2 for i, q in samples))
    peak = max(max(abs(i), abs(q)) for i, q in samples)
    return total, peak


def output_exponent(peak):
    return max(0, peak.bit_length() - 11)
