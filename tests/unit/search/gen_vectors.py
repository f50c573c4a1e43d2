#!/usr/bin/env python3
import argparse
import random
from pathlib import Path

import ref

SIDE_W = 9


def hexfield(value, width):
    return format(value & ((1 << width) - 1), "x")


def write(path, rows):
    path.write_text("".join(" ".join(row) + "\n" for row in rows))


def pick(rng, extremes, low, high):
    return rng.choice(extremes) if rng.random() < 0.3 else rng.randint(low, high)


# INTERPOLATOR
def interp_vectors(rng, cycles):
    ks_ext = [-ref.N // 2, ref.N // 2 - 1, 0, 1, -1]
    walk_ext = [-32768, 32767, 0, 4096, -4096, 64, -64]
    sample_ext = [-2048, 2047, 0, -1]
    stim, expect = [], [None] * (cycles + 8)
    for c in range(cycles):
        ks_valid = rng.random() < 0.9
        ks = pick(rng, ks_ext, -ref.N // 2, ref.N // 2 - 1)
        walk = pick(rng, walk_ext, -32768, 32767)
        in_valid = rng.random() < 0.9
        f = rng.choice([0, 63, 32, 1]) if rng.random() < 0.3 else rng.randint(0, 63)
        a_i, a_q, b_i, b_q = (pick(rng, sample_ext, -2048, 2047) for _ in range(4))
        side = rng.getrandbits(SIDE_W)
        stim.append([hexfield(ks_valid, 1), hexfield(ks, ref.LOG2N), hexfield(walk, 16),
                     hexfield(in_valid, 1), hexfield(f, 6), hexfield(a_i, 12), hexfield(a_q, 12),
                     hexfield(b_i, 12), hexfield(b_q, 12), hexfield(side, SIDE_W)])
        m, frac = ref.walk_shift(ks, walk)
        row = expect[c + 1] or {}
        row.update(shift=(ks_valid, m, frac))
        expect[c + 1] = row
        row = expect[c + ref.INTERP_LATENCY] or {}
        row.update(out=(in_valid, ref.interpolate(a_i, b_i, f), ref.interpolate(a_q, b_q, f), side))
        expect[c + ref.INTERP_LATENCY] = row
    rows = []
    for c in range(cycles + 8):
        row = expect[c] or {}
        sv, m, frac = row.get("shift", (0, 0, 0))
        ov, oi, oq, side = row.get("out", (0, 0, 0, 0))
        rows.append([hexfield(sv, 1), hexfield(m, ref.LOG2N + 4), hexfield(frac, 6),
                     hexfield(ov, 1), hexfield(oi, 12), hexfield(oq, 12), hexfield(side, SIDE_W)])
    return [r for r in stim], rows


# PHASE ROTATION
def phase_vectors(rng, cycles):
    rate_ext = [0, 1, 0x80000000, 0xFFFFFFFF, 0x7FFFFFFF, 0x00400000, 0xFFC00000]
    ks_ext = [-ref.N // 2, ref.N // 2 - 1, 0, 1, -1]
    sample_ext = [-2048, 2047, 0, -1, 2047, -2048]
    lead = ref.MEM_LATENCY + ref.INTERP_LATENCY
    issues = []
    for c in range(cycles):
        issue_valid = rng.random() < 0.85
        ks = pick(rng, ks_ext, -ref.N // 2, ref.N // 2 - 1)
        rate = pick(rng, rate_ext, 0, ref.MASK32)
        issues.append((issue_valid, ks, rate))
    stim, expect = [], [None] * (cycles + lead + 8)
    for c in range(cycles + lead):
        issue_valid, ks, rate = issues[c] if c < cycles else (0, 0, 0)
        in_valid, i, q, side = 0, 0, 0, 0
        if c >= lead and issues[c - lead][0] and rng.random() < 0.95:
            _, ks_s, rate_s = issues[c - lead]
            in_valid = 1
            i, q = pick(rng, sample_ext, -2048, 2047), pick(rng, sample_ext, -2048, 2047)
            side = rng.getrandbits(SIDE_W)
            out_i, out_q, saturated = ref.rotate(i, q, ref.phase_index(rate_s, ks_s))
            expect[c + ref.PHASE_LATENCY] = (1, out_i, out_q, int(saturated), side)
        stim.append([hexfield(issue_valid, 1), hexfield(ks, ref.LOG2N), hexfield(rate, 32),
                     hexfield(in_valid, 1), hexfield(i, 12), hexfield(q, 12), hexfield(side, SIDE_W)])
    rows = []
    for row in expect:
        v, i, q, s, side = row or (0, 0, 0, 0, 0)
        rows.append([hexfield(v, 1), hexfield(i, 12), hexfield(q, 12), hexfield(s, 1), hexfield(side, SIDE_W)])
    return stim, rows


# SHARPNESS
def sharp_passes(rng, count):
    sample_ext = [-16384, 16383, 0, -1]
    passes = []
    for _ in range(count):
        kind = rng.random()
        if passes and kind < 0.15:
            samples = list(passes[rng.randrange(len(passes))][1])
        else:
            length = rng.choice([1, 2, 3]) if rng.random() < 0.1 else rng.randint(4, 300)
            samples = [(pick(rng, sample_ext, -16384, 16383), pick(rng, sample_ext, -16384, 16383))
                       for _ in range(length)]
        passes.append((rng.randint(0, 31), samples))
    return passes


def sharp_vectors(rng, count, long_pass):
    passes = sharp_passes(rng, count)
    if long_pass:
        passes.append((5, [(-16384, -16384)] * long_pass))
        passes.append((6, [(100, -7)] * 3))
    stim = []
    for number, samples in passes:
        for index, (i, q) in enumerate(samples):
            while rng.random() < 0.1:
                stim.append([0, 0, number, 0, 0, 0])
            stim.append([1, int(index == len(samples) - 1), number, i, q, 0])
        while rng.random() < 0.3:
            stim.append([0, 0, 0, 0, 0, 0])
    for row in stim:
        if rng.random() < 0.01:
            row[5] = 1
    stim += [[0, 0, 0, 0, 0, 0]] * 8

    total = len(stim)
    finals = {}
    running, peak = 0, 0
    for c, (valid, last, number, i, q, _) in enumerate(stim):
        if not valid:
            continue
        running = min(ref.SHARPNESS_LIMIT, running + ref.level(i, q) ** 2)
        peak = max(peak, abs(i), abs(q))
        if last:
            finals[c + ref.SHARP_RESULT - 1] = (number, running, peak)
            running, peak = 0, 0

    rows = []
    held, best = False, (0, 0, 0)
    result = (0, 0, 0, 0)
    for c in range(total + ref.SHARP_LATENCY + 2):
        rows.append([hexfield(result[0], 1), hexfield(result[1], 5), hexfield(result[2], 44),
                     hexfield(result[3], 15), hexfield(best[0], 5), hexfield(best[1], 44),
                     hexfield(best[2], 15)])
        clear = c < total and stim[c][5]
        final = finals.get(c)
        if final:
            number, value, pk = final
            better = (not held or clear or value > best[1] or (value == best[1] and number < best[0]))
            if better:
                held, best = True, final
            result = (1, number, value, pk)
        else:
            result = (0,) + result[1:]
            if clear:
                held, best = False, (0, 0, 0)
    stim_rows = [[hexfield(v, 1), hexfield(l, 1), hexfield(n, 5), hexfield(i, 15), hexfield(q, 15),
                  hexfield(b, 1)] for v, l, n, i, q, b in stim]
    return stim_rows, rows


def main():
    parser = argparse.ArgumentParser(description="Unit bench vectors for the search datapath units.")
    parser.add_argument("unit", choices=["interp", "phase", "sharp"])
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--long-pass", type=int, default=0)
    parser.add_argument("--break-expect", action="store_true",
                        help="corrupt one expected value, so the bench must fail")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    if args.unit == "interp":
        stim, expect = interp_vectors(rng, args.cycles)
    elif args.unit == "phase":
        stim, expect = phase_vectors(rng, args.cycles)
    else:
        stim, expect = sharp_vectors(rng, args.cycles // 100, args.long_pass)
    if args.break_expect:
        index = len(expect) // 2
        while expect[index][0] == "0":
            index += 1
        field = len(expect[index]) - 1 if args.unit != "sharp" else 2
        if args.unit == "sharp":
            expect[index][field] = format(int(expect[index][field], 16) ^ 1, "x")
        else:
            expect[index][1] = format(int(expect[index][1], 16) ^ 1, "x")
    args.out.mkdir(parents=True, exist_ok=True)
    write(args.out / "stim.hex", stim)
    write(args.out / "expect.hex", expect)
    (args.out / "cycles.txt").write_text(f"{len(expect)}\n")


if __name__ == "__main__":
    main()
