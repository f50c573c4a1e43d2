#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

from layout_files import ReadError, def_statements, flow_settings, read_outline

TILE = 20.0          # um, bucket size of the shape index
SLACK = 0.005        # um, the manufacturing grid
VIA_REACH = 10.0     # um, from a via's nodes to its array


# TECHNOLOGY
def read_technology(path):
    layers = []
    limits = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer:
                layers.append((layer, words[1].rstrip(";")))
            elif words[0] == "DCCURRENTDENSITY" and layer:
                if words[1] != "AVERAGE":
                    raise ReadError("%s gives a %s current density, not an average"
                                    % (layer, words[1]))
                limits[layer] = float(words[2])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    # Each cut layer joins the routing layers next to it.
    cuts = {}
    for index, (name, kind) in enumerate(layers):
        if kind == "CUT" and 0 < index < len(layers) - 1:
            below, above = layers[index - 1], layers[index + 1]
            if below[1] == "ROUTING" and above[1] == "ROUTING":
                cuts[(below[0], above[0])] = name
    return limits, cuts


def supply_shapes(path, pins):
    # Supply pin shapes of every macro of a LEF, by master.
    masters = {}
    master = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "shapes": [], "block": False}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and words[1].startswith("BLOCK"):
                master["block"] = True
            elif words[0] == "SIZE" and master["size"] is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1] if words[1] in pins else None
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer:
                master["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    return masters


def place_box(box, origin, size, orient):
    x1, y1, x2, y2 = box
    width, height = size
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient not in ("N", "FS", "S", "FN"):
        raise ReadError("orientation %s is not handled" % orient)
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


# SHAPE INDEX
class Index:
    def __init__(self):
        self.tiles = defaultdict(list)

    def add(self, layer, box, item):
        for tx in range(int((box[0] - SLACK) // TILE), int((box[2] + SLACK) // TILE) + 1):
            for ty in range(int((box[1] - SLACK) // TILE), int((box[3] + SLACK) // TILE) + 1):
                self.tiles[(layer, tx, ty)].append((box, item))

    def nearest(self, layer, points, radius):
        # The item whose box lies nearest to all the points together, within the radius.
        best = None
        for x, y in points:
            for tx in range(int((x - radius) // TILE), int((x + radius) // TILE) + 1):
                for ty in range(int((y - radius) // TILE), int((y + radius) // TILE) + 1):
                    for box, item in self.tiles.get((layer, tx, ty), []):
                        distance = sum(max(box[0] - px, 0, px - box[2]) +
                                       max(box[1] - py, 0, py - box[3]) for px, py in points)
                        if distance <= radius and (best is None or distance < best[0]):
                            best = (distance, box, item)
        return best

    def find(self, layer, x, y):
        found = []
        for box, item in self.tiles.get((layer, int(x // TILE), int(y // TILE)), []):
            if box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK:
                found.append((box, item))
        return found


# LAYOUT
def read_supply(def_file, net, lefs):
    # Shapes of a supply net: its special wires and pins, the supply pins of every placed
    # cell and macro, and its via arrays with their cut counts.
    header = []
    vias = {}
    wires = []
    placed_vias = []
    pin_boxes = []
    components = []
    pin_names = set()
    for section, statement in def_statements(def_file, ["VIAS", "COMPONENTS", "PINS",
                                                        "SPECIALNETS"]):
        if section == "HEADER":
            header.append(statement)
        elif section == "VIAS":
            name = statement.split()[1]
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", statement)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", statement)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
            enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement)
            if not (layers and cut and spacing and enclosure) or "+ ORIGIN" in statement \
                    or "+ OFFSET" in statement:
                raise ReadError("via %s is not a plain centred cut array" % name)
            vias[name] = {"layers": layers.groups(), "cut_layer": layers.group(2),
                          "enclosures": [int(value) for value in enclosure.groups()],
                          "cut": [int(value) for value in cut.groups()],
                          "spacing": [int(value) for value in spacing.groups()],
                          "rows": int(rowcol.group(1)) if rowcol else 1,
                          "columns": int(rowcol.group(2)) if rowcol else 1,
                          "enclosure": max(int(value) for value in enclosure.groups())}
        elif section == "COMPONENTS":
            words = statement.split()
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not place:
                raise ReadError("%s is not placed" % words[1])
            components.append((words[2], int(place.group(1)), int(place.group(2)),
                               place.group(3)))
        elif section == "PINS":
            if statement.split()[1] != net or "+ SPECIAL" not in statement:
                continue
            for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                                    r"\s*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                                    statement):
                if port.group(8) != "N":
                    raise ReadError("supply pin %s is turned %s" % (net, port.group(8)))
                x1, y1, x2, y2, x, y = (int(port.group(i)) for i in range(2, 8))
                pin_boxes.append((port.group(1), (x + x1, y + y1, x + x2, y + y2)))
        elif section == "SPECIALNETS":
            if statement.split()[1] != net:
                continue
            parts = re.split(r"\+ ROUTED |\bNEW ", statement)
            pin_names.update(re.findall(r"\( \* (\S+) \)", parts[0]))
            for part in parts[1:]:
                words = part.split()
                layer, width = words[0], int(words[1])
                points = re.findall(r"\( (\S+) (\S+) \)", part)
                tail = part.split(")")[-1].split()
                if tail and tail[0] in vias:
                    placed_vias.append((tail[0], int(points[-1][0]), int(points[-1][1])))
                    continue
                if len(points) != 2 or width == 0:
                    raise ReadError("cannot read the %s wire '%s'" % (net, part.strip()[:80]))
                (x1, y1), (x2, y2) = points
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                half = width / 2
                if y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                elif x1 == x2:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                else:
                    raise ReadError("a diagonal %s wire on %s" % (net, layer))
                wires.append((layer, box))
    units, _, _ = read_outline(header)
    if not wires or not pin_names:
        raise ReadError("the DEF has no wires or no connected pins on %s" % net)

    index = Index()
    for layer, box in wires + pin_boxes:
        micron = tuple(value / units for value in box)
        index.add(layer, micron, micron)
    # Macro supply pins take current across the macro, and count as the grid. A standard
    # cell's own pins only feed that cell, so they are left to the cell library.
    masters = {}
    for lef in lefs:
        masters.update(supply_shapes(lef, pin_names))
    cells = Index()
    for master, x, y, orient in components:
        if master not in masters:
            raise ReadError("no LEF describes %s" % master)
        size = masters[master]["size"]
        origin = (x / units, y / units)
        if masters[master]["block"]:
            for layer, box in masters[master]["shapes"]:
                placed = place_box(box, origin, size, orient)
                index.add(layer, placed, placed)
        else:
            # The cell's supply pins reach half a rail past its outline.
            boxes = [(0.0, 0.0) + size] + [box for _, box in masters[master]["shapes"]]
            reach = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                     max(box[2] for box in boxes), max(box[3] for box in boxes))
            cells.add("cell", place_box(reach, origin, size, orient), master)
    via_index = Index()
    for name, x, y in placed_vias:
        via = vias[name]
        width = via["columns"] * via["cut"][0] + (via["columns"] - 1) * via["spacing"][0]
        height = via["rows"] * via["cut"][1] + (via["rows"] - 1) * via["spacing"][1]
        reach = via["enclosure"]
        box = ((x - width / 2 - reach) / units, (y - height / 2 - reach) / units,
               (x + width / 2 + reach) / units, (y + height / 2 + reach) / units)
        via_index.add(via["cut_layer"], box, (name, x / units, y / units,
                                              via["rows"] * via["columns"]))
        # The array's own metal above and below its cuts.
        bottom_x, bottom_y, top_x, top_y = via["enclosures"]
        for layer, reach_x, reach_y in ((via["layers"][0], bottom_x, bottom_y),
                                        (via["layers"][2], top_x, top_y)):
            metal = ((x - width / 2 - reach_x) / units, (y - height / 2 - reach_y) / units,
                     (x + width / 2 + reach_x) / units, (y + height / 2 + reach_y) / units)
            index.add(layer, metal, metal)
    return index, via_index, cells


# CURRENTS
# The worst item of each layer is (density, mA, width in um or cuts, x, y), the density in
# mA per um or per cut.
def judge(current_file, index, via_index, cells, cuts, limits, scale):
    worst = {}
    via_current = defaultdict(float)
    unmatched = []
    in_cells = 0
    rows = 0
    with open(current_file) as handle:
        reader = csv.reader(handle)
        heading = next(reader, None)
        if heading is None or len(heading) != 7 or heading[-1].strip() != "Current":
            raise ReadError("%s does not start with the seven columns of a current file"
                            % current_file)
        for row in reader:
            if len(row) != 7:
                raise ReadError("line %d of %s has %d fields" % (rows + 2, current_file, len(row)))
            layer0, layer1 = row[0], row[3]
            try:
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                amps = abs(float(row[6])) * scale
            except ValueError as error:
                raise ReadError("cannot read line %d of %s (%s)" % (rows + 2, current_file, error))
            rows += 1
            if layer0 != layer1:
                pair = (layer0, layer1) if (layer0, layer1) in cuts else (layer1, layer0)
                if pair not in cuts:
                    raise ReadError("no cut layer joins %s and %s" % (layer0, layer1))
                cut = cuts[pair]
                # The grid's nodes on either side may lie on the wires a few microns off
                # the array, at the next node of each wire.
                found = via_index.nearest(cut, [(x0, y0), (x1, y1)], VIA_REACH)
                if not found:
                    unmatched.append("%s at (%.2f %.2f)" % (cut, x0, y0))
                    continue
                via_current[(cut, found[2])] += amps
                continue
            found = [box for box, _ in index.find(layer0, (x0 + x1) / 2, (y0 + y1) / 2)
                     if box[0] - SLACK <= min(x0, x1) and max(x0, x1) <= box[2] + SLACK
                     and box[1] - SLACK <= min(y0, y1) and max(y0, y1) <= box[3] + SLACK]
            if not found:
                if cells.find("cell", (x0 + x1) / 2, (y0 + y1) / 2):
                    in_cells += 1
                else:
                    unmatched.append("%s (%.2f %.2f) to (%.2f %.2f)" % (layer0, x0, y0, x1, y1))
                continue
            # Overlapping shapes carry the current together, so the widest one counts.
            if y0 == y1 and x0 != x1:
                width = max(box[3] - box[1] for box in found)
            elif x0 == x1 and y0 != y1:
                width = max(box[2] - box[0] for box in found)
            else:
                width = max(min(box[2] - box[0], box[3] - box[1]) for box in found)
            density = 1000.0 * amps / width
            if layer0 not in worst or density > worst[layer0][0]:
                worst[layer0] = (density, 1000.0 * amps, width, (x0 + x1) / 2, (y0 + y1) / 2)
    # A via array shares its current evenly among its cuts.
    for (cut, (name, x, y, count)), amps in via_current.items():
        density = 1000.0 * amps / count
        if cut not in worst or density > worst[cut][0]:
            worst[cut] = (density, 1000.0 * amps, count, x, y)
    return rows, in_cells, worst, unmatched


def describe(item, is_cut):
    _, current, size, x, y = item
    if is_cut:
        return "%.3f mA over %d cuts at (%.2f %.2f)" % (current, size, x, y)
    return "%.3f mA over %.2f um at (%.2f %.2f)" % (current, size, x, y)


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply grid from "
                                     "the sign-off current files.")
    parser.add_argument("--run", default="build/signoff/mtr",
                        help="a whole sign-off run, with its current files and layout copy")
    parser.add_argument("--def", dest="def_file",
                        help="the layout of that run, by default its own copy")
    parser.add_argument("--tech-lef", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the workload's")
    parser.add_argument("--fraction", type=float, default=0.70, help="share of the LEF limit")
    args = parser.parse_args()

    # The current files must be read against the very layout that gave them.
    def_file = args.def_file or os.path.join(args.run, "layout", "final.def")
    over = 0
    unread = 0
    try:
        settings = flow_settings(["power_net", "ground_net", "cell_lef", "macro_lef"],
                                 args.config)
        limits, cuts = read_technology(args.tech_lef)
        for net in (settings["power_net"], settings["ground_net"]):
            current_file = os.path.join(args.run, "ir", "%s.current.csv" % net)
            if not os.path.isfile(current_file):
                raise ReadError("no current file %s" % current_file)
            index, via_index, cells = read_supply(def_file, net, [settings["cell_lef"],
                                                                       settings["macro_lef"]])
            rows, in_cells, worst, unmatched = judge(current_file, index, via_index, cells, cuts,
                                                     limits, args.scale)
            print("%s: %d resistors at %.2f times the workload's current, %d of them inside "
                  "standard cells and not judged" % (net, rows, args.scale, in_cells))
            print("  %-10s %10s %9s  %s" % ("layer", "density", "limit", "worst"))
            order = list(limits)
            for layer in sorted(worst, key=lambda name: order.index(name) if name in order
                                else len(order)):
                density = worst[layer][0]
                where = describe(worst[layer], layer in cuts.values())
                if layer not in limits:
                    print("  %-10s the LEF gives no limit" % layer)
                    unread += 1
                    continue
                limit = args.fraction * limits[layer]
                unit = "mA/cut" if layer in cuts.values() else "mA/um"
                above = density > limit
                over += above
                print("  %-10s %10.4f %9.3f  %s %s%s" % (layer, density, limit, unit, where,
                                                         "  OVER" if above else ""))
            if unmatched:
                unread += len(unmatched)
                print("  %d resistors lie on no shape of the DEF, such as %s"
                      % (len(unmatched), unmatched[0]))
    except (ReadError, OSError, ValueError) as error:
        print("FAIL current density: %s" % error)
        return 1
    if over or unread:
        print("FAIL current density: %d layers or vias over %.0f%% of the LEF limit, %d items "
              "unread" % (over, 100 * args.fraction, unread))
        return 1
    print("PASS current density: every layer and via within %.0f%% of the LEF limit"
          % (100 * args.fraction))
    return 0


if __name__ == "__main__":
    sys.exit(main())
