#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

from layout_files import ReadError, def_statements, read_outline

NORTH_PREFIXES = ("det_", "m_axi_", "m_axis_")     # the three wide interfaces
ORIENTS_TURNED = ("E", "W", "FE", "FW")
# Each edge is listed in reading order, west to east or north to south.
EDGE_ORDER = (("north", 0, 1), ("west", 1, -1), ("south", 0, 1), ("east", 1, -1))
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
ORIENT = r"(N|S|E|W|FN|FS|FE|FW)(?=[ ;])"
SUPPLY_PORT = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                         r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) " + ORIENT)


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


def placed_box(shape, x, y, orient):
    x1, y1, x2, y2 = shape
    if orient in ORIENTS_TURNED:
        x1, y1, x2, y2 = y1, x1, y2, x2
    return (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))


def built_pins(def_file):
    # Signal pins by name, and every port of the supply pins (the taps) in a list.
    header = []
    pins = {}
    supplies = []
    for section, statement in def_statements(def_file, ["PINS"]):
        if section == "HEADER":
            header.append(statement)
            continue
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        if not direction:
            raise ReadError("pin %s has no direction" % name)
        direction = DIRECTIONS.get(direction.group(1), direction.group(1))
        if "+ SPECIAL" in statement:
            ports = SUPPLY_PORT.findall(statement)
            if not ports or len(ports) != max(statement.count("+ PORT"), 1):
                raise ReadError("cannot read every port of the supply pin %s" % name)
            net = re.search(r"\+ NET (\S+)", statement)
            for port in ports:
                box = placed_box([int(value) for value in port[1:5]], int(port[5]), int(port[6]),
                                 port[7])
                supplies.append({"name": name, "net": net.group(1) if net else name,
                                 "direction": direction, "layer": port[0], "box": box})
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) " + ORIENT, statement)
        if not shape or not place:
            raise ReadError("pin %s has no shape or place" % name)
        pins[name] = {"direction": direction, "layer": shape.group(1),
                      "box": placed_box([int(value) for value in shape.groups()[1:]],
                                        int(place.group(1)), int(place.group(2)), place.group(3))}
    units, die, _ = read_outline(header)
    for pin in list(pins.values()) + supplies:
        pin["box"] = tuple(value / units for value in pin["box"])
    return die, pins, supplies


def edge_of(box, die):
    gaps = {"west": box[0] - die[0], "south": box[1] - die[1],
            "east": die[2] - box[2], "north": die[3] - box[3]}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] < 0.01 else "inside"


def tap_centre(tap):
    box = tap["box"]
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def tap_size(tap):
    box = tap["box"]
    return box[2] - box[0], box[3] - box[1]


def tap_text(tap):
    return "%s tap at (%.3f %.3f) on %s, %.3f x %.3f um" % (
        (tap["net"],) + tap_centre(tap) + (tap["layer"],) + tap_size(tap))


def tap_changes(built, reference):
    # Taps equal to a reference tap in net, layer and box are set aside first. Every reference
    # tap left over is then paired with the nearest built tap of its net, so a moved or
    # resized tap reads as one change rather than as a missing and an extra tap.
    def key(tap):
        return (tap["net"], tap["layer"], tuple(round(value, 4) for value in tap["box"]))

    def distance(first, second):
        return sum(abs(a - b) for a, b in zip(tap_centre(first), tap_centre(second)))

    left = list(built)
    unmatched = []
    for tap in reference:
        match = next((other for other in left if key(other) == key(tap)), None)
        if match:
            left.remove(match)
        else:
            unmatched.append(tap)

    changes = []
    for tap in unmatched:
        same_net = [other for other in left if other["net"] == tap["net"]]
        if not same_net:
            changes.append("%s is missing" % tap_text(tap))
            continue
        match = min(same_net, key=lambda other: distance(other, tap))
        left.remove(match)
        differences = []
        if distance(match, tap) > 1e-6:
            differences.append("moved to (%.3f %.3f)" % tap_centre(match))
        if any(abs(new - old) > 1e-6 for new, old in zip(tap_size(match), tap_size(tap))):
            differences.append("changed size to %.3f x %.3f um" % tap_size(match))
        if match["layer"] != tap["layer"]:
            differences.append("changed layer to %s" % match["layer"])
        changes.append("%s %s" % (tap_text(tap), " and ".join(differences)))
    for tap in left:
        changes.append("%s is extra" % tap_text(tap))
    return changes


def remove_listing(path):
    # A stale listing must not outlive a layout that breaks the order.
    if os.path.exists(path):
        os.remove(path)


def main():
    parser = argparse.ArgumentParser(description="Pin order of a DEF against the fabric's, "
                                     "written out as built.")
    parser.add_argument("--def", dest="def_file", default="build/mtr/final/final.def")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--output", default="build/mtr/views/pin_order.csv")
    parser.add_argument("--supply", action="store_true",
                        help="list the supply taps as well, after the signal pins")
    parser.add_argument("--taps-from", metavar="DEF",
                        help="require the supply taps of this DEF, by net, layer and box")
    parser.add_argument("--taps-per-rail", nargs="+", metavar="EDGE=COUNT",
                        help="require this many TopMetal2 taps of each supply net on each edge")
    args = parser.parse_args()

    try:
        ports = interface_ports(args.interface)
        die, pins, supplies = built_pins(args.def_file)
        if args.taps_from:
            _, _, reference_taps = built_pins(args.taps_from)
            if not reference_taps:
                raise ReadError("the reference DEF %s has no supply taps" % args.taps_from)
    except (ReadError, OSError) as error:
        remove_listing(args.output)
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

    # SUPPLY TAPS
    if args.supply:
        if not supplies:
            faults.append("the DEF has no supply pins")
        for pin in supplies:
            pin["edge"] = edge_of(pin["box"], die)
            if pin["edge"] == "inside":
                faults.append("a %s tap at (%.2f %.2f) is on no edge"
                              % (pin["name"], centre(pin, 0), centre(pin, 1)))

    # TAPS OF THE REFERENCE
    if args.taps_from:
        faults += tap_changes(supplies, reference_taps)

    # TAPS BY EDGE
    wanted_taps = {}
    for item in args.taps_per_rail or []:
        edge, _, count = item.partition("=")
        if edge not in ("north", "south", "east", "west") or not count.isdigit():
            print("FAIL pin order: cannot read tap count %r" % item)
            remove_listing(args.output)
            return 1
        wanted_taps[edge] = int(count)
    if wanted_taps:
        nets = sorted({pin["net"] for pin in supplies})
        if len(nets) < 2:
            faults.append("the DEF has taps of %d supply nets, not a power and a ground net" % len(nets))
        for net in nets:
            on_net = [pin for pin in supplies if pin["net"] == net]
            for pin in on_net:
                if pin["layer"] != "TopMetal2":
                    faults.append("a %s tap at (%.2f %.2f) is on %s, not TopMetal2"
                                  % (net, centre(pin, 0), centre(pin, 1), pin["layer"]))
            for edge in ("north", "south", "east", "west"):
                count = sum(1 for pin in on_net if pin["edge"] == edge)
                if count != wanted_taps.get(edge, 0):
                    faults.append("%s has %d taps on the %s edge, not %d"
                                  % (net, count, edge, wanted_taps.get(edge, 0)))

    print("%d pins: %d north, %d west, %d elsewhere" % (len(pins), len(built_north),
          len(built_west), len(pins) - len(built_north) - len(built_west)))
    print("north, west to east: %s ... %s" % (", ".join(built_north[:3]),
                                             ", ".join(built_north[-3:])))
    for fault in faults[:20]:
        print("  %s" % fault)
    if len(faults) > 20:
        print("  and %d more" % (len(faults) - 20))
    if faults:
        remove_listing(args.output)
        print("FAIL pin order: %d faults, no listing written" % len(faults))
        return 1

    # HAND-OFF
    # The fabric index counts the Ports table's bits, and the taps have none.
    fabric_index = {name: index for index, (name, _) in enumerate(ports)}
    listed = [(name, pin, fabric_index[name]) for name, pin in pins.items()]
    if args.supply:
        listed += [(pin["name"], pin, "") for pin in supplies]
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "index", "port", "direction", "layer", "x_um", "y_um",
                         "width_um", "height_um", "fabric_index"])
        for edge, axis, sense in EDGE_ORDER:
            on_edge = sorted((entry for entry in listed if entry[1]["edge"] == edge),
                             key=lambda entry: sense * centre(entry[1], axis))
            for index, (name, pin, fabric) in enumerate(on_edge):
                box = pin["box"]
                writer.writerow([edge, index, name, pin["direction"], pin["layer"],
                                 "%.3f" % centre(pin, 0), "%.3f" % centre(pin, 1),
                                 "%.3f" % (box[2] - box[0]), "%.3f" % (box[3] - box[1]),
                                 fabric])
    if args.supply:
        print("%d supply taps: %s" % (len(supplies), ", ".join(
            "%s %s" % (pin["name"], pin["edge"]) for pin in supplies)))
    if args.taps_from:
        print("supply taps: all %d as in %s by net, layer and box"
              % (len(reference_taps), args.taps_from))
    if wanted_taps:
        print("supply taps: %s of each net on TopMetal2"
              % ", ".join("%d %s" % (count, edge) for edge, count in sorted(wanted_taps.items())))
    print("PASS pin order: north as the fabric's, the rest west; listing in %s" % args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
