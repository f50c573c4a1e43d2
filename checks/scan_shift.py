#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

CHAINS = 8
REPEATERS = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
SCAN_MASTERS = re.compile(r"^sg13g2_sdf\w*$")
TIES = re.compile(r"^sg13g2_tie(lo|hi)$")
CONSTANT = re.compile(r"^1'[bh][01]$")


def fail(message):
    print("FAIL scan shift: %s" % message)
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except FileNotFoundError:
        fail("%s is not installed" % command[0])
    except subprocess.TimeoutExpired:
        fail("%s timed out after %d s (log %s)" % (command[0], timeout, log))
    return result.returncode


# CELL MODELS
def cell_models(liberty, path, log):
    script = "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (liberty, path)
    if run(["yosys", "-q", "-p", script], log, 300) != 0 or not os.path.isfile(path):
        fail("no cell models from %s (log %s)" % (liberty, log))


def port_directions(models):
    directions = {}
    module = None
    with open(models) as handle:
        for line in handle:
            words = line.replace(";", " ").replace(",", " ").split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1].split("(")[0]
                directions[module] = {}
            elif words[0] in ("input", "output") and module:
                directions[module][words[-1]] = words[0]
    return directions


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\s+mtr_top\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise ValueError("no module mtr_top in %s" % path)
    ports = {port.split()[-1] for port in body.group(1).split(",") if port.strip()}
    cells = {}
    for statement in body.group(2).split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^(){}]*?|\{[^}]*\})\s*\)",
                                   match.group(3)):
            pins[pin] = net.strip()
        cells[match.group(2).strip()] = (match.group(1), pins)
    assigns = re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+?)\s*;", body.group(2))
    return cells, assigns, ports


# SPARE FLOPS
# A spare flop is unused while its D, SCD and SCE hang on a tie cell, directly or through
# repeaters, and its Q drives nothing. Any other connection means that a metal fix uses it.
def spare_use(cells, assigns, ports, prefix, reset_tied=None):
    pins_on = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net:
                pins_on.setdefault(net, []).append((name, pin))
    sources = dict(assigns)
    read = {right for _, right in assigns}

    def constant(net, seen):
        if CONSTANT.match(net):
            return True
        if not net or net in seen:
            return False
        seen.add(net)
        if net in sources:
            return constant(sources[net], seen)
        for name, pin in pins_on.get(net, []):
            master, pins = cells[name]
            if TIES.match(master) and pin.startswith("L_"):
                return True
            if REPEATERS.match(master) and pin in ("X", "Y"):
                return constant(pins.get("A", ""), seen)
        return False

    def loaded(name):
        net = cells[name][1].get("Q", "")
        if not net:
            return False
        return (any(other != (name, "Q") for other in pins_on.get(net, []))
                or net in read or net.split("[")[0] in ports)

    used = []
    unused = []
    for name, (master, pins) in cells.items():
        if not SCAN_MASTERS.match(master) or not name.lstrip("\\").startswith(prefix):
            continue
        tied = all(constant(pins.get(pin, ""), set()) for pin in ("D", "SCD", "SCE"))
        if tied and not loaded(name):
            unused.append(name)
        else:
            used.append(name)
            if reset_tied is not None:
                reset_tied[name] = constant(pins.get("RESET_B", ""), set())
    return sorted(used), sorted(unused)


def trace_chains(cells, assigns, directions):
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "input":
                loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for left, right in assigns:
        aliases.setdefault(right, []).append(left)

    # Steps from a net through repeaters to the next scan data pins and chain outputs.
    def next_stops(net):
        stops = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.match(r"^scan_out\[\d+\]$", current):
                stops.append(("port", current, inverted))
            queue += [(alias, inverted) for alias in aliases.get(current, [])]
            for name, pin in loads.get(current, []):
                master = cells[name][0]
                if pin == "SCD" and SCAN_MASTERS.match(master):
                    stops.append(("flop", name, inverted))
                elif REPEATERS.match(master):
                    flip = 1 if master.startswith("sg13g2_inv") else 0
                    for out, net_out in cells[name][1].items():
                        if directions[master].get(out) == "output":
                            queue.append((net_out, inverted ^ flip))
        return stops

    chains = []
    for chain in range(CHAINS):
        flops = []
        inverted = 0
        stops = next_stops("scan_in[%d]" % chain)
        while True:
            if len(stops) != 1:
                fail("chain %d forks or stops after %d flops: %s"
                     % (chain, len(flops), [stop[1] for stop in stops][:4]))
            kind, name, flip = stops[0]
            inverted ^= flip
            if kind == "port":
                if name != "scan_out[%d]" % chain:
                    fail("chain %d ends on %s" % (chain, name))
                break
            if name in flops:
                fail("chain %d loops back to %s" % (chain, name))
            flops.append(name)
            stops = next_stops(cells[name][1].get("Q", ""))
        chains.append((flops, inverted))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain "
                                     "of a netlist in Verilator.")
    parser.add_argument("--netlist", default="build/mtr/views/mtr.v")
    parser.add_argument("--layout", help="the layout the netlist must not be older than")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--liberty", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--clock-gate", default="tests/unit/infra/models/sg13g2_slgcp_1.sv")
    parser.add_argument("--macro", default="checks/sram_blackbox.v")
    parser.add_argument("--bench", default="checks/scan_shift_tb.sv")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--spare-prefix", default="spare_",
                        help="spare flops, which may stay off the chains while unused")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in (args.netlist, args.liberty, args.clock_gate, args.macro, args.bench):
        if not os.path.isfile(path):
            fail("missing input %s" % path)
    if args.layout and (not os.path.isfile(args.layout)
                        or os.path.getmtime(args.layout) > os.path.getmtime(args.netlist)):
        fail("%s is older than the layout %s, or the layout is missing: write the views again"
             % (args.netlist, args.layout))
    os.makedirs(args.work, exist_ok=True)
    models = os.path.join(args.work, "cells.v")
    cell_models(args.liberty, models, os.path.join(args.work, "cells.log"))
    directions = port_directions(models)
    # The clock gate is a latch cell, which the Liberty reader leaves out.
    directions["sg13g2_slgcp_1"] = {"CLK": "input", "GATE": "input", "SCE": "input",
                                    "GCLK": "output"}

    # TRACE
    try:
        cells, assigns, ports = read_netlist(args.netlist)
    except ValueError as error:
        fail(str(error))
    unknown = sorted({master for master, _ in cells.values()} - set(directions)
                     - {"RM_IHPSG13_1P_256x48_c2_bm_bist"})
    if unknown:
        fail("cells without a model: %s" % ", ".join(unknown))
    chains = trace_chains(cells, assigns, directions)
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_MASTERS.match(master)}
    stitched = [name for flops, _ in chains for name in flops]
    if len(stitched) != len(set(stitched)):
        fail("a flop sits in two chains")
    # Unused spare flops stay out of the chains. A used one is a scan flop like any other.
    used, unused = spare_use(cells, assigns, ports, args.spare_prefix)
    left_out = scan_flops - set(stitched) - set(unused)
    used_left_out = sorted(left_out & set(used))
    if used_left_out:
        fail("%d used spare flops on no chain, such as %s, which has a D, SCD or SCE that is "
             "not tied or a Q with loads" % (len(used_left_out), used_left_out[0]))
    if left_out:
        fail("%d scan flops on no chain, such as %s" % (len(left_out), sorted(left_out)[0]))
    if used:
        print("scan shift: %d used spare flops on the chains, such as %s" % (len(used), used[0]))
    if unused:
        print("scan shift: %d unused spare flops on no chain, such as %s" % (len(unused), unused[0]))

    # SIMULATE
    build = os.path.join(args.work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads),
               "--top-module", "scan_shift_tb", "--Mdir", build, "-o", "sim",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique",
               models, args.clock_gate, args.macro, args.netlist, args.bench]
    if run(command, os.path.join(args.work, "build.log"), 3600) != 0:
        fail("the bench does not build (log %s)" % os.path.join(args.work, "build.log"))
    longest = max(len(flops) for flops, _ in chains)
    log = os.path.join(args.work, "sim.log")
    status = run([os.path.join(build, "sim"), "+cycles=%d" % (longest + 256),
                  "+verilator+seed+%d" % args.seed, "+verilator+rand+reset+2"], log, 1800)
    with open(log) as handle:
        lines = handle.read().splitlines()
    measured = {}
    for line in lines:
        match = re.match(r"^chain (\d+) length (-?\d+) +(\w+)$", line)
        if match:
            measured[int(match.group(1))] = (int(match.group(2)), match.group(3))
    passed = status == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line
                                                               for line in lines)

    # COMPARE
    print("chain  flops  shifted  polarity")
    failed = 0
    for chain, (flops, inverted) in enumerate(chains):
        length, polarity = measured.get(chain, (None, "missing"))
        expected = "inverted" if inverted else "true"
        good = length == len(flops) and polarity == expected
        failed += not good
        print("%5d  %5d  %7s  %-8s %s" % (chain, len(flops), length, polarity,
                                          "ok" if good else "FAIL, %s expected" % expected))
    print("%d scan flops, all on a chain but %d unused spares" % (len(scan_flops), len(unused)))
    if not passed:
        fail("the shift run failed (exit %d, log %s)" % (status, log))
    if failed:
        fail("%d chains do not shift by their length" % failed)
    print("PASS scan shift: %d chains" % len(chains))


if __name__ == "__main__":
    main()
