#!/usr/bin/env python3
import contextlib
import math
import random
import re
import sys
import traceback
from pathlib import Path

import numpy as np

import gen_cases
import mtr_model as model

TRANSFORM_TOLERANCE = 6      # LSB of the 15-bit output, per component
CORDIC_TOLERANCE = 4         # 2^-16 turns, for max(|C_I|, |C_Q|) >= 2^16
CORDIC_FLOOR = 1 << 16
WIDTH_LIMIT = 1 << 17        # 18-bit signed intermediates
SIDELOBE_LIMIT = 0.25        # of the peak magnitude, outside the peak's box
OFFSET_TOLERANCE = 2         # lines
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "mtr_pkg.sv"


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def dft_reference(values, inverse, n):
    pairs = (n.bit_length() - 1) // 2
    if inverse:
        return np.fft.ifft(values, axis=-1) * n / 2 ** pairs
    return np.fft.fft(values, axis=-1) / 2 ** pairs


# SIZES

def check_package():
    found = re.search(r"localparam\s+int\s+LOG2N\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    expect(found, f"no LOG2N in {PACKAGE.name}")
    expect(int(found.group(1)) == model.LOG2N, f"package LOG2N {found.group(1)}, model {model.LOG2N}")
    expect(model.N == 1 << model.LOG2N and model.R == 2048 // model.N, f"N {model.N}, R {model.R}")


# TRANSFORM

def check_transform():
    rng = np.random.default_rng(5)
    for n in (32, 64):
        order = model.bitrev_order(n)
        x = rng.integers(-2048, 2048, size=(500, n))
        y = rng.integers(-2048, 2048, size=(500, n))
        for inverse in (False, True):
            out_re, out_im, saturated = model.transform(x, y, inverse)
            error = (out_re + 1j * out_im)[:, order] - dft_reference(x + 1j * y, inverse, n)
            worst = max(np.abs(error.real).max(), np.abs(error.imag).max())
            expect(not saturated, f"N={n} inverse={inverse}: unexpected saturation")
            expect(worst <= TRANSFORM_TOLERANCE, f"N={n} inverse={inverse}: error {worst:.2f} LSB")

        # sign pattern of bin 1 drives a component past 15 bits
        angle = 2 * np.pi * np.arange(n) / n
        loud_re = np.where(np.cos(angle) >= 0, 2047, -2048)[None, :]
        loud_im = np.where(np.sin(angle) >= 0, 2047, -2048)[None, :]
        widths = []
        out_re, out_im, saturated = model.transform(loud_re, loud_im, widths=widths)
        reference = dft_reference(loud_re + 1j * loud_im, False, n)[0, 1]
        expect(max(abs(reference.real), abs(reference.imag)) > 16383, "pattern too weak")
        expect(saturated, f"N={n}: saturation flag not set")
        expect(out_re[0, order[1]] == 16383, f"N={n}: bin 1 gives {out_re[0, order[1]]}")
        expect(max(widths) < WIDTH_LIMIT, f"N={n}: intermediate {max(widths)} wider than 18 bits")


# CENTROID

def check_cordic():
    rnd = random.Random(7)
    worst = 0.0
    for _ in range(20000):
        magnitude = 2 ** rnd.uniform(16, 35)
        angle = rnd.uniform(-math.pi, math.pi)
        c_i = max(-2 ** 35, min(2 ** 35 - 1, round(magnitude * math.cos(angle))))
        c_q = max(-2 ** 35, min(2 ** 35 - 1, round(magnitude * math.sin(angle))))
        if max(abs(c_i), abs(c_q)) < CORDIC_FLOOR:
            continue
        theta = model.cordic_angle(c_i, c_q)
        reference = math.atan2(c_q, c_i) / (2 * math.pi) * 65536
        worst = max(worst, abs((theta - reference + 32768) % 65536 - 32768))
    expect(worst <= CORDIC_TOLERANCE, f"angle error {worst:.2f} LSB")
    for c_i, c_q, angle in ((1 << 30, 0, 0), (0, 1 << 30, 16384), (-(1 << 30), 0, -32768),
                            (0, -(1 << 30), -16384), (-(1 << 35), -(1 << 35), -24576)):
        theta = model.cordic_angle(c_i, c_q)
        expect(abs((theta - angle + 32768) % 65536 - 32768) <= CORDIC_TOLERANCE,
               f"({c_i}, {c_q}) gives {theta}, expected {angle}")


def check_tables():
    for n in (32, 64):
        for t in range(n):
            for value in (16384 * math.cos(2 * math.pi * t / n), 16384 * math.sin(2 * math.pi * t / n)):
                expect(abs(value - math.floor(value) - 0.5) > 1e-6, f"twiddle {t}/{n} on a tie")
    for i in range(257):
        value = 2047 * math.sin(2 * math.pi * i / 1024)
        expect(abs(value - math.floor(value) - 0.5) > 1e-6, f"sine {i} on a tie")
    for i in range(16):
        value = 65536 * math.atan(2.0 ** -i) / (2 * math.pi)
        expect(abs(value - math.floor(value) - 0.5) > 1e-6, f"CORDIC angle {i} on a tie")
    for i in range(1024):
        angle = 2 * math.pi * i / 1024
        expect(abs(model.SIN[i] - 2047 * math.sin(angle)) <= 0.5, f"SIN[{i}] = {model.SIN[i]}")
        expect(abs(model.COS[i] - 2047 * math.cos(angle)) <= 0.5, f"COS[{i}] = {model.COS[i]}")


# PLACEMENT, BURSTS AND BANK LAYOUT

PLACEMENTS = {
    # bins, lines, rb, az, r0, a0, geometry flag
    32: ((128, 64, 0, 0, 0, 0, False),
         (128, 64, 80, 34, 48, 18, False),
         (128, 64, 80, 35, 48, 18, False),
         (128, 64, 127, 63, 64, 32, False),
         (128, 64, 0xFFFF, 0xFFFF, 64, 32, False),
         (128, 64, 31, 15, 0, 0, False),
         (128, 63, 20, 50, 0, 30, True),
         (48, 64, 20, 20, 0, 4, True),
         (128, 30, 40, 20, 8, 0, True),
         (64, 32, 40, 20, 0, 0, False)),
    64: ((64, 128, 0, 0, 0, 0, False),
         (64, 128, 40, 70, 24, 38, False),
         (64, 128, 40, 71, 24, 38, False),
         (64, 128, 63, 127, 32, 64, False),
         (64, 128, 0xFFFF, 0xFFFF, 32, 64, False),
         (64, 128, 15, 31, 0, 0, False),
         (64, 127, 10, 100, 0, 62, True),
         (24, 128, 10, 40, 0, 8, True),
         (64, 62, 20, 40, 4, 0, True),
         (32, 64, 20, 40, 0, 0, False)),
}


def check_placement():
    for n, rows in PLACEMENTS.items():
        for bins, lines, rb, az, r0, a0, flag in rows:
            cfg = model.Config.build(0, 4 * lines, bins, lines)
            got = model.chip_placement(cfg, model.Descriptor(rb, az, 0), n)
            expect(got == (r0, a0, flag), f"N={n} bins {bins} lines {lines} rb {rb} az {az}: {got}")
    cfg = model.Config.build(0x1007, 0x20F, 64, 128)
    expect(model.bin_address(cfg, 3, 10, 2) == 0x1000 + 5 * 0x208 + 40, "base and stride bits 2:0")
    cfg = model.Config.build(0xFFFFFF00, 0x1000, 64, 128)
    expect(model.bin_address(cfg, 0, 64, 1) == 0x1000, "address not modulo 2^32")


BURSTS = {
    32: ((0x00001000, [(0x00001000, 16)]),
         (0x00001F80, [(0x00001F80, 16)]),
         (0x00001F88, [(0x00001F88, 15), (0x00002000, 1)]),
         (0x00001FF8, [(0x00001FF8, 1), (0x00002000, 15)]),
         (0x00001FC0, [(0x00001FC0, 8), (0x00002000, 8)]),
         (0xFFFFFFC0, [(0xFFFFFFC0, 8), (0x00000000, 8)])),
    64: ((0x00001000, [(0x00001000, 32)]),
         (0x00001F00, [(0x00001F00, 32)]),
         (0x00001F08, [(0x00001F08, 31), (0x00002000, 1)]),
         (0x00001FF8, [(0x00001FF8, 1), (0x00002000, 31)]),
         (0x00001F80, [(0x00001F80, 16), (0x00002000, 16)]),
         (0xFFFFFF80, [(0xFFFFFF80, 16), (0x00000000, 16)])),
}


def check_bursts():
    for n, rows in BURSTS.items():
        for address, bursts in rows:
            got = model.bin_bursts(address, n)
            expect(got == bursts, f"N={n} {address:08x}: {got}")
    rnd = random.Random(9)
    for _ in range(5000):
        address = rnd.getrandbits(32) & ~7
        for n in BURSTS:
            bursts = model.bin_bursts(address, n)
            label = f"N={n} {address:08x}"
            expect(sum(beats for _, beats in bursts) == n // 2, f"{label}: beat count")
            expect(len(bursts) <= 2, f"{label}: more than two bursts")
            position = address
            for start, beats in bursts:
                expect(start == position, f"{label}: bursts not contiguous")
                expect(1 <= beats <= n // 2, f"{label}: burst of {beats} beats")
                expect(start // 4096 == (start + 8 * beats - 1) // 4096, f"{label}: crosses 4 KB")
                position = (start + 8 * beats) & model.MASK32


def check_bank_layout():
    for n in (32, 64):
        places = {model.bank_location(r, t, n) for r in range(2048 // n) for t in range(n)}
        expect(len(places) == 2048, f"N={n}: samples share a place")
        expect(all(address < 256 for _, address, _ in places), f"N={n}: address beyond 255")
        for r in range(2048 // n - 1):
            expect(model.bank_location(r, 0, n)[0] != model.bank_location(r + 1, 0, n)[0],
                   f"N={n}: bins {r} and {r + 1} share a group")


# CASE PROPERTIES

def box_outside(magnitude, r, t, range_half=2, line_half=4):
    outside = magnitude.copy()
    outside[max(0, r - range_half):r + range_half + 1, max(0, t - line_half):t + line_half + 1] = 0
    return outside


def check_point():
    case = gen_cases.point_case()
    cfg = case.configs[0]
    for ship, desc in zip(case.ships, case.descriptors):
        target = model.process_target(case.memory, cfg, desc)
        label = f"ship at doppler {ship.doppler:+.2f}"
        p_true = ship.rate(cfg)
        distance = [abs(model.signed(p.rate - p_true, 32)) for p in target.passes]
        nearest = target.passes[int(np.argmin(distance))]
        expect(target.best.number == nearest.number,
               f"{label}: best pass {target.best.number}, nearest to p_true is {nearest.number}")
        expect(target.best.rate == p_true, f"{label}: p_best {target.best.rate:08x}")
        expect(target.centroid.bin == gen_cases.centre_bin(ship.doppler),
               f"{label}: centroid bin {target.centroid.bin}")

        magnitude = np.hypot(target.out_i, target.out_q)
        r, t = np.unravel_index(magnitude.argmax(), magnitude.shape)
        expect(abs(r - model.R // 2) <= 1 and abs(t - model.N // 2) <= 1,
               f"{label}: peak at bin {r} line {t}")
        ratio = box_outside(magnitude, r, t).max() / magnitude.max()
        expect(ratio < SIDELOBE_LIMIT, f"{label}: second peak at {ratio:.2f} of the first")

        offset = ship.doppler * cfg.offset_scale
        expect(abs(target.centroid.offset - offset) <= OFFSET_TOLERANCE,
               f"{label}: azimuth offset {target.centroid.offset}, expected {offset:.1f}")
        expect(target.centroid.relocated_line == (desc.line + target.centroid.offset) & 0xFFFF,
               f"{label}: relocated line")


def check_smeared():
    case = gen_cases.smeared_case()
    target = model.process_target(case.memory, case.configs[0], case.descriptors[0])
    expect(target.best.peak > 2047, f"refocused peak {target.best.peak} fits 12 bits")
    expect(target.output_exponent > 0, "output exponent did not rise")
    expect(target.flags() == 0, f"flags {target.flags():02x}")
    top = int(max(np.abs(target.out_i).max(), np.abs(target.out_q).max()))
    expect(top == target.best.peak >> target.output_exponent,
           f"output peak {top}, best pass peak {target.best.peak} >> {target.output_exponent}")


def check_edges():
    case = gen_cases.edges_case()
    cfg = case.configs[0]
    limits = (cfg.scene_bins - model.R, cfg.scene_lines - model.N)
    corners = ((0, 0), (1, 1), (0, 1), (1, 0))     # range and azimuth clamp, 0 low and 1 high
    errors = []
    for index, desc in enumerate(case.descriptors):
        r0, a0, flag = model.chip_placement(cfg, desc)
        expect(not flag, f"descriptor {index}: geometry flag")
        if index < 4:
            unclamped = (desc.range_bin - model.R // 2, desc.line - model.N // 2)
            for axis, (side, origin) in enumerate(zip(corners[index], (r0, a0))):
                clamped = unclamped[axis] > limits[axis] if side else unclamped[axis] < 0
                expect(clamped and origin == (limits[axis] if side else 0),
                       f"descriptor {index}: chip at ({r0}, {a0}) is not clamped to its corner")
        errors.append(model.fetch_sweep(case.memory, cfg, r0, a0)[2])

    odd = case.descriptors[4]
    expect(odd.line % 2 == 1 and model.chip_placement(cfg, odd)[1] == odd.line - model.N // 2 - 1,
           f"descriptor 4: line {odd.line}")
    expect(gen_cases.crossings(cfg, case.descriptors[5]) == 1, "descriptor 5: not one crossing")
    expect(errors[4:] == [False, False, True, True], f"error beats by descriptor: {errors}")

    far = model.process_target(case.memory, cfg, case.descriptors[1])
    expect(not 0 <= far.desc.line + far.centroid.offset <= 0xFFFF, "far corner line does not wrap")


def check_geometry():
    case = gen_cases.geometry_case()
    cfg = case.configs[0]
    expect(cfg.scene_bins < model.R and cfg.scene_lines % 2 == 1, "scene geometry is legal")
    for desc in case.descriptors:
        r0, a0, flag = model.chip_placement(cfg, desc)
        expect(flag, f"tag {desc.tag:04x}: no geometry flag")
        outside, partial = [], []
        for i in range(model.R):
            start = model.bin_address(cfg, r0, a0, i)
            error = case.memory.read(start + 8 * np.arange(model.N // 2, dtype=np.int64))[1]
            if error.any():
                (outside if error.all() else partial).append(r0 + i)
        expect(not partial and outside == list(range(cfg.scene_bins, model.R)),
               f"tag {desc.tag:04x}: bins {outside} outside memory, {partial} partly")


def check_sharpness_sum():
    case = gen_cases.impulse_random_case()
    for desc in case.descriptors:
        target = model.process_target(case.memory, case.configs[0], desc)
        for result in target.passes + [target.final]:
            exact = 0
            for i, q in zip(result.out_i.ravel().tolist(), result.out_q.ravel().tolist()):
                exact += min(65535, (i * i + q * q + 8192) >> 14) ** 2
            expect(exact < model.SHARPNESS_LIMIT, f"pass {result.number}: sum {exact} clamps")
            expect(result.sharpness == exact,
                   f"tag {desc.tag:04x} pass {result.number}: sharpness {result.sharpness}, exact {exact}")


def check_regeneration():
    files = gen_cases.all_files()
    for name, text in files.items():
        path = gen_cases.CASES / name
        expect(path.exists(), f"{name} missing")
        expect(path.read_text() == text, f"{name} differs from the generator")
    stray = [str(path.relative_to(gen_cases.CASES)) for path in gen_cases.CASES.glob("*/*")
             if str(path.relative_to(gen_cases.CASES)) not in files]
    expect(not stray, f"files the generator does not write: {stray}")


CHECKS = (check_package, check_transform, check_cordic, check_tables, check_placement, check_bursts,
          check_bank_layout, check_point, check_smeared, check_edges, check_geometry,
          check_sharpness_sum, check_regeneration)


# BROKEN MODELS, EACH OF WHICH ONE CHECK MUST CATCH

def inverse_without_output_conjugate(transform):
    def broken(in_re, in_im, inverse=False, widths=None):
        out_re, out_im, saturated = transform(in_re, in_im, inverse, widths)
        return out_re, (-out_im if inverse else out_im), saturated
    return broken


def cordic_without_half_turn(c_i, c_q):
    shift = max(0, model.bitlen(max(abs(c_i), abs(c_q))) - 22)
    x, y, z = c_i >> shift, c_q >> shift, 0
    for i, step in enumerate(model.CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return model.signed(z, 16)


def placement_keeping_odd_line(placement):
    def broken(cfg, desc, n=model.N):
        r0, _, flag = placement(cfg, desc, n)
        return r0, max(0, min(desc.line - n // 2, cfg.scene_lines - n)), flag
    return broken


def bursts_one_beat_short(address, n=model.N):
    first = 4096 - address % 4096 - 8
    if first < 4 * n:
        return [(address, first // 8), ((address + first) & model.MASK32, (4 * n - first) // 8)]
    return [(address, n // 2)]


def rotation_with_wrong_sign(v_i, v_q, index):
    return model.saturate((v_i * model.COS[index] - v_q * model.SIN[index] + 1024) >> 11, 12)[0], \
        model.saturate((v_q * model.COS[index] + v_i * model.SIN[index] + 1024) >> 11, 12)[0], False


def offset_from_velocity_scale(centroid):
    def broken(theta, cfg, line, n=model.N):
        result = centroid(theta, cfg, line, n)
        result.offset = (theta * cfg.vel_scale) >> 16
        result.relocated_line = (line + result.offset) & 0xFFFF
        return result
    return broken


def sharpness_in_22_bits(sharpness):
    def broken(out_i, out_q):
        total, peak = sharpness(out_i, out_q)
        return total & ((1 << 22) - 1), peak
    return broken


def scaling_without_rounding(values, exponent):
    return values << -exponent if exponent <= 0 else values >> exponent


def bursts_without_split(address, n=model.N):
    return [(address, n // 2)]


def placement_without_flag(placement):
    def broken(cfg, desc, n=model.N):
        return placement(cfg, desc, n)[:2] + (False,)
    return broken


MUTANTS = (
    (check_package, "model a size apart from the package", "LOG2N", lambda log2n: log2n + 1),
    (check_transform, "twiddle quarters in natural order", "QUARTER_RATE", lambda _: (0, 1, 2, 3)),
    (check_transform, "inverse output not conjugated", "transform", inverse_without_output_conjugate),
    (check_cordic, "no half-turn for X < 0", "cordic_angle", lambda _: cordic_without_half_turn),
    (check_tables, "cosine a quarter turn late", "COS", lambda _: np.roll(model.SIN, 256)),
    (check_placement, "a0 bit 0 kept", "chip_placement", placement_keeping_odd_line),
    (check_bursts, "4 KB split one beat early", "bin_bursts", lambda _: bursts_one_beat_short),
    (check_bank_layout, "group from bit 0 only", "bank_location",
     lambda _: lambda r, t, n=model.N: (r % 2, (r // 4) * (n // 2) + t // 2, t % 2)),
    (check_point, "phase rotation conjugated", "rotate", lambda _: rotation_with_wrong_sign),
    (check_point, "offset scaled by VEL_SCALE", "centroid", offset_from_velocity_scale),
    (check_smeared, "output exponent one short", "output_exponent",
     lambda _: lambda peak: max(0, model.bitlen(peak) - 12)),
    (check_edges, "4 KB boundary ignored", "bin_bursts", lambda _: bursts_without_split),
    (check_geometry, "geometry flag never set", "chip_placement", placement_without_flag),
    (check_sharpness_sum, "sharpness sum in 22 bits", "sharpness", sharpness_in_22_bits),
    (check_regeneration, "fetch scaling truncates", "scale_component", lambda _: scaling_without_rounding),
)


@contextlib.contextmanager
def mutated(name, make):
    original = getattr(model, name)
    setattr(model, name, make(original))
    try:
        yield
    finally:
        setattr(model, name, original)


def run_checks():
    failures = 0
    for check in CHECKS:
        try:
            check()
            print(f"PASS {check.__name__}")
        except Exception:
            failures += 1
            print(f"FAIL {check.__name__}: {traceback.format_exc(limit=1).strip().splitlines()[-1]}")
    return failures


def run_mutants():
    survivors = 0
    for check, description, name, make in MUTANTS:
        with mutated(name, make):
            try:
                check()
            except Exception as error:
                message = (str(error) or type(error).__name__).splitlines()[0]
                print(f"CAUGHT {check.__name__}, {description}: {message}")
                continue
        survivors += 1
        print(f"SURVIVED {check.__name__}, {description}")
    return survivors


def main(arguments):
    if arguments == ["--mutants"]:
        return 1 if run_mutants() else 0
    if arguments:
        print("usage: test_model.py [--mutants]")
        return 2
    return 1 if run_checks() else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
