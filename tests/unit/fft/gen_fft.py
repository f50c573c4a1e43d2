"""Write stimulus and expected words for the transform testbench."""

import argparse
import math
import os
import random

from reference import bitrev, transform

FULL = (-2048, 2047)


def tone(n, bin_index, amplitude, phase=0.0):
    return [(round(amplitude * math.cos(2 * math.pi * bin_index * k / n + phase)),
             round(amplitude * math.sin(2 * math.pi * bin_index * k / n + phase)))
            for k in range(n)]


def clamp12(value):
    return max(-2048, min(2047, value))


def frames(n, log2n, rng):
    """Yield (samples, inverse, gap before the frame) in bench order."""
    impulse = [(0, 0)] * n
    yield [(2047, -2048)] + impulse[1:], False, 3
    yield impulse[:5] + [(-2048, 2047)] + impulse[6:], True, 0
    yield [(-2048, -2048)] * n, False, 0
    yield [(-2048, -2048)] * n, True, 1
    yield [(2047, 2047)] * n, True, 2

    # Tones on natural and bit-reversed bins, at and beyond full scale.
    for k in (1, 3, n // 4, n // 2 - 1, n - 2):
        for inverse in (False, True):
            samples = [(clamp12(i), clamp12(q)) for i, q in tone(n, k, 2047)]
            yield samples, inverse, rng.choice((0, 0, 1, 7))
    # Full-scale square waves whose bin clamps.
    for k in (0, 2, bitrev(5, log2n), n - 1):
        for phase in (0.1, 1.6, 3.2, 4.7):
            squared = [(FULL[i >= 0], FULL[q >= 0]) for i, q in tone(n, k, 1000, phase)]
            yield squared, False, 0
            yield squared, True, rng.choice((0, 2))

    # Random frames with every gap up to past the latency.
    for gap in list(range(0, 80)) + [0] * 40 + [100, 150, 200]:
        inverse = rng.random() < 0.5
        if rng.random() < 0.3:
            samples = [(rng.choice(FULL), rng.choice(FULL)) for _ in range(n)]
        else:
            samples = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(n)]
        yield samples, inverse, gap


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log2n", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", choices=("none", "word", "latency", "tag", "gap", "first"), default="none",
                        help="break the expected words on purpose, to see the bench fail")
    args = parser.parse_args()

    n = 1 << args.log2n
    rng = random.Random(args.seed)
    stimulus = []
    expected = []
    saturated = 0
    for samples, inverse, gap in frames(n, args.log2n, rng):
        stimulus += [0] * gap
        expected += [0] * gap
        tag = rng.randrange(256)
        result = transform(samples, inverse, args.log2n)
        for k, ((i, q), (oi, oq, sat)) in enumerate(zip(samples, result)):
            stimulus.append(1 << 34 | (k == 0) << 33 | inverse << 32 | tag << 24
                            | (i & 0xFFF) << 12 | (q & 0xFFF))
            expected.append(1 << 41 | (k == 0) << 40 | inverse << 39 | sat << 38
                            | tag << 30 | (oi & 0x7FFF) << 15 | (oq & 0x7FFF))
            saturated += sat
    stimulus += [0] * 8
    expected += [0] * 8

    if args.corrupt == "word":
        position = len(expected) // 2
        while not expected[position] >> 41:
            position += 1
        expected[position] ^= 1 << 20
    elif args.corrupt == "latency":
        expected = [0] + expected[:-1]
    elif args.corrupt == "tag":
        position = len(expected) // 3
        while not expected[position] >> 41:
            position += 1
        expected[position] ^= 1 << 30

    elif args.corrupt == "gap":
        position = len(stimulus) // 2
        while stimulus[position] >> 33 & 1 or not stimulus[position] >> 34:
            position += 1
        stimulus.insert(position, 0)
        expected.insert(position, 0)
    elif args.corrupt == "first":
        position = len(stimulus) // 2
        while not stimulus[position] >> 33 & 1:
            position += 1
        stimulus[position] ^= 1 << 33
        stimulus[position + 1] ^= 1 << 33

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        handle.writelines("%09x\n" % word for word in stimulus)
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        handle.writelines("%011x\n" % word for word in expected)
    words = sum(word >> 41 for word in expected)
    print("fft N=%d: %d cycles, %d output words, %d saturated" % (n, len(stimulus), words, saturated))


if __name__ == "__main__":
    main()
