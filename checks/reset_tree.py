"""Reset tree check: stages from the core reset's driver to every reset pin, the ties of the
registers without a reset, and sign-off's recovery and removal slack."""

import argparse
import collections
import json
import os
import re
import sys

BUFFER = re.compile(r"^sg13g2_buf_")
INVERTER = re.compile(r"^sg13g2_inv_")
TIE_HIGH = "sg13g2_tiehi"
TIE_LOW = "sg13g2_tielo"
RESET_PIN = "RESET_B"


def fail(message):
    print(f"FAIL reset tree: {message}")
    sys.exit(1)


# LIBRARY
def output_pins(lef_files):
    outputs = collections.defaultdict(set)
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
    return outputs


# LAYOUT
def read_def(path):
    masters = {}
    nets = {}
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    name = words[1]
                    nets[name] = []
                elif words[0] == "+":
                    name = None
                if name is not None:
                    text = line.split(" + ")[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        if inst != "PIN":
                            nets[name].append((inst, pin))
                    if " + " in line or line.rstrip().endswith(";"):
                        name = None
    return masters, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--run", required=True, help="sign-off run folder of the same layout")
    parser.add_argument("--stages", type=int, required=True, help="most buffers from driver to pin")
    parser.add_argument("--tie-fanout", type=int, required=True)
    parser.add_argument("--recovery-floor", type=float, required=True, help="ns at slow")
    parser.add_argument("--modes", nargs="+", default=["func", "bist"])
    args = parser.parse_args()

    for path in [args.def_file, *args.lef, os.path.join(args.run, "report.json")]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    outputs = output_pins(args.lef)
    masters, nets = read_def(args.def_file)

    driver = {}
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            master = masters.get(inst)
            if master is None:
                fail(f"net {net} names {inst}, which the layout lacks")
            if pin in outputs.get(master, ()):
                driver[net] = (inst, master)

    # Each reset pin traced up through buffers and inverters to the net that another cell drives
    roots = collections.defaultdict(list)
    held = []
    for inst, master in masters.items():
        net = net_of.get((inst, RESET_PIN))
        if net is None:
            continue
        stages = 0
        inverted = False
        chain = []
        while net in driver and (BUFFER.match(driver[net][1]) or INVERTER.match(driver[net][1])):
            cell, cell_master = driver[net]
            stages += 1
            inverted ^= bool(INVERTER.match(cell_master))
            chain.append(cell)
            net = net_of.get((cell, "A"))
            if net is None:
                fail(f"{cell} ({cell_master}) has no input net")
        source = driver.get(net, ("port", "port"))
        if (source[1] == TIE_HIGH and not inverted) or (source[1] == TIE_LOW and inverted):
            held.append((inst, net, stages, chain))
        else:
            roots[net].append((inst, stages, inverted))

    if not roots:
        fail("no reset pin on a reset net")
    core = max(roots, key=lambda net: len(roots[net]))
    pins = roots[core]
    counts = collections.Counter(stages for _, stages, _ in pins)
    source = driver.get(core, ("port", "port"))
    print(f"reset    core reset {core} from {source[0]} ({source[1]}): {len(pins)} reset pins")
    for stages in sorted(counts):
        print(f"reset      {stages:2d} buffers or inverters  {counts[stages]:5d} pins")
    misses = []
    deepest = max(counts)
    if deepest > args.stages:
        misses.append(f"{deepest} stages from the driver to a reset pin, over the plan's {args.stages}")
    inverted = [inst for inst, _, flag in pins if flag]
    if inverted:
        misses.append(f"{len(inverted)} reset pins see the core reset inverted, as {inverted[0]}")
    for net, others in roots.items():
        if net != core:
            print(f"reset    other reset net {net} from {driver.get(net, ('port', 'port'))[0]}:"
                  f" {len(others)} reset pins")

    # Ties of the registers without a reset
    tie_loads = collections.Counter(net for _, net, _, _ in held)
    chained = [(inst, chain) for inst, _, _, chain in held if chain]
    print(f"ties     {len(held)} reset pins held high by {len(tie_loads)} tie nets,"
          f" at most {max(tie_loads.values()) if tie_loads else 0} pins a net,"
          f" {len(chained)} through buffers or inverters")
    if chained:
        inst, chain = chained[0]
        misses.append(f"{len(chained)} held reset pins reach their tie through repair cells,"
                      f" as {inst} through {len(chain)} ({chain[-1]} next to the tie)")
    crowded = [net for net, count in tie_loads.items() if count > args.tie_fanout]
    if crowded:
        misses.append(f"{len(crowded)} tie nets hold more than {args.tie_fanout} reset pins")

    # Sign-off's recovery and removal
    with open(os.path.join(args.run, "report.json")) as handle:
        report = json.load(handle)
    items = {item["name"]: item for item in report.get("checks", {}).get("slack", {}).get("items", [])}
    for mode in args.modes:
        for check, corner, floor in (("recovery", "slow_1p08V_125C", args.recovery_floor),
                                     ("removal", "fast_1p32V_m40C", 0.0)):
            key = f"{check}/{mode}/{corner}"
            if key not in items:
                misses.append(f"sign-off's run has no item {key}")
                continue
            match = re.match(r"\s*(-?[0-9.eE+-]+) ns", items[key]["text"])
            if not match:
                misses.append(f"item {key} reads '{items[key]['text']}'")
                continue
            slack = float(match.group(1))
            print(f"slack    {check:8s} {mode:5s} {corner}: {slack:+.3f} ns (at least {floor:+.1f}),"
                  f" {items[key]['text'].split(', ', 1)[-1]}")
            if slack < floor:
                misses.append(f"{check} in {mode} at {corner} is {slack:+.3f} ns, under {floor:+.1f}")

    if misses:
        for miss in misses:
            print(f"  {miss}")
        fail(f"{len(misses)} misses")
    print(f"PASS reset tree: at most {deepest} stages to {len(pins)} reset pins, {len(held)} held pins"
          f" on ties of at most {args.tie_fanout}, recovery and removal within their floors")


if __name__ == "__main__":
    main()
