#!/usr/bin/env python3
import importlib.util
import random
import sys
from pathlib import Path

import numpy as np

import ref

MODEL = Path(__file__).resolve().parents[3] / "model" / "mtr_model.py"


def load_model():
    spec = importlib.util.spec_from_file_location("mtr_model", MODEL)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    if not MODEL.exists():
        print(f"model: {MODEL.name} is missing, nothing to compare")
        return 1
    model = load_model()
    if "--break" in sys.argv:
        ref.interpolate = lambda a, b, f: (a * (64 - f) + b * f + 31) >> 6
    rng = random.Random(3)
    failures = []

    def compare(name, ours, theirs):
        if ours != theirs:
            failures.append(f"{name}: reference {ours}, model {theirs}")

    # sizes
    compare("N", ref.N, model.N)

    # table
    for i in range(1024):
        compare(f"SIN[{i}]", ref.sine(i), int(model.SIN[i]))
        compare(f"COS[{i}]", ref.cosine(i), int(model.COS[i]))

    # signed frequency and candidates
    for n_dc in range(ref.N):
        theirs = [int(v) for v in model.signed_frequency(n_dc)]
        compare(f"k_s for n_dc {n_dc}", [ref.signed_frequency(k, n_dc) for k in range(ref.N)], theirs)
    for _ in range(2000):
        centre, step = rng.getrandbits(32), rng.getrandbits(32)
        gain, walk_dc = rng.getrandbits(16), rng.randint(-32768, 32767)
        cfg = model.Config.build(0, 0, ref.R, ref.N, centre, step, gain)
        u_best = 16 * rng.randrange(8) - 56
        for u in (ref.coarse_offset(2 + rng.randrange(8)), ref.fine_offset(u_best, 10 + rng.randrange(8))):
            rate, walk = ref.candidate(u, ref.wrap(centre, 32), ref.wrap(step, 32), ref.wrap(gain, 16), walk_dc)
            compare(f"rate for u {u}", rate, model.candidate_rate(cfg, u))
            compare(f"walk for u {u}", walk, model.candidate_walk(cfg, walk_dc, u))
    for c in range(8):
        compare(f"coarse offset {c}", ref.coarse_offset(2 + c), model.coarse_offset(c))
        for j in range(8):
            compare(f"fine offset {c} {j}", ref.fine_offset(16 * c - 56, 10 + j), model.fine_offset(16 * c - 56, j))

    # interpolation, phase and rotation over whole spectra
    for trial in range(40):
        spec_i = np.array([[rng.randint(-2048, 2047) for _ in range(ref.N)] for _ in range(ref.R)], np.int64)
        spec_q = np.array([[rng.randint(-2048, 2047) for _ in range(ref.N)] for _ in range(ref.R)], np.int64)
        n_dc = rng.randrange(ref.N)
        walk = rng.choice([-32768, 32767, 0]) if trial < 6 else rng.randint(-32768, 32767)
        rate = rng.choice([0, ref.MASK32]) if trial < 4 else rng.getrandbits(32)
        ks = model.signed_frequency(n_dc)
        theirs_i, theirs_q = model.interpolate(spec_i, spec_q, ks, walk)
        index = model.phase_index(rate, ks)
        rot_i, rot_q, rot_sat = model.rotate(theirs_i, theirs_q, index[None, :])
        any_sat = False
        for r in range(ref.R):
            for k in range(ref.N):
                m, f = ref.walk_shift(int(ks[k]), walk)
                a, b = r + m, r + m + 1
                xa = (int(spec_i[a, k]), int(spec_q[a, k])) if 0 <= a < ref.R else (0, 0)
                xb = (int(spec_i[b, k]), int(spec_q[b, k])) if 0 <= b < ref.R else (0, 0)
                v = (ref.interpolate(xa[0], xb[0], f), ref.interpolate(xa[1], xb[1], f))
                compare(f"interpolation r {r} k {k}", v, (int(theirs_i[r, k]), int(theirs_q[r, k])))
                idx = ref.phase_index(rate, int(ks[k]))
                compare(f"phase index k {k}", idx, int(index[k]))
                out_i, out_q, sat = ref.rotate(v[0], v[1], idx)
                any_sat |= sat
                compare(f"rotation r {r} k {k}", (out_i, out_q), (int(rot_i[r, k]), int(rot_q[r, k])))
        compare(f"rotation flag, trial {trial}", any_sat, bool(rot_sat))

    # sharpness and output exponent
    for trial in range(200):
        length = rng.randint(1, 400)
        values = [(rng.choice([-16384, 16383]) if rng.random() < 0.2 else rng.randint(-16384, 16383),
                   rng.randint(-16384, 16383)) for _ in range(length)]
        out_i = np.array([v[0] for v in values], np.int64)
        out_q = np.array([v[1] for v in values], np.int64)
        compare(f"sharpness trial {trial}", ref.sharpness(values), model.sharpness(out_i, out_q))
    for peak in range(0, 16385, 7):
        compare(f"output exponent {peak}", ref.output_exponent(peak), model.output_exponent(peak))

    for line in failures[:20]:
        print("model: " + line)
    print(f"model: {len(failures)} disagreements with the team model")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
