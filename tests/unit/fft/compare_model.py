"""Compare the unit reference with the project model on the transform and the centroid."""

import os
import random
import sys
from types import SimpleNamespace

import numpy as np

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
sys.path.insert(0, os.path.join(here, "..", "..", "..", "model"))
import mtr_model  # noqa: E402
import reference  # noqa: E402


def frames(n, rng):
    yield [(-2048, -2048)] * n
    yield [(2047, -2048)] + [(0, 0)] * (n - 1)
    for _ in range(300):
        if rng.random() < 0.3:
            yield [(rng.choice((-2048, 2047)), rng.choice((-2048, 2047))) for _ in range(n)]
        else:
            yield [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(n)]


def main():
    # With --corrupt one reference word is changed on purpose, to see the comparison fail.
    corrupt = "--corrupt" in sys.argv[1:]
    rng = random.Random(7)
    mismatches = 0
    checks = 0
    for log2n in (6, 5):
        n = 1 << log2n
        for samples in frames(n, rng):
            for inverse in (False, True):
                ours = reference.transform(samples, inverse, log2n)
                if corrupt and checks == 100:
                    ours[3] = (ours[3][0] + 1, ours[3][1], ours[3][2])
                theirs_i, theirs_q, theirs_sat = mtr_model.transform(
                    np.array([[i for i, _ in samples]]), np.array([[q for _, q in samples]]), inverse)
                checks += 1
                if [(i, q) for i, q, _ in ours] != list(zip(theirs_i[0].tolist(), theirs_q[0].tolist())) \
                        or any(s for _, _, s in ours) != theirs_sat:
                    mismatches += 1

    for _ in range(2000):
        bits = rng.randint(1, 36)
        c_i = rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))
        c_q = rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))
        theta = reference.cordic(c_i, c_q)
        checks += 1
        if theta != mtr_model.cordic_angle(c_i, c_q):
            mismatches += 1
        scales = [rng.randrange(65536) for _ in range(3)]
        line = rng.randrange(65536)
        config = SimpleNamespace(walk_dc_scale=reference.to_signed(scales[0], 16),
                                 vel_scale=reference.to_signed(scales[1], 16),
                                 offset_scale=reference.to_signed(scales[2], 16))
        for log2n in (6, 5):
            ours = reference.centroid(theta, log2n, *scales, line)
            model = mtr_model.centroid(theta, config, line, 1 << log2n)
            theirs = (model.bin, model.walk_dc & 0xFFFF, model.velocity & 0xFFFF, model.offset & 0xFFFF,
                      model.relocated_line)
            checks += 1
            if ours != theirs:
                mismatches += 1

    chip = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(64)] for _ in range(32)]
    checks += 1
    if reference.lag_one(chip) != mtr_model.correlation(np.array([[i for i, _ in b] for b in chip]),
                                                        np.array([[q for _, q in b] for b in chip])):
        mismatches += 1

    print("reference against model: %d checks, %d mismatches" % (checks, mismatches))
    return 1 if mismatches or not checks else 0


if __name__ == "__main__":
    sys.exit(main())
