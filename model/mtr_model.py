#!/usr/bin/env python3
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

LOG2N = 5                          # must equal mtr_pkg::LOG2N
N = 1 << LOG2N
R = 2048 // N
PASSES = 18
MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
SHARPNESS_LIMIT = (1 << 44) - 1


# INTEGER HELPERS

def bitlen(value):
    return int(value).bit_length()


def signed(value, width):
    value = int(value) & ((1 << width) - 1)
    return value - (1 << width) if value >> (width - 1) else value


def saturate(values, width):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    clipped = np.clip(values, low, high)
    return clipped, bool((clipped != values).any())


def saturate_int(value, width):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    return min(high, max(low, value))


def bitrev(index, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def bitrev_order(n):
    bits = n.bit_length() - 1
    return np.array([bitrev(k, bits) for k in range(n)])


# CONFIGURATION AND DESCRIPTORS

REGISTER_NAMES = ("SCENE_BASE", "SCENE_STRIDE", "SCENE_SIZE", "RATE_CENTRE", "RATE_STEP",
                  "WALK_GAIN", "WALK_DC_SCALE", "VEL_SCALE", "OFFSET_SCALE")


@dataclass
class Config:
    registers: tuple   # raw values of registers 0x02 to 0x0A

    def __post_init__(self):
        words = [int(word) & MASK32 for word in self.registers]
        self.registers = tuple(words)
        self.scene_base = words[0] & ~7
        self.scene_stride = words[1] & ~7
        self.scene_bins = words[2] & MASK16
        self.scene_lines = words[2] >> 16
        self.rate_centre = signed(words[3], 32)
        self.rate_step = signed(words[4], 32)
        self.walk_gain = signed(words[5], 16)
        self.walk_dc_scale = signed(words[6], 16)
        self.vel_scale = signed(words[7], 16)
        self.offset_scale = signed(words[8], 16)

    @classmethod
    def build(cls, base, stride, bins, lines, rate_centre=0, rate_step=0, walk_gain=0,
              walk_dc_scale=0, vel_scale=0, offset_scale=0):
        return cls((base, stride, (lines << 16) | bins, rate_centre, rate_step,
                    walk_gain & MASK16, walk_dc_scale & MASK16, vel_scale & MASK16,
                    offset_scale & MASK16))


@dataclass
class Descriptor:
    range_bin: int
    line: int
    tag: int

    @classmethod
    def from_word(cls, word):
        return cls(word & MASK16, (word >> 16) & MASK16, (word >> 32) & MASK16)

    def word(self):
        return (self.range_bin & MASK16) | (self.line & MASK16) << 16 | (self.tag & MASK16) << 32


# SCENE MEMORY

@dataclass
class Memory:
    base: int
    words: np.ndarray                  # uint64, word w at byte address base + 8w
    slverr: tuple = (0, 0)             # byte window [lo, hi)
    decerr: tuple = (0, 0)

    def read(self, addresses):
        index = (addresses - self.base) >> 3
        inside = (addresses >= self.base) & (index < len(self.words))
        error = ~inside
        for low, high in (self.slverr, self.decerr):
            error |= (addresses >= low) & (addresses < high)
        data = self.words[np.clip(index, 0, max(0, len(self.words) - 1))] if len(self.words) \
            else np.zeros(addresses.shape, np.uint64)
        return np.where(error, np.uint64(0), data), error


# CHIP PLACEMENT

def chip_placement(cfg, desc, n=N):
    bins = 2048 // n
    r0 = max(0, min(desc.range_bin - bins // 2, cfg.scene_bins - bins))
    a0 = max(0, min(desc.line - n // 2, cfg.scene_lines - n)) & ~1
    geometry_error = cfg.scene_bins < bins or cfg.scene_lines < n or cfg.scene_lines % 2 == 1
    return r0, a0, geometry_error


def bin_address(cfg, r0, a0, i):
    return (cfg.scene_base + (r0 + i) * cfg.scene_stride + 4 * a0) & MASK32


def bin_bursts(address, n=N):
    length = 4 * n
    first = 4096 - address % 4096
    if first < length:
        return [(address, first // 8), ((address + first) & MASK32, (length - first) // 8)]
    return [(address, length // 8)]


def chip_bursts(cfg, r0, a0, n=N):
    return [burst for i in range(2048 // n) for burst in bin_bursts(bin_address(cfg, r0, a0, i), n)]


# FETCH SWEEPS AND EXPONENT

def fetch_sweep(memory, cfg, r0, a0, n=N):
    bins = 2048 // n
    starts = np.array([bin_address(cfg, r0, a0, i) for i in range(bins)], np.int64)
    addresses = (starts[:, None] + 8 * np.arange(n // 2)[None, :]) & MASK32
    data, error = memory.read(addresses)
    halves = np.stack([data & np.uint64(MASK32), data >> np.uint64(32)], axis=-1)
    halves = halves.astype(np.int64).reshape(bins, n)
    raw_i = ((halves & MASK16) ^ 0x8000) - 0x8000
    raw_q = (((halves >> 16) & MASK16) ^ 0x8000) - 0x8000
    return raw_i, raw_q, bool(error.any())


def chip_exponent(raw_i, raw_q):
    peak = int(max(np.abs(raw_i).max(), np.abs(raw_q).max()))
    return bitlen(peak) - 10


def scale_component(values, exponent):
    if exponent <= 0:
        return values << -exponent
    return (values + (1 << (exponent - 1))) >> exponent


def scale_chip(raw_i, raw_q, exponent):
    chip_i, saturated_i = saturate(scale_component(raw_i, exponent), 12)
    chip_q, saturated_q = saturate(scale_component(raw_q, exponent), 12)
    return chip_i, chip_q, saturated_i or saturated_q


# CHIP BANK LAYOUT

def bank_location(r, n_index, n=N):
    group = r % 4
    address = (r // 4) * (n // 2) + n_index // 2
    half = n_index % 2
    return group, address, half


# TRANSFORM

QUARTER_RATE = (0, 2, 1, 3)


def twiddle(t, n):
    angle = 2 * math.pi * t / n
    return math.floor(16384 * math.cos(angle) + 0.5), -math.floor(16384 * math.sin(angle) + 0.5)


def twiddle_factors(n, length):
    quarter = length // 4
    table = np.array([twiddle(t, n) for t in range(n)], np.int64)
    steps = np.array([[m * QUARTER_RATE[q] * (n // length) for m in range(quarter)]
                      for q in range(4)])
    return table[steps, 0], table[steps, 1]


def radix4_pair(x_re, x_im):
    # quarters of every block along axis -2
    a_re, b_re, c_re, d_re = (x_re[..., q, :] for q in range(4))
    a_im, b_im, c_im, d_im = (x_im[..., q, :] for q in range(4))

    # first butterfly
    s0_re, s0_im = a_re + c_re, a_im + c_im
    s1_re, s1_im = b_re + d_re, b_im + d_im
    s2_re, s2_im = a_re - c_re, a_im - c_im
    s3_re, s3_im = b_re - d_re, b_im - d_im

    # second butterfly, -j on the lower half
    y_re = np.stack([s0_re + s1_re, s0_re - s1_re, s2_re + s3_im, s2_re - s3_im], axis=-2)
    y_im = np.stack([s0_im + s1_im, s0_im - s1_im, s2_im - s3_re, s2_im + s3_re], axis=-2)
    return y_re, y_im


def transform(in_re, in_im, inverse=False, widths=None):
    n = in_re.shape[-1]
    lead = in_re.shape[:-1]
    x_re = np.array(in_re, np.int64)
    x_im = -np.array(in_im, np.int64) if inverse else np.array(in_im, np.int64)

    length = n
    while length >= 4:
        shape = lead + (n // length, 4, length // 4)
        x_re, x_im = radix4_pair(x_re.reshape(shape), x_im.reshape(shape))
        if widths is not None:
            widths.append(int(max(np.abs(x_re).max(), np.abs(x_im).max())))

        # scaling
        x_re, x_im = (x_re + 1) >> 1, (x_im + 1) >> 1

        # twiddle; at length 4 every factor is W(0)
        if length > 4:
            w_re, w_im = twiddle_factors(n, length)
            x_re, x_im = ((x_re * w_re - x_im * w_im + 8192) >> 14,
                          (x_re * w_im + x_im * w_re + 8192) >> 14)
        x_re, x_im = x_re.reshape(lead + (n,)), x_im.reshape(lead + (n,))
        length //= 4

    # last radix-2 stage at odd log2(N)
    if length == 2:
        pair_re, pair_im = x_re.reshape(lead + (n // 2, 2)), x_im.reshape(lead + (n // 2, 2))
        x_re = np.stack([pair_re[..., 0] + pair_re[..., 1], pair_re[..., 0] - pair_re[..., 1]], -1)
        x_im = np.stack([pair_im[..., 0] + pair_im[..., 1], pair_im[..., 0] - pair_im[..., 1]], -1)
        x_re, x_im = x_re.reshape(lead + (n,)), x_im.reshape(lead + (n,))

    if inverse:
        x_im = -x_im
    out_re, saturated_re = saturate(x_re, 15)
    out_im, saturated_im = saturate(x_im, 15)
    return out_re, out_im, saturated_re or saturated_im


# FORWARD PASS AND CORRELATION

def forward_pass(chip_i, chip_q):
    out_i, out_q, transform_saturated = transform(chip_i, chip_q)
    order = bitrev_order(chip_i.shape[-1])
    spectrum_i, saturated_i = saturate(out_i[:, order], 12)
    spectrum_q, saturated_q = saturate(out_q[:, order], 12)
    return spectrum_i, spectrum_q, transform_saturated or saturated_i or saturated_q


def correlation(chip_i, chip_q):
    now_i, now_q = chip_i[:, 1:], chip_q[:, 1:]
    last_i, last_q = chip_i[:, :-1], chip_q[:, :-1]
    c_i = int((now_i * last_i + now_q * last_q).sum())
    c_q = int((now_q * last_i - now_i * last_q).sum())
    return c_i, c_q


# CENTROID

CORDIC_ANGLES = tuple(math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)
                      for i in range(16))


def cordic_angle(c_i, c_q):
    shift = max(0, bitlen(max(abs(c_i), abs(c_q))) - 22)
    x, y, z = c_i >> shift, c_q >> shift, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return signed(z, 16)


@dataclass
class Centroid:
    angle: int
    bin: int
    walk_dc: int
    velocity: int
    offset: int
    relocated_line: int


def centroid(theta, cfg, line, n=N):
    offset = (theta * cfg.offset_scale) >> 16
    return Centroid(angle=theta,
                    bin=((theta * n + 32768) >> 16) % n,
                    walk_dc=(theta * cfg.walk_dc_scale) >> 16,
                    velocity=(theta * cfg.vel_scale) >> 16,
                    offset=offset,
                    relocated_line=(line + offset) & MASK16)


# SIGNED FREQUENCY AND CANDIDATES

def signed_frequency(n_dc, n=N):
    return ((np.arange(n) - n_dc + n // 2) % n) - n // 2


def coarse_offset(c):
    return 16 * c - 56


def fine_offset(u_best, j):
    return u_best + 2 * j - 7


def candidate_rate(cfg, u):
    return (cfg.rate_centre + ((u * cfg.rate_step) >> 4)) & MASK32


def candidate_walk(cfg, walk_dc, u):
    return saturate_int(walk_dc + cfg.walk_gain * u, 16)


# SEARCH PASS

QUARTER_SINE = tuple(math.floor(2047 * math.sin(2 * math.pi * i / 1024) + 0.5) for i in range(257))


def sine_entry(i):
    if i <= 256:
        return QUARTER_SINE[i]
    if i <= 512:
        return QUARTER_SINE[512 - i]
    if i <= 768:
        return -QUARTER_SINE[i - 512]
    return -QUARTER_SINE[1024 - i]


SIN = np.array([sine_entry(i) for i in range(1024)], np.int64)
COS = np.array([sine_entry((i + 256) % 1024) for i in range(1024)], np.int64)


def gather_bins(spectrum, bins):
    count, n = spectrum.shape
    inside = (bins >= 0) & (bins < count)
    columns = np.broadcast_to(np.arange(n), bins.shape)
    return np.where(inside, spectrum[np.clip(bins, 0, count - 1), columns], 0)


def interpolate(spectrum_i, spectrum_q, ks, walk):
    d = walk * ks
    m = d >> 12
    f = (d >> 6) % 64
    a = np.arange(spectrum_i.shape[0])[:, None] + m[None, :]
    b = a + 1
    v_i = (gather_bins(spectrum_i, a) * (64 - f) + gather_bins(spectrum_i, b) * f + 32) >> 6
    v_q = (gather_bins(spectrum_q, a) * (64 - f) + gather_bins(spectrum_q, b) * f + 32) >> 6
    return v_i, v_q


def phase_index(rate, ks):
    return ((rate * ks * ks) & MASK32) >> 22


def rotate(v_i, v_q, index):
    c, s = COS[index], SIN[index]
    out_i, saturated_i = saturate((v_i * c + v_q * s + 1024) >> 11, 12)
    out_q, saturated_q = saturate((v_q * c - v_i * s + 1024) >> 11, 12)
    return out_i, out_q, saturated_i or saturated_q


def sharpness(out_i, out_q):
    power = np.minimum(65535, (out_i * out_i + out_q * out_q + 8192) >> 14)
    total = min(SHARPNESS_LIMIT, int((power * power).sum()))
    peak = int(max(np.abs(out_i).max(), np.abs(out_q).max()))
    return total, peak


@dataclass
class Pass:
    number: int
    offset: int            # u, in sixteenths of RATE_STEP
    rate: int
    walk: int
    sharpness: int = 0
    peak: int = 0
    out_i: np.ndarray = None   # 15-bit inverse output, bit-reversed positions
    out_q: np.ndarray = None
    transform_saturated: bool = False
    phase_saturated: bool = False


def search_pass(spectrum_i, spectrum_q, ks, number, u, cfg, walk_dc):
    result = Pass(number, u, candidate_rate(cfg, u), candidate_walk(cfg, walk_dc, u))
    v_i, v_q = interpolate(spectrum_i, spectrum_q, ks, result.walk)
    rot_i, rot_q, result.phase_saturated = rotate(v_i, v_q, phase_index(result.rate, ks)[None, :])
    result.out_i, result.out_q, result.transform_saturated = transform(rot_i, rot_q, inverse=True)
    result.sharpness, result.peak = sharpness(result.out_i, result.out_q)
    return result


def best_of(passes):
    best = passes[0]
    for candidate in passes[1:]:
        if candidate.sharpness > best.sharpness:
            best = candidate
    return best


# FINAL PASS

def output_exponent(peak):
    return max(0, bitlen(peak) - 11)


def final_pass(best, exponent):
    order = bitrev_order(best.out_i.shape[-1])
    out_i, saturated_i = saturate(best.out_i[:, order] >> exponent, 12)
    out_q, saturated_q = saturate(best.out_q[:, order] >> exponent, 12)
    return out_i, out_q, saturated_i or saturated_q


# TARGET

@dataclass
class Target:
    desc: Descriptor
    r0: int = 0
    a0: int = 0
    chip_exponent: int = 0
    centroid: Centroid = None
    passes: list = field(default_factory=list)
    best: Pass = None
    final: Pass = None
    output_exponent: int = 0
    out_i: np.ndarray = None    # output chip, natural time order
    out_q: np.ndarray = None
    axi_error: bool = False
    geometry_error: bool = False
    input_saturated: bool = False
    transform_saturated: bool = False
    phase_saturated: bool = False
    output_saturated: bool = False

    def flags(self):
        bits = (self.axi_error, self.geometry_error, self.input_saturated,
                self.transform_saturated, self.phase_saturated, self.output_saturated)
        return sum(int(bit) << position for position, bit in enumerate(bits))


def process_target(memory, cfg, desc, n=N):
    target = Target(desc)

    # fetch
    target.r0, target.a0, target.geometry_error = chip_placement(cfg, desc, n)
    raw_i, raw_q, target.axi_error = fetch_sweep(memory, cfg, target.r0, target.a0, n)
    target.chip_exponent = chip_exponent(raw_i, raw_q)
    chip_i, chip_q, target.input_saturated = scale_chip(raw_i, raw_q, target.chip_exponent)

    # pass 1
    spectrum_i, spectrum_q, target.transform_saturated = forward_pass(chip_i, chip_q)
    theta = cordic_angle(*correlation(chip_i, chip_q))
    target.centroid = centroid(theta, cfg, desc.line, n)
    ks = signed_frequency(target.centroid.bin, n)

    def run(number, u):
        result = search_pass(spectrum_i, spectrum_q, ks, number, u, cfg, target.centroid.walk_dc)
        target.transform_saturated |= result.transform_saturated
        target.phase_saturated |= result.phase_saturated
        return result

    # passes 2 to 17
    coarse = [run(2 + c, coarse_offset(c)) for c in range(8)]
    u_best = best_of(coarse).offset
    fine = [run(10 + j, fine_offset(u_best, j)) for j in range(8)]
    target.passes = coarse + fine
    target.best = best_of(target.passes)

    # pass 18
    target.final = run(PASSES, target.best.offset)
    target.output_exponent = output_exponent(target.best.peak)
    target.out_i, target.out_q, target.output_saturated = final_pass(target.final,
                                                                    target.output_exponent)
    return target


# OUTPUT STREAM

def report_beats(target, commit_count=0):
    beat0 = (target.desc.tag | (target.r0 & MASK16) << 16 | (target.a0 & MASK16) << 32
             | (commit_count & 0xFF) << 48 | target.flags() << 56)
    beat1 = ((target.chip_exponent & 0xFF) | target.output_exponent << 8
             | target.best.number << 16 | target.centroid.bin << 24 | target.best.rate << 32)
    beat2 = target.best.sharpness
    beat3 = ((target.centroid.angle & MASK16) | (target.centroid.velocity & MASK16) << 16
             | (target.centroid.offset & MASK16) << 32 | target.centroid.relocated_line << 48)
    return [beat0, beat1, beat2, beat3]


def chip_beats(target):
    samples = (target.out_i & MASK16) | (target.out_q & MASK16) << 16
    pairs = samples.reshape(-1, 2).astype(np.uint64)
    return [int(beat) for beat in pairs[:, 0] | pairs[:, 1] << np.uint64(32)]


def target_beats(memory, cfg, desc, n=N):
    target = process_target(memory, cfg, desc, n)
    return target, report_beats(target) + chip_beats(target)


# CASE FILES

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


@dataclass
class Case:
    memory: Memory
    configs: list
    descriptors: list


def load_case(folder):
    folder = Path(folder)
    setup = read_hex(folder / "setup.hex")
    words = np.array(read_hex(folder / "scene.hex"), np.uint64)
    if len(words) != setup[1]:
        raise ValueError(f"{folder}: scene.hex has {len(words)} words, setup says {setup[1]}")
    memory = Memory(setup[0], words, (setup[2], setup[3]), (setup[4], setup[5]))
    sets, count = setup[6], setup[7]
    configs = [Config(tuple(setup[8 + 9 * s:17 + 9 * s])) for s in range(sets)]
    start = 8 + 9 * sets
    descriptors = [Descriptor.from_word(setup[start + 2 * d] | setup[start + 2 * d + 1] << 32)
                   for d in range(count)]
    return Case(memory, configs, descriptors)


def describe(target):
    c = target.centroid
    return (f"tag {target.desc.tag:04x} r0 {target.r0} a0 {target.a0} flags {target.flags():02x}"
            f" e {target.chip_exponent} e_o {target.output_exponent} pass {target.best.number}"
            f" n_dc {c.bin} p {target.best.rate:08x} sharpness {target.best.sharpness}"
            f" theta {c.angle} v {c.velocity} offset {c.offset} line {c.relocated_line}")


def main(folders):
    status = 0
    for folder in folders:
        case = load_case(folder)
        for index, cfg in enumerate(case.configs):
            beats = []
            for desc in case.descriptors:
                target, words = target_beats(case.memory, cfg, desc)
                beats += words
                print(f"{folder} set {index}: {describe(target)}")
            expect = Path(folder) / f"expect_{index}.hex"
            if expect.exists() and read_hex(expect) != beats:
                print(f"{expect}: differs from the model")
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
