#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);")


class NetlistError(Exception):
    pass


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_liberty(paths):
    # Output pins, and the cells that hold state, by cell name
    outputs, sequential = {}, set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2).split("[")[0]
                    continue
                if cell and re.match(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
                match = re.match(r"^\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs, sequential


def read_netlist(path):
    instances = {}
    ports = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = PORT.match(line)
            if match and current is None:
                direction, width = match.group(1), match.group(2)
                name = unescape(match.group(5))
                if width:
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports["%s[%d]" % (name, bit)] = direction
                else:
                    ports[name] = direction
                continue
            if re.match(r"^\s*assign\b", line):
                raise NetlistError("%s: assign statements are not handled: %s" % (path, line.strip()))
            match = INSTANCE.match(line)
            if match and not line.lstrip().startswith(("module", "input", "output", "wire")):
                current = (match.group(1), unescape(match.group(2)))
                instances[current[1]] = (current[0], {})
                continue
            match = CONNECTION.match(line)
            if match and current is not None:
                pin, net = match.group(1), match.group(2).strip()
                if net.startswith("{"):
                    bits = [unescape(bit.strip()) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        instances[current[1]][1]["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                else:
                    instances[current[1]][1][pin] = unescape(net) if net else None
                continue
            if line.strip() == ");":
                current = None
    return instances, ports


def matches(pattern, name):
    # Only * is a wildcard, so bus brackets match as written.
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def register_name(instance):
    return instance.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    outputs, sequential = read_liberty(arguments.liberty)
    instances, ports = read_netlist(arguments.netlist)
    unknown = sorted({master for master, _ in instances.values() if master not in outputs})
    if unknown:
        raise NetlistError("cells without a Liberty view: %s" % " ".join(unknown))

    # DRIVERS
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net and pin.split("[")[0] in outputs[master]:
                if net in drivers:
                    raise NetlistError("net %s has two drivers" % net)
                drivers[net] = (name, pin)

    # CHANGED REGISTERS
    patterns = []
    with open(arguments.registers) as handle:
        for line in handle:
            text = line.split("#")[0].split()
            if text:
                patterns.append(text[0])
    registers = [name for name, (master, _) in instances.items() if master in sequential]
    changed = []
    for pattern in patterns:
        found = [name for name in registers if matches(pattern, register_name(name))]
        if not found:
            raise NetlistError("no register matches %s" % pattern)
        changed += found

    # CONES
    # Each changed register's D input is traced back to registers, macros, clock gates
    # and ports, which stay as they are in the database.
    cone, leaves, sinks = {}, {}, []
    queue = deque()
    for name in sorted(set(changed)):
        net = instances[name][1].get("D")
        if net is None:
            raise NetlistError("register %s has no D input" % name)
        sinks.append((name, "D", net))
        queue.append(net)
    while queue:
        net = queue.popleft()
        if net in leaves:
            continue
        if re.match(r"^1'b[01]$", net):
            raise NetlistError("constant %s on a cone input; tie cells are expected" % net)
        if net not in drivers:
            if ports.get(net) == "input":
                leaves[net] = ("port", net, "")
                continue
            raise NetlistError("net %s has no driver" % net)
        name, pin = drivers[net]
        master, pins = instances[name]
        if master in sequential or master.startswith("RM_"):
            leaves[net] = ("pin", name, pin)
            continue
        if name in cone:
            continue
        cone[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if input_pin.split("[")[0] not in outputs[master] and input_net:
                queue.append(input_net)

    # DATA FOR THE ECO STAGE
    def tcl(text):
        return "{%s}" % text

    with open(arguments.output, "w") as handle:
        handle.write("# Generated by flow/eco_cones.py from %s\n" % arguments.netlist)
        handle.write("set eco_cells {\n")
        for name in sorted(cone):
            master, pins = cone[name]
            connections = " ".join("%s %s" % (pin, tcl(net)) for pin, net in sorted(pins.items()) if net)
            handle.write("  {%s %s {%s}}\n" % (tcl(name), master, connections))
        handle.write("}\nset eco_leaves {\n")
        for net in sorted(leaves):
            kind, name, pin = leaves[net]
            handle.write("  {%s %s %s %s}\n" % (tcl(net), kind, tcl(name), pin or "{}"))
        handle.write("}\nset eco_sinks {\n")
        for name, pin, net in sinks:
            handle.write("  {%s %s %s}\n" % (tcl(name), pin, tcl(net)))
        handle.write("}\n")

    print("changed registers %d, cone cells %d, cone inputs %d" % (len(set(changed)), len(cone), len(leaves)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print("eco_cones: %s" % error, file=sys.stderr)
        sys.exit(1)
