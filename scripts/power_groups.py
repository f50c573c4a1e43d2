import argparse
import collections
import json
import re
import sys

CLOCK_PORTS = ("clk", "reg_clk")
GATE_MASTERS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
REGISTER = re.compile(r"^sg13g2_(s?df|dl[lh])")
MACRO = re.compile(r"^RM_IHPSG13")
NO_POWER = re.compile(r"^sg13g2_(fill|decap|antennanp)")


# DEF READING
# DEF escapes the hierarchy separator and brackets, which the power table does not.
def plain(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = "components"
                continue
            if words[0] == "NETS":
                section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "components" and statement[0] == "-":
                masters[plain(statement[1])] = statement[2]
            elif section == "nets" and statement[0] == "-":
                pins = []
                tokens = statement
                for index, token in enumerate(tokens):
                    if token == "+":
                        break
                    if token == "(" and index + 2 < len(tokens):
                        pins.append((plain(tokens[index + 1]), tokens[index + 2]))
                nets[plain(statement[1])] = pins
            statement = []
    return masters, nets


def unit_of(name):
    name = name.lstrip("\\")
    return name.split("/")[0] if "/" in name else "top"


# CLOCK NETWORK
# Walks from each clock port through buffers, inverters, delay cells and clock gates. Every
# cell met is a tree cell (or gate), and the driver of a net with a register or macro clock
# pin on it is a leaf driver. A register is gated if a register clock gate lies above it.
def clock_network(masters, nets):
    loads_of = collections.defaultdict(list)
    output_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            loads_of[net].append((inst, pin))
    outputs = {"X", "Y", "GCLK", "Q", "Q_N"}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in outputs:
                output_of.setdefault(inst, []).append(net)
    tree = {}
    depth = {}
    leaves = set()
    gated = {}
    register_gate_cells = set()
    seen = set()
    stack = []
    for port in CLOCK_PORTS:
        for net, pins in nets.items():
            if ("PIN", port) in pins:
                stack.append((net, None, None, 0))
    while stack:
        net, driver, gate, level = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        sinks = 0
        for inst, pin in loads_of[net]:
            if inst == "PIN":
                continue
            master = masters.get(inst, "")
            if master in GATE_MASTERS and pin == "CLK":
                if not inst.endswith("u_mem_cg/u_cg"):
                    register_gate_cells.add(inst)
                    below = inst
                else:
                    below = gate
                tree[inst] = master
                depth[inst] = level + 1
                for out in output_of.get(inst, []):
                    stack.append((out, inst, below, level + 1))
            elif TREE_CELL.match(master) and pin == "A":
                tree[inst] = master
                depth[inst] = level + 1
                for out in output_of.get(inst, []):
                    stack.append((out, inst, gate, level + 1))
            elif REGISTER.match(master) and pin in ("CLK", "GATE_N", "GATE"):
                sinks += 1
                gated[inst] = gate
            elif MACRO.match(master):
                sinks += 1
        if sinks and driver is not None:
            leaves.add(driver)
    return tree, depth, leaves, gated, register_gate_cells


# ACTIVITY
def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\$", "$")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group and by unit")
    parser.add_argument("--run", required=True, help="sign-off run folder with power/instances.tsv")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the run read")
    parser.add_argument("--gates", help="write each register clock gate, its registers and duty here")
    arguments = parser.parse_args()

    masters, nets = read_def(arguments.def_file)
    tree, depth, leaves, gated, gate_cells = clock_network(masters, nets)

    power = {}
    with open(f"{arguments.run}/power/instances.tsv") as handle:
        header = handle.readline().split("\t")
        if header[0] != "instance" or header[-1].strip() != "total_w":
            sys.exit(f"power_groups: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], float(fields[-1]))
    missing = [name for name in power if name not in masters]
    if missing:
        sys.exit(f"power_groups: {len(missing)} instances of the power table are not in the DEF, such as {missing[0]}")

    groups = collections.Counter()
    counts = collections.Counter()
    levels = collections.Counter()
    level_counts = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    for name, (cell, watts) in power.items():
        unit = unit_of(name)
        if MACRO.match(cell):
            group = "macros"
        elif name in gate_cells:
            group = "register clock gates"
        elif name in tree:
            group = "clock tree, leaf drivers" if name in leaves else "clock tree, upper levels"
            unit = "clock tree"
            levels[depth[name]] += watts
            level_counts[depth[name]] += 1
        elif REGISTER.match(cell):
            group = "registers, gated" if gated.get(name) else "registers, ungated"
        elif NO_POWER.match(cell):
            group = "fill, decap and antenna"
        else:
            group = "combinational"
        groups[group] += watts
        counts[group] += 1
        units[unit][group] += watts

    with open(f"{arguments.run}/report.json") as handle:
        report = json.load(handle)
    figure = report.get("figures", {}).get("power_mw")
    total = sum(groups.values()) * 1e3
    print(f"{'group':28s} {'cells':>7s} {'mW':>8s}")
    for group in sorted(groups, key=lambda key: -groups[key]):
        print(f"{group:28s} {counts[group]:7d} {groups[group] * 1e3:8.2f}")
    print(f"{'sum':28s} {sum(counts.values()):7d} {total:8.2f}")
    if figure is None:
        sys.exit("power_groups: the run's report has no power_mw")
    print(f"sign-off power_mw {figure:.2f}, difference {total - figure:+.3f} mW")
    print()
    print(f"{'unit':16s} {'registers':>10s} {'gates':>8s} {'logic':>8s} {'total':>8s}")
    for unit in sorted(units, key=lambda key: -sum(units[key].values())):
        row = units[unit]
        registers = row["registers, gated"] + row["registers, ungated"]
        print(f"{unit:16s} {registers * 1e3:10.2f} {row['register clock gates'] * 1e3:8.2f} "
              f"{row['combinational'] * 1e3:8.2f} {sum(row.values()) * 1e3:8.2f}")

    print()
    print(f"{'tree stage':10s} {'cells':>7s} {'mW':>8s}")
    for level in sorted(levels):
        print(f"{level:10d} {level_counts[level]:7d} {levels[level] * 1e3:8.2f}")

    if arguments.gates:
        enables = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                if pin == "GATE" and inst in gate_cells:
                    enables[inst] = net
        activity = read_activity(f"{arguments.run}/activity/activity.tcl")
        members = collections.defaultdict(list)
        for register, gate in gated.items():
            if gate:
                members[gate].append(register)
        with open(arguments.gates, "w") as handle:
            handle.write("gate\tunit\tenable_net\tregisters\tenable_duty\tclock_share\tregister_mw\n")
            for gate in sorted(gate_cells):
                key = gate.replace("/", ".")
                duty = activity.get(key + ".GATE")
                clock = activity.get(key + ".CLK")
                gated_clock = activity.get(key + ".GCLK")
                if duty is None or clock is None or gated_clock is None:
                    sys.exit(f"power_groups: no activity for the pins of {key}")
                share = gated_clock[0] / clock[0] if clock[0] > 0 else 0.0
                watts = sum(power[register][1] for register in members[gate] if register in power)
                handle.write(f"{gate}\t{unit_of(gate)}\t{enables.get(gate, '-')}\t{len(members[gate])}\t{duty[1]:.4f}\t"
                             f"{share:.4f}\t"
                             f"{watts * 1e3:.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
