#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

from layout_files import ReadError, def_statements, read_outline

NORTH_PREFIXES = ("det_", "m_axi_", "m_axis_")     # the three wide interfaces
ORIENTS_TURNED = ("E", "W", "FE", "FW")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out"}


def interface_ports(path):
    # Port rows of the interface note's first table, in its order, each bit least
    # significant first.
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^Ports\n-+\n(.*?)^\S[^\n]*\n-+\n", text, re.S | re.M)
    if not section:
        raise ReadError("no Ports section in %s" % path)
    rows = re.findall(r"^   \* - (\S+)\n     - (in|out)\n", section.group(1), re.M)
    if not rows:
        raise ReadError("no port rows in the Ports table of %s" % path)
    ports = []
    for name, direction in rows:
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            ports += [("%s[%d]" % (match.group(1), bit), direction) for bit in range(low, high + 1)]
        elif re.match(r"^\w+$", name):
            ports.append((name, direction))
        else:
            raise ReadError("cannot read the port row '%s'" % name)
    return ports


def built_pins(def_file):
    header = []
    pins = {}
    for section, statement in def_statements(def_file, ["PINS"]):
        if section == "HEADER":
            header.append(statement)
            continue
        if "+ SPECIAL" in statement:
            continue
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not direction or not shape or not place:
            raise ReadError("pin %s has no direction, shape or place" % name)
        x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
        if place.group(3) in ORIENTS_TURNED:
            x1, y1, x2, y2 = y1, x1, y2, x2
        x, y = int(place.group(1)), int(place.group(2))
        pins[name] = {"direction": DIRECTIONS.get(direction.group(1), direction.group(1)),
                      "layer": shape.group(1),
                      "box": (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))}
    units, die, _ = read_outline(header)
    for pin in pins.values():
        pin["box"] = tuple(value / units for value in pin["box"])
    return die, pins


def edge_of(box, die):
    gaps = {"west": box[0] - die[0], "south": box[1] - die[1],
            "east": die[2] - box[2], "north": die[3] - box[3]}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] < 0.01 else "inside"


def main():
    parser = argparse.ArgumentParser(description="Pin order of a DEF against the fabric's, "
                                     "written out as built.")
    parser.add_argument("--def", dest="def_file", default="build/mtr/final/final.def")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--output", default="build/mtr/views/pin_order.csv")
    args = parser.parse_args()

    try:
        ports = interface_ports(args.interface)
        die, pins = built_pins(args.def_file)
    except (ReadError, OSError) as error:
        print("FAIL pin order: %s" % error)
        return 1

    faults = []
    expected = dict(ports)
    for name in sorted(set(expected) - set(pins)):
        faults.append("%s has no pin" % name)
    for name in sorted(set(pins) - set(expected)):
        faults.append("pin %s is no port of the interface" % name)
    for name in sorted(set(pins) & set(expected)):
        if pins[name]["direction"] != expected[name]:
            faults.append("%s is an %s pin, the interface has it %s"
                          % (name, pins[name]["direction"], expected[name]))

    # EDGES
    north = [name for name, _ in ports if name.startswith(NORTH_PREFIXES)]
    for name, pin in pins.items():
        pin["edge"] = edge_of(pin["box"], die)
        wanted = "north" if name in north else "west"
        if pin["edge"] != wanted:
            faults.append("%s is on the %s edge, not the %s" % (name, pin["edge"], wanted))

    # ORDER
    def centre(pin, axis):
        return (pin["box"][axis] + pin["box"][axis + 2]) / 2

    built_north = sorted((name for name in pins if pins[name]["edge"] == "north"),
                         key=lambda name: centre(pins[name], 0))
    if built_north != [name for name in north if name in pins]:
        for index, (built, wanted) in enumerate(zip(built_north, north)):
            if built != wanted:
                faults.append("north pin %d west to east is %s, the fabric wants %s"
                              % (index, built, wanted))
                break
    built_west = sorted((name for name in pins if pins[name]["edge"] == "west"),
                        key=lambda name: -centre(pins[name], 1))

    print("%d pins: %d north, %d west, %d elsewhere" % (len(pins), len(built_north),
          len(built_west), len(pins) - len(built_north) - len(built_west)))
    print("north, west to east: %s ... %s" % (", ".join(built_north[:3]),
                                             ", ".join(built_north[-3:])))
    for fault in faults[:20]:
        print("  %s" % fault)
    if len(faults) > 20:
        print("  and %d more" % (len(faults) - 20))
    if faults:
        # A stale listing must not outlive a layout that breaks the order.
        if os.path.exists(args.output):
            os.remove(args.output)
        print("FAIL pin order: %d faults, no listing written" % len(faults))
        return 1

    # HAND-OFF
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "index", "port", "direction", "layer", "x_um", "y_um"])
        for edge, names in (("north", built_north), ("west", built_west)):
            for index, name in enumerate(names):
                pin = pins[name]
                writer.writerow([edge, index, name, pin["direction"], pin["layer"],
                                 "%.3f" % centre(pin, 0), "%.3f" % centre(pin, 1)])
    print("PASS pin order: north as the fabric's, the rest west; listing in %s" % args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
