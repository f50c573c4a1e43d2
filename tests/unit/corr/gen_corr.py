"""Write stimulus and expected words for the CORDIC and correlator testbenches."""

import argparse
import itertools
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "fft"))
from reference import centroid, cordic, lag_one  # noqa: E402

LIMIT = 1 << 35


def vectors(rng):
    """CORDIC inputs: edges of the normalisation shift, the axes and random values."""
    yield 0, 0
    for x, y in ((1, 0), (-1, 0), (0, 1), (0, -1), (-5, 0), (-5, -1), (-5, 1), (3, 3), (-3, -3)):
        yield x, y
    for bits in (21, 22, 23, 24, 30, 35):
        for x, y in ((1 << bits) - 1, 0), (1 << bits, 0), (-(1 << bits), 0), (-(1 << bits) - 1, 0), \
                    (0, (1 << bits) - 1), (0, -(1 << bits)), (-(1 << bits), 1 << bits):
            if -LIMIT <= x < LIMIT and -LIMIT <= y < LIMIT:
                yield x, y
    yield -LIMIT, -LIMIT
    yield -LIMIT, LIMIT - 1
    yield LIMIT - 1, -LIMIT
    yield LIMIT - 1, LIMIT - 1
    yield -LIMIT, 0
    for _ in range(400):
        bits = rng.randint(1, 36)
        yield rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1)), \
            rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))
    for step in range(256):
        turn = 2 * math.pi * (step + 0.5) / 256
        yield round(3e9 * math.cos(turn)), round(3e9 * math.sin(turn))


def sign_edges(rng, picks=2):
    """CORDIC inputs with a component of exactly -2^b, b = 22 to 35."""
    # -2^b needs one more bit of shift than its neighbour -(2^b - 1), but few angles show that
    # bit, so the other component is drawn until the two angles differ.
    for bits in range(22, 36):
        edge = -(1 << bits)
        yield edge, 0
        yield 0, edge
        yield edge, edge
        yield edge, -edge - 1
        yield -edge - 1, edge
        for axis in range(2):
            found = 0
            while found < picks:
                other = rng.randrange(edge + 1, -edge)
                vector, neighbour = ((edge, other), (edge + 1, other)) if axis == 0 else \
                    ((other, edge), (other, edge + 1))
                if cordic(*vector) != cordic(*neighbour):
                    found += 1
                    yield vector


def targets(n, rng):
    """Correlator targets: chip of R bins of N samples, with a Doppler ramp or noise."""
    bins = 2048 // n
    full = [[(-2048, -2048)] * n for _ in range(bins)]
    yield full
    yield [[(2047, -2048) if k % 2 else (-2048, 2047) for k in range(n)] for _ in range(bins)]
    yield [[(0, 0)] * n for _ in range(bins)]
    for doppler in (0.0, 0.1, 0.25, 0.4, 0.5, -0.5, -0.3, -0.1, 0.03, 0.47):
        chip = []
        for _ in range(bins):
            phase = rng.random() * 2 * math.pi
            amplitude = rng.choice((20, 300, 1900))
            chip.append([(max(-2048, min(2047, round(amplitude * math.cos(2 * math.pi * doppler * k + phase)
                                                       + rng.gauss(0, 30)))),
                          max(-2048, min(2047, round(amplitude * math.sin(2 * math.pi * doppler * k + phase)
                                                     + rng.gauss(0, 30)))))
                         for k in range(n)])
        yield chip
    for _ in range(4):
        yield [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(n)]
               for _ in range(bins)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log2n", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", choices=("none", "angle", "offset"), default="none",
                        help="break one expected word on purpose, to see the benches fail")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    angles = []
    with open(os.path.join(args.out, "cordic_stimulus.hex"), "w") as handle:
        for x, y in itertools.chain(vectors(rng), sign_edges(random.Random(args.seed + 1))):
            handle.write("%09x%09x\n" % (x & (LIMIT * 2 - 1), y & (LIMIT * 2 - 1)))
            angles.append(cordic(x, y) & 0xFFFF)
    if args.corrupt == "angle":
        angles[len(angles) // 2] ^= 1
    with open(os.path.join(args.out, "cordic_expected.hex"), "w") as handle:
        handle.writelines("%04x\n" % angle for angle in angles)

    n = 1 << args.log2n
    cycles = []
    results = []
    for chip in targets(n, rng):
        scales = [rng.randrange(65536) for _ in range(3)]
        hit_line = rng.randrange(65536)
        if rng.random() < 0.3:
            scales = [rng.choice((0x7FFF, 0x8000, 0xFFFF, 0x0001)) for _ in range(3)]
        static = scales[0] << 48 | scales[1] << 32 | scales[2] << 16 | hit_line

        def cycle(clear=0, valid=0, first=0, finish=0, i=0, q=0):
            cycles.append(clear << 91 | valid << 90 | first << 89 | finish << 88
                          | (i & 0xFFF) << 76 | (q & 0xFFF) << 64 | static)

        cycle(clear=1)
        for samples in chip:
            for k, (i, q) in enumerate(samples):
                cycle(valid=1, first=int(k == 0), i=i, q=q)
            for _ in range(rng.choice((0, 0, 0, 1, 5))):
                cycle()
        cycle(finish=1)
        for _ in range(40):
            cycle()
        c_i, c_q = lag_one(chip)
        assert -LIMIT <= c_i < LIMIT and -LIMIT <= c_q < LIMIT
        theta = cordic(c_i, c_q)
        n_dc, walk, velocity, offset, relocated = centroid(theta, args.log2n, *scales, hit_line)
        results.append([theta & 0xFFFF, n_dc, walk, velocity, offset, relocated])
    if args.corrupt == "offset":
        results[len(results) // 2][4] ^= 0x100

    with open(os.path.join(args.out, "corr_stimulus.hex"), "w") as handle:
        handle.writelines("%023x\n" % word for word in cycles)
    with open(os.path.join(args.out, "corr_expected.hex"), "w") as handle:
        for angle, n_dc, walk, velocity, offset, relocated in results:
            handle.write("%04x%02x%04x%04x%04x%04x\n" % (angle, n_dc, walk, velocity, offset, relocated))
    print("cordic: %d vectors; corr N=%d: %d targets, %d cycles" % (len(angles), n, len(results), len(cycles)))


if __name__ == "__main__":
    main()
