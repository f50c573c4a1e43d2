#!/usr/bin/env python3
import argparse
import json
import random
import sys
from pathlib import Path

import ref

MODEL = Path(__file__).resolve().parents[3] / "model" / "mtr_model.py"

N, R, LOG2N = ref.N, ref.R, ref.LOG2N
HALF = N // 2
TAIL_LIMIT = 96
TARGET_CYCLES = 18 * 2048 + 4 * 96
FORWARD_GAIN = 2
INVERSE_GAIN = 8


# CASE
def make_target(rng, index):
    extremes = [-2048, 2047, 0]
    chip_i = [[rng.choice(extremes) if rng.random() < 0.05 else rng.randint(-600, 600) for _ in range(N)]
              for _ in range(R)]
    chip_q = [[rng.choice(extremes) if rng.random() < 0.05 else rng.randint(-600, 600) for _ in range(N)]
              for _ in range(R)]
    return {
        "chip_i": chip_i,
        "chip_q": chip_q,
        "rate_centre": rng.getrandbits(32),
        "rate_step": rng.getrandbits(32) if index % 2 else rng.randint(-(1 << 27), 1 << 27) & ref.MASK32,
        "walk_gain": rng.choice([0, 37, -37, 300, -32768, 32767]) if index else rng.randint(-200, 200),
        "walk_dc_scale": rng.getrandbits(16),
        "vel_scale": rng.getrandbits(16),
        "offset_scale": rng.getrandbits(16),
        "hit_line": rng.getrandbits(16),
        "tag": rng.getrandbits(16),
        "range_origin": rng.getrandbits(16),
        "azimuth_origin": rng.getrandbits(16),
        "commit_count": rng.getrandbits(8),
        "chip_exponent": rng.randint(-10, 6),
        "flags": rng.getrandbits(3),
        "angle": rng.getrandbits(16),
        "n_dc": rng.randrange(N),
        "walk_dc": rng.choice([0, 5000, -5000, 32767, -32768]) if index % 3 == 2 else rng.randint(-3000, 3000),
        "velocity": rng.getrandbits(16),
        "offset": rng.getrandbits(16),
        "line": rng.getrandbits(16),
    }


def signed16(value):
    return ref.wrap(value, 16)


def bank_words(target):
    words = {}
    for r in range(R):
        for n in range(N):
            g, addr, half = r % 4, (r // 4) * HALF + n // 2, n & 1
            sample = ((target["chip_q"][r][n] & 0xFFF) << 12) | (target["chip_i"][r][n] & 0xFFF)
            words[(g, addr)] = words.get((g, addr), 0) | (sample << (24 * half))
    return words


# EXPECTED BEHAVIOUR WITH THE STAND-IN TRANSFORM
def expected(target):
    spec_i = [[0] * N for _ in range(R)]
    spec_q = [[0] * N for _ in range(R)]
    forward_writes = []
    transform_flag = False
    for r in range(R):
        for k in range(N):
            n = ref.bitrev(k, LOG2N)
            vi, si = ref.sat(FORWARD_GAIN * target["chip_i"][r][k], 12)
            vq, sq = ref.sat(FORWARD_GAIN * target["chip_q"][r][k], 12)
            transform_flag |= si or sq
            spec_i[r][n], spec_q[r][n] = vi, vq
            forward_writes.append((r * N + k, r % 4, (r // 4) * HALF + n // 2, n & 1,
                                   ((vq & 0xFFF) << 12) | (vi & 0xFFF)))

    n_dc, walk_dc = target["n_dc"], signed16(target["walk_dc"])
    centre, step = ref.wrap(target["rate_centre"], 32), ref.wrap(target["rate_step"], 32)
    gain = signed16(target["walk_gain"])

    def run(number, u):
        rate, walk = ref.candidate(u, centre, step, gain, walk_dc)
        reads, outputs, phase_sat = [], [], False
        for r in range(R):
            for k in range(N):
                ks = ref.signed_frequency(k, n_dc)
                m, f = ref.walk_shift(ks, walk)
                a, b = r + m, r + m + 1
                slot = set()
                xa = (spec_i[a][k], spec_q[a][k]) if 0 <= a < R else (0, 0)
                xb = (spec_i[b][k], spec_q[b][k]) if 0 <= b < R else (0, 0)
                for x in (a, b):
                    if 0 <= x < R:
                        slot.add((x % 4, (x // 4) * HALF + k // 2, k & 1))
                reads.append(slot)
                vi, vq = ref.interpolate(xa[0], xb[0], f), ref.interpolate(xa[1], xb[1], f)
                oi, oq, sat = ref.rotate(vi, vq, ref.phase_index(rate, ks))
                phase_sat |= sat
                outputs.append((INVERSE_GAIN * oi, INVERSE_GAIN * oq))
        sharp, peak = ref.sharpness(outputs)
        return {"number": number, "u": u, "rate": rate, "walk": walk, "reads": reads,
                "outputs": outputs, "sharpness": sharp, "peak": peak, "phase_sat": phase_sat}

    passes = {}
    for number in range(2, 10):
        passes[number] = run(number, ref.coarse_offset(number))
    best_coarse = max(range(2, 10), key=lambda n: (passes[n]["sharpness"], -n))
    for number in range(10, 18):
        passes[number] = run(number, ref.fine_offset(passes[best_coarse]["u"], number))
    best = max(range(2, 18), key=lambda n: (passes[n]["sharpness"], -n))
    passes[18] = run(18, passes[best]["u"])
    exponent = ref.output_exponent(passes[best]["peak"])
    out_bank, output_flag = {}, False
    for r in range(R):
        for k in range(N):
            yi, yq = passes[18]["outputs"][r * N + k]
            vi, si = ref.sat(yi >> exponent, 12)
            vq, sq = ref.sat(yq >> exponent, 12)
            output_flag |= si or sq
            n = ref.bitrev(k, LOG2N)
            key = (r % 4, (r // 4) * HALF + n // 2)
            sample = ((vq & 0xFFF) << 12) | (vi & 0xFFF)
            out_bank[key] = out_bank.get(key, 0) | (sample << (24 * (n & 1)))
    phase_flag = any(passes[n]["phase_sat"] for n in range(2, 19))

    forward_reads = [{(r % 4, (r // 4) * HALF + k // 2, k & 1)} for r in range(R) for k in range(N)]
    checksum = 0
    for r in range(R):
        for k in range(N):
            checksum = (checksum * 3 + target["chip_i"][r][k] * 5 + target["chip_q"][r][k]) & ((1 << 64) - 1)
    report = {
        "tag": target["tag"], "range_origin": target["range_origin"],
        "azimuth_origin": target["azimuth_origin"], "commit_count": target["commit_count"],
        "chip_exponent": target["chip_exponent"] & 0xFF,
        "axi_error": target["flags"] & 1, "geometry_error": (target["flags"] >> 1) & 1,
        "input_saturated": (target["flags"] >> 2) & 1,
        "output_exponent": exponent, "best_pass": best, "centroid_bin": n_dc,
        "best_rate": passes[best]["rate"], "best_sharpness": passes[best]["sharpness"],
        "centroid_angle": target["angle"],
        "velocity": target["velocity"] ^ target["vel_scale"],
        "azimuth_offset": target["offset"] ^ target["offset_scale"],
        "relocated_line": target["line"] ^ target["hit_line"] ^ target["walk_dc_scale"],
        "transform_saturated": int(transform_flag), "phase_saturated": int(phase_flag),
        "output_saturated": int(output_flag),
    }
    return {
        "reads": {1: forward_reads, **{n: passes[n]["reads"] for n in range(2, 19)}},
        "forward_writes": forward_writes,
        "sharp": {n: (passes[n]["sharpness"], passes[n]["peak"]) for n in range(2, 18)},
        "out_bank": out_bank,
        "report": report,
        "checksum": checksum,
        "best_coarse": best_coarse,
    }


# EXPECTED BEHAVIOUR WITH THE TEAM'S TRANSFORM, FROM THE MODEL
def expected_model(target):
    import importlib.util
    import numpy as np
    spec = importlib.util.spec_from_file_location("mtr_model", MODEL)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)

    base = expected(target)
    chip_i = np.array(target["chip_i"], np.int64)
    chip_q = np.array(target["chip_q"], np.int64)
    spec_i, spec_q, transform_flag = model.forward_pass(chip_i, chip_q)
    forward_writes = []
    for r in range(R):
        for k in range(N):
            n = ref.bitrev(k, LOG2N)
            vi, vq = int(spec_i[r, n]), int(spec_q[r, n])
            forward_writes.append((r * N + k, r % 4, (r // 4) * HALF + n // 2, n & 1,
                                   ((vq & 0xFFF) << 12) | (vi & 0xFFF)))
    cfg = model.Config.build(0, 0, R, N, target["rate_centre"], target["rate_step"], target["walk_gain"])
    walk_dc = signed16(target["walk_dc"])
    ks = model.signed_frequency(target["n_dc"])
    passes = {}
    for c in range(8):
        passes[2 + c] = model.search_pass(spec_i, spec_q, ks, 2 + c, model.coarse_offset(c), cfg, walk_dc)
    u_best = model.best_of([passes[n] for n in range(2, 10)]).offset
    for j in range(8):
        passes[10 + j] = model.search_pass(spec_i, spec_q, ks, 10 + j, model.fine_offset(u_best, j), cfg, walk_dc)
    best = model.best_of([passes[n] for n in range(2, 18)])
    passes[18] = model.search_pass(spec_i, spec_q, ks, 18, best.offset, cfg, walk_dc)
    exponent = model.output_exponent(best.peak)
    out_i, out_q, output_flag = model.final_pass(passes[18], exponent)
    out_bank = {}
    for r in range(R):
        for n in range(N):
            key = (r % 4, (r // 4) * HALF + n // 2)
            sample = ((int(out_q[r, n]) & 0xFFF) << 12) | (int(out_i[r, n]) & 0xFFF)
            out_bank[key] = out_bank.get(key, 0) | (sample << (24 * (n & 1)))
    report = dict(base["report"])
    report.update(output_exponent=exponent, best_pass=best.number, best_rate=best.rate,
                  best_sharpness=best.sharpness,
                  transform_saturated=int(transform_flag or any(p.transform_saturated for p in passes.values())),
                  phase_saturated=int(any(p.phase_saturated for p in passes.values())),
                  output_saturated=int(output_flag))
    reads = dict(base["reads"])
    for number in range(10, 19):
        reads[number] = expected_reads(target, passes[number].walk)
    return {"reads": reads, "forward_writes": forward_writes,
            "sharp": {n: (passes[n].sharpness, passes[n].peak) for n in range(2, 18)},
            "out_bank": out_bank, "report": report, "checksum": base["checksum"]}


def expected_reads(target, walk):
    reads = []
    for r in range(R):
        for k in range(N):
            m, _ = ref.walk_shift(ref.signed_frequency(k, target["n_dc"]), walk)
            reads.append({(x % 4, (x // 4) * HALF + k // 2, k & 1) for x in (r + m, r + m + 1) if 0 <= x < R})
    return reads


def write_case(folder, targets):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "targets.hex", "w") as out:
        for t in targets:
            fields = [t["rate_centre"], t["rate_step"], t["walk_gain"], t["walk_dc_scale"], t["vel_scale"],
                      t["offset_scale"], t["hit_line"], t["tag"], t["range_origin"], t["azimuth_origin"],
                      t["commit_count"], t["chip_exponent"] & 0xFF, t["flags"], t["angle"], t["n_dc"],
                      t["walk_dc"] & 0xFFFF, t["velocity"], t["offset"], t["line"]]
            out.write(" ".join(format(v & ref.MASK32, "x") for v in fields) + "\n")
    with open(folder / "chips.hex", "w") as out:
        for t in targets:
            for (g, addr), word in sorted(bank_words(t).items(), key=lambda item: (item[0][1], item[0][0])):
                out.write(f"{g:x} {addr:x} {word:012x}\n")


# LOG
def read_log(path):
    events = {}
    for line in Path(path).read_text().splitlines():
        parts = line.split()
        if not parts:
            continue
        events.setdefault(parts[0], []).append([p if i == 0 else -1 if "x" in p or "z" in p else int(p, 16)
                                                for i, p in enumerate(parts)])
    return events


class Checker:
    def __init__(self):
        self.errors = 0
        self.checks = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.errors += 1
            if self.errors <= 25:
                print("search: " + message)
        return condition


def check(folder, log_path, targets, min_results, real_transform=False):
    ev = read_log(log_path)
    chk = Checker()
    results = ev.get("V", [])
    chk.expect(len(results) >= min_results, f"{len(results)} reports, expected {min_results}")
    fills = ev.get("D", [])
    reads = [e for e in ev.get("A", []) if not e[4]]          # A cycle group bank we addr mask data half
    search_writes = [e for e in ev.get("A", []) if e[4] and e[6] != (1 << 48) - 1]
    fill_writes = [e for e in ev.get("A", []) if e[4] and e[6] == (1 << 48) - 1]
    free_changes = ev.get("B", [])
    sharp_results = ev.get("S", [])
    corr_results = ev.get("Q", [])
    corr_counts = ev.get("N", [])
    out_writes = ev.get("O", [])
    dumps = ev.get("M", [])
    timeline = []

    def free_at(cycle):
        value = 3
        for c, v in ((e[1], e[2]) for e in free_changes):
            if c <= cycle:
                value = v
        return value

    for e in fill_writes:
        chk.expect((free_at(e[1]) >> e[3]) & 1, f"fill write at cycle {e[1]} to bank {e[3]}, which is not free")

    previous_result = None
    longest_tail = None
    for t, target in enumerate(targets[:len(results)]):
        exp = expected_model(target) if real_transform else expected(target)
        done_cycle, bank = fills[t][1], fills[t][2]
        next_fill = next((f[1] for f in fills[t + 1:] if f[2] == bank), 1 << 62)
        mine = [e for e in reads if e[3] == bank and done_cycle < e[1] < next_fill]
        by_cycle = {}
        for e in mine:
            by_cycle.setdefault(e[1], set()).add((e[2], e[5], e[8]))
            chk.expect(e[9] == bank, f"target {t}: read at cycle {e[1]} selects bank {e[9]}, not {bank}")
        cycles = sorted(by_cycle)
        position = 0
        starts, ends = {}, {}
        for number in range(1, 19):
            expect_reads = exp["reads"][number]
            first_busy = next(i for i, s in enumerate(expect_reads) if s)
            later = [c for c in cycles[position:]]
            if not chk.expect(later, f"target {t}: pass {number} has no reads"):
                break
            start = later[0] - first_busy
            starts[number], ends[number] = start, start + 2047
            bad = 0
            for slot, want in enumerate(expect_reads):
                got = by_cycle.get(start + slot, set())
                if got != want:
                    bad += 1
                    if bad <= 3:
                        chk.expect(False, f"target {t} pass {number} slot {slot}: reads {sorted(got)}, "
                                          f"expected {sorted(want)}")
            chk.expect(bad == 0, f"target {t} pass {number}: {bad} slots with wrong reads")
            while position < len(cycles) and cycles[position] <= start + 2047:
                position += 1
        if len(starts) < 18:
            continue

        # pass schedule
        for number in list(range(3, 10)) + list(range(11, 18)):
            chk.expect(starts[number] == starts[number - 1] + 2048,
                       f"target {t}: pass {number} starts {starts[number] - ends[number - 1] - 1} "
                       f"cycles after pass {number - 1}, expected back to back")
        gaps = {f"{a}-{b}": starts[b] - ends[a] - 1 for a, b in ((1, 2), (9, 10), (17, 18))}
        timeline.append((t, starts[1], ends[18], gaps))

        # pass 1 writes and the correlator
        writes = sorted((e for e in search_writes if e[3] == bank and starts[1] <= e[1] <= ends[1] + TAIL_LIMIT),
                        key=lambda e: e[1])
        chk.expect(len(writes) == R * N, f"target {t}: {len(writes)} pass 1 writes, expected {R * N}")
        for e, (slot, g, addr, half, data) in zip(writes, exp["forward_writes"]):
            mask = ((1 << 24) - 1) << (24 * half)
            ok = (e[2], e[5], e[6]) == (g, addr, mask) and (e[7] & mask) == (data << (24 * half))
            ok = ok and e[1] == starts[1] + slot + ref.MEM_LATENCY + ref.FFT_LATENCY + 1
            if not chk.expect(ok, f"target {t}: pass 1 write {e} differs from slot {slot} "
                                  f"(group {g}, address {addr:x}, half {half}, data {data:06x})"):
                break
        last_write = writes[-1][1] if writes else 1 << 62
        chk.expect(last_write - ends[1] <= TAIL_LIMIT, f"target {t}: last pass 1 write {last_write - ends[1]} "
                                                        f"cycles after the last read")
        corr = [q for q in corr_results if starts[1] < q[1] < starts[2]]
        chk.expect(len(corr) == 1 and corr[0][1] - ends[1] <= TAIL_LIMIT, f"target {t}: centroid timing {corr}")
        count = [c for c in corr_counts if starts[1] < c[1] < starts[2]]
        chk.expect(count and count[0][2:] == [R * N, R, exp["checksum"]],
                   f"target {t}: correlator saw {count}, expected {[R * N, R, exp['checksum']]}")

        # search passes
        for number in range(2, 18):
            got = [s for s in sharp_results if s[2] == number and ends[number] < s[1] <= ends[number] + TAIL_LIMIT]
            want = exp["sharp"][number]
            chk.expect(len(got) == 1 and tuple(got[0][3:5]) == want,
                       f"target {t} pass {number}: sharpness {got}, expected {want} within the tail")

        # pass 18 and the report
        stores = [o for o in out_writes if ends[17] < o[1] <= ends[18] + TAIL_LIMIT]
        chk.expect(len(stores) == R * N, f"target {t}: {len(stores)} pass 18 writes")
        if stores:
            chk.expect(stores[-1][1] - ends[18] <= TAIL_LIMIT,
                       f"target {t}: last pass 18 write {stores[-1][1] - ends[18]} cycles after the last read")
            chk.expect(all(o[4] in ((1 << 24) - 1, ((1 << 24) - 1) << 24) for o in stores),
                       f"target {t}: pass 18 write with a whole-word mask")

        # longest tail, from the last read to the pass's last result
        tails = [stores[-1][1] - ends[18]] if stores else []
        if writes and corr:
            tails.append(max(writes[-1][1], corr[0][1]) - ends[1])
        for number in range(2, 18):
            tails += [s[1] - ends[number] for s in sharp_results if s[2] == number
                      and ends[number] < s[1] <= ends[number] + TAIL_LIMIT]
        if tails:
            longest_tail = max(longest_tail or 0, *tails)
        result = results[t]
        names = ["tag", "range_origin", "azimuth_origin", "commit_count", "chip_exponent", "axi_error",
                 "geometry_error", "input_saturated", "output_exponent", "best_pass", "centroid_bin",
                 "best_rate", "best_sharpness", "centroid_angle", "velocity", "azimuth_offset",
                 "relocated_line", "transform_saturated", "phase_saturated", "output_saturated"]
        got = dict(zip(names, result[2:]))
        for name in names:
            chk.expect(got[name] == exp["report"][name],
                       f"target {t}: report {name} is {got[name]:x}, expected {exp['report'][name]:x}")
        chk.expect(result[1] > stores[-1][1] if stores else False, f"target {t}: report before the last write")
        bank_dump = {(m[2], m[3]): m[4] for m in dumps if m[1] == t}
        wrong = [key for key, word in exp["out_bank"].items() if bank_dump.get(key) != word]
        chk.expect(not wrong, f"target {t}: {len(wrong)} output bank words differ, first {wrong[:3]}")

        # bank ownership: the bank is free again right after pass 18's last read
        freed = [b for b in free_changes if b[1] > done_cycle and (b[2] >> bank) & 1]
        chk.expect(freed and freed[0][1] == ends[18] + 1,
                   f"target {t}: bank {bank} freed at {freed[0][1] if freed else None}, "
                   f"expected {ends[18] + 1}")
        taken = [b for b in free_changes if b[1] > done_cycle and not (b[2] >> bank) & 1]
        chk.expect(taken and taken[0][1] == done_cycle + 1, f"target {t}: bank {bank} not taken after its fill")
        if previous_result is not None:
            interval = result[1] - previous_result
            timeline[-1] += (interval,)
        previous_result = result[1]

    if longest_tail is not None:
        print(f"search: longest tail {longest_tail} cycles after a pass's last read")
    for entry in timeline:
        print(f"search: target {entry[0]} passes 1 to 18 in {entry[2] - entry[1] + 1} cycles, "
              f"dependency gaps {entry[3]}" + (f", {entry[4]} cycles since the previous report"
                                                if len(entry) > 4 else ""))
    return chk


def main():
    parser = argparse.ArgumentParser(description="Search bench case and its check.")
    sub = parser.add_subparsers(dest="command", required=True)
    make = sub.add_parser("make")
    make.add_argument("folder", type=Path)
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--targets", type=int, default=3)
    test = sub.add_parser("check")
    test.add_argument("folder", type=Path)
    test.add_argument("log", type=Path)
    test.add_argument("--seed", type=int, default=1)
    test.add_argument("--targets", type=int, default=3)
    test.add_argument("--real-transform", action="store_true",
                      help="the bench ran the team's transform, so the model gives the data")
    test.add_argument("--steady", type=int, default=TARGET_CYCLES,
                      help="largest number of cycles between reports once the pipeline is full")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    targets = [make_target(rng, i) for i in range(args.targets)]
    if args.command == "make":
        write_case(args.folder, targets)
        return 0
    chk = check(args.folder, args.log, targets, args.targets, args.real_transform)
    results = read_log(args.log).get("V", [])
    for a, b in zip(results[1:], results[2:]):
        chk.expect(b[1] - a[1] <= args.steady, f"{b[1] - a[1]} cycles between reports, limit {args.steady}")
    print(f"search: {chk.checks - chk.errors} passed, {chk.errors} failed")
    return 1 if chk.errors else 0


if __name__ == "__main__":
    sys.exit(main())
