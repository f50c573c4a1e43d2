#!/usr/bin/env python3
import argparse
import bisect
import csv
import math
import os
import re
import sys

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "input": "in",
              "output": "out", "inout": "inout", "in": "in", "out": "out"}
SUPPLY_USES = ("POWER", "GROUND")
POSITION_TOLERANCE = 0.01                # um, LEF against the as-built listing
SETUP_KINDS = ("setup", "recovery", "output setup")
HOLD_KINDS = ("hold", "removal", "output hold")
ROWS_SHOWN = 25
# The constraints' on-chip variation. The model's tree comes from the router's extraction and
# sign-off's from its own, so they may part by that much.
LATENCY_MARGIN = 0.05


class ReadError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise ReadError("missing file %s" % path)
    return path


def tsv_rows(path, fields):
    rows = []
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != fields or not parts[0]:
                raise ReadError("%s:%d: cannot read '%s'" % (path, number, line.strip()[:120]))
            rows.append(parts)
    if not rows:
        raise ReadError("%s is empty" % path)
    return rows


def number(text, where):
    if text == "INF":
        return None
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise ReadError("%s: '%s' is no number" % (where, text))
    # The timer gives an unconstrained pin a huge slack instead of INF.
    return None if abs(value) > 1e20 or math.isnan(value) else value


# LIBERTY
# Enough of the format for the block's model: groups, simple and complex attributes.
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+',
                           re.S)


def liberty_tokens(path):
    with open(need_file(path)) as handle:
        text = handle.read()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ReadError("%s:%d: cannot read the Liberty text" % (path, line))
        token = match.group(0)
        position = match.end()
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        tokens.append((token.strip('"') if token.startswith('"') else token,
                       text.count("\n", 0, match.start()) + 1))
    return tokens


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    tokens = liberty_tokens(path)
    index = 0

    def fail(message):
        line = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        raise ReadError("%s:%d: %s" % (path, line, message))

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            fail("unexpected end of file")
        token = tokens[index][0]
        if expected is not None and token != expected:
            fail("'%s' where '%s' belongs" % (token, expected))
        index += 1
        return token

    def arguments():
        values = []
        take("(")
        while tokens[index][0] != ")":
            values.append(take())
            if tokens[index][0] == ",":
                take(",")
        take(")")
        return values

    def statement(parent):
        name = take()
        if tokens[index][0] == ":":
            take(":")
            parts = [take()]
            while tokens[index][0] not in (";", "}"):
                parts.append(take())
            if tokens[index][0] == ";":
                take(";")
            parent.attributes[name] = " ".join(parts)
            return
        values = arguments()
        if tokens[index][0] == "{":
            take("{")
            group = Group(name, values)
            while tokens[index][0] != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
            return
        if tokens[index][0] == ";":
            take(";")
        parent.attributes.setdefault(name, []).append(values)

    top = Group("file", [])
    while index < len(tokens):
        statement(top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ReadError("%s holds %d libraries, not one" % (path, len(libraries)))
    return libraries[0]


def table_of(library, group):
    values = [float(value) for row in group.attributes.get("values", [[]])[0]
              for value in row.split(",")]
    index = group.attributes.get("index_1")
    if index is None:
        templates = {template.names[0]: template for template in library.children("lu_table_template")}
        if group.names[0] not in templates:
            raise ReadError("table template %s is not in the library" % group.names[0])
        index = templates[group.names[0]].attributes.get("index_1")
    if index is None:
        raise ReadError("table %s has no index_1" % group.names[0])
    slews = [float(value) for value in index[0][0].split(",")]
    if len(slews) != len(values):
        raise ReadError("table %s is not one-dimensional" % group.names[0])
    return slews, values


def lookup(table, slew):
    slews, values = table
    if len(slews) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(slews, slew) - 1, 0), len(slews) - 2)
    low, high = slews[at], slews[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (slew - low) / (high - low)


def clock_tree_latency(library, cell_name, clock, slew):
    # The model's rising-edge latency from the clock pin to its registers, at the pin's slew.
    cells = [cell for cell in library.children("cell") if cell.names == [cell_name]]
    if len(cells) != 1:
        raise ReadError("the library holds no single cell %s" % cell_name)
    pins = [pin for pin in cells[0].children("pin") if pin.names == [clock]]
    if len(pins) != 1:
        raise ReadError("%s has no single pin %s" % (cell_name, clock))
    found = {}
    for timing in pins[0].children("timing"):
        kind = timing.attributes.get("timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            rises = timing.children("cell_rise")
            if len(rises) != 1:
                raise ReadError("%s of %s has no single cell_rise" % (kind, clock))
            found[kind[:3]] = lookup(table_of(library, rises[0]), slew)
    if set(found) != {"min", "max"}:
        raise ReadError("%s of %s carries no min and max clock tree path" % (cell_name, clock))
    return found["min"], found["max"]


# NETLIST AND LISTINGS
def netlist_ports(path, module):
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;\s*$")
    ports = {}
    inside = False
    header = ""
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            if not inside:
                if re.match(r"^\s*module\s+%s\b" % re.escape(module), line):
                    inside = True
                    header = line
                continue
            if ";" not in header:
                header += line
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            if not re.match(r"^\s*(input|output|inout)\b", line):
                continue
            match = declaration.match(line)
            if not match:
                raise ReadError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
            kind, high, low, name = match.groups()
            if high is None:
                ports[name] = DIRECTIONS[kind]
                continue
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports["%s[%d]" % (name, bit)] = DIRECTIONS[kind]
    if not inside:
        raise ReadError("%s has no module %s" % (path, module))
    listed = re.findall(r"[\w$]+", header.split("(", 1)[1].split(")", 1)[0])
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if set(listed) != declared:
        raise ReadError("%s: the port list of %s and its declarations differ" % (path, module))
    return ports


def pin_order(path, supplies):
    pins = {}
    with open(need_file(path), newline="") as handle:
        reader = csv.DictReader(handle)
        missing = {"port", "direction", "layer", "x_um", "y_um"} - set(reader.fieldnames or [])
        if missing:
            raise ReadError("%s lacks the columns %s" % (path, ", ".join(sorted(missing))))
        for row in reader:
            where = "%s:%d" % (path, reader.line_num)
            if None in row or any(row[key] in (None, "") for key in ("port", "direction", "layer")):
                raise ReadError("%s: cannot read the row" % where)
            if row["port"] in supplies:
                continue
            if row["direction"] not in DIRECTIONS or row["port"] in pins:
                raise ReadError("%s: cannot read the row of %s" % (where, row["port"]))
            x, y = number(row["x_um"], where), number(row["y_um"], where)
            if x is None or y is None:
                raise ReadError("%s: %s has no position" % (where, row["port"]))
            pins[row["port"]] = (DIRECTIONS[row["direction"]], row["layer"], x, y)
    if not pins:
        raise ReadError("%s lists no pins" % path)
    return pins


def signoff_timing(path):
    # Worst setup and hold slack of each port with the far end of its path, the list of
    # ports, the register clock arrivals and the reference pins of the port budgets.
    slack = {}
    ports = {}
    sinks = {}
    references = {}
    with open(need_file(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            parts = line.rstrip("\n").split("\t")
            kind = parts[0]
            where = "%s:%d" % (path, line_number)
            try:
                if kind == "slack":
                    _, _, check, _, value, endpoint, startpoint = parts
                    if check in SETUP_KINDS:
                        side = "setup"
                    elif check in HOLD_KINDS:
                        side = "hold"
                    else:
                        raise ValueError
                    port = endpoint if check.startswith("output") else startpoint
                    if "/" in port:
                        continue
                    value = float(value)
                    key = (port, side)
                    far = startpoint if port == endpoint else endpoint
                    if key not in slack or value < slack[key][0]:
                        slack[key] = (value, far)
                elif kind == "port":
                    ports[parts[1]] = DIRECTIONS[parts[2]]
                elif kind == "sink":
                    _, clock, pin, arrival = parts
                    sinks.setdefault(clock, {})[pin] = float(arrival)
                elif kind == "reference":
                    _, clock, pin, arrival = parts
                    references[clock] = (pin, float(arrival))
                elif not kind:
                    raise ValueError
            except (ValueError, KeyError, IndexError):
                raise ReadError("%s: cannot read '%s'" % (where, line.strip()[:120]))
    for name, found in (("slack", slack), ("port", ports), ("sink", sinks), ("reference", references)):
        if not found:
            raise ReadError("%s has no %s lines" % (path, name))
    return slack, ports, sinks, references


def corner_folder(run, corner):
    base = os.path.join(run, "timing", "func")
    if not os.path.isdir(base):
        raise ReadError("missing folder %s" % base)
    found = sorted(name for name in os.listdir(base) if name.split("_")[0] == corner)
    if len(found) != 1:
        raise ReadError("no single %s corner in %s" % (corner, base))
    return os.path.join(base, found[0])


def show(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def value_text(value):
    return "-" if value is None else "%.3f" % value


# PINS
def compare_pins(lef, timer, netlist, built):
    sources = (("LEF", lef), ("Liberty", timer), ("mtr.v", netlist), ("pin_order.csv", built))
    names = sorted(set().union(*[set(pins) for _, pins in sources]))
    faults = []
    rows = []
    for name in names:
        directions = [pins[name][0] if name in pins else "-" for _, pins in sources]
        problems = []
        missing = [label for (label, pins) in sources if name not in pins]
        if missing:
            problems.append("not in " + ", ".join(missing))
        if len({direction for direction in directions if direction != "-"}) > 1:
            problems.append("directions differ")
        offset = "-"
        if name in lef and name in built:
            offset = math.hypot(lef[name][2] - built[name][2], lef[name][3] - built[name][3])
            if lef[name][1] != built[name][1]:
                problems.append("layer %s against %s" % (lef[name][1], built[name][1]))
            if offset > POSITION_TOLERANCE:
                problems.append("moved %.3f um" % offset)
            offset = "%.3f" % offset
        if problems:
            faults.append(name)
            rows.append([name] + directions + [offset, "; ".join(problems)])
    print("Pins")
    show([[label, len(pins), sum(1 for pin in pins.values() if pin[0] == "in"),
           sum(1 for pin in pins.values() if pin[0] == "out")] for label, pins in sources],
         ["source", "pins", "in", "out"])
    if rows:
        print()
        show(rows[:ROWS_SHOWN], ["pin", "LEF", "Liberty", "mtr.v", "csv", "LEF-csv um", "fault"])
        if len(rows) > ROWS_SHOWN:
            print("  and %d more" % (len(rows) - ROWS_SHOWN))
    largest = max((math.hypot(lef[name][2] - built[name][2], lef[name][3] - built[name][3])
                   for name in set(lef) & set(built)), default=0.0)
    if faults:
        print("FAIL pins: %d of %d disagree" % (len(faults), len(names)))
        return False
    print("PASS pins: %d the same in all four, LEF within %.3f um of the listing"
          % (len(names), largest))
    return True


# PORT SLACK
def clock_arrival(pin, sinks):
    # Sign-off's arrival at the clock pin of the register that ends a path.
    register = pin.rsplit("/", 1)[0] + "/CLK"
    for pins in sinks.values():
        if register in pins:
            return pins[register]
    return None


def compare_slack(corner, parent, timer, clocks, signoff, signoff_ports, references, sinks,
                  pin_arrivals, table):
    rows = []
    faults = []
    for port in sorted(set(parent) | set(signoff_ports)):
        if port in clocks:
            continue
        if port not in parent or port not in signoff_ports:
            faults.append(("missing from the %s" % ("parent" if port not in parent
                                                    else "sign-off port list"), port))
            continue
        direction, clock = timer.get(port, (parent[port][2], None))
        asynchronous = direction == "in" and (port, "hold") not in signoff \
            and (port, "setup") in signoff
        row = [port, direction, clock or "-"]
        for side, index in (("setup", 0), ("hold", 1)):
            mine = parent[port][index]
            theirs, far = signoff.get((port, side), (None, None))
            difference = None if mine is None or theirs is None else mine - theirs
            # The parent counts the budgets from the clock edge at its port and sign-off
            # from the block's reference register, so an input gains that register's arrival
            # on setup and loses it on hold, and an output does the opposite. A crossing
            # bound ignores clock latency in sign-off, but the model holds the capture
            # latency inside the pin's arc.
            latency = None
            if asynchronous and far is not None and clock in pin_arrivals:
                arrival = clock_arrival(far, sinks)
                if arrival is not None:
                    latency = arrival - pin_arrivals[clock]
            elif clock in references:
                latency = references[clock][1] if (direction == "in") == (side == "setup") \
                    else -references[clock][1]
            rest = None if difference is None or latency is None else difference - latency
            row += [mine, theirs, difference, rest]
            if (mine is None) != (theirs is None):
                faults.append(("%s timed only in %s" % (side, "sign-off" if mine is None
                                                        else "the parent"), port))
            elif mine is not None and (mine < 0) != (theirs < 0):
                faults.append(("%s %s in the parent and %s in sign-off"
                               % (side, "fails" if mine < 0 else "meets",
                                  "fails" if theirs < 0 else "meets"), port))
        rows.append(row)

    header = ["port", "dir", "clock", "setup", "sign-off", "diff", "rest",
              "hold", "sign-off", "diff", "rest"]
    with open(table, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(cell if isinstance(cell, str) else value_text(cell)
                                   for cell in row) + "\n")

    # A bus is shown by the worst bit of each column, split by clock.
    groups = {}
    for row in rows:
        groups.setdefault((re.sub(r"\[\d+\]$", "", row[0]), row[1], row[2]), []).append(row)
    shown = []
    for (name, direction, clock), members in groups.items():
        label = members[0][0] if len(members) == 1 else "%s[*] x%d" % (name, len(members))
        line = [label, direction, clock]
        for column in range(3, 11):
            values = [member[column] for member in members if member[column] is not None]
            if not values:
                line.append("-")
            elif column in (5, 6, 9, 10):
                line.append(value_text(max(values, key=abs)))
            else:
                line.append(value_text(min(values)))
        shown.append(line)
    print("Port slack at %s, ns: parent, sign-off, parent less sign-off, and the rest after "
          "the clock arrival that only one of them counts" % corner)
    show(shown, header)
    for clock, (pin, arrival) in sorted(references.items()):
        print("  reference arrival of %s in sign-off: %.3f ns at %s" % (clock, arrival, pin))
    for side, column in (("setup", 5), ("hold", 9)):
        ranked = sorted((row for row in rows if row[column] is not None),
                        key=lambda row: -abs(row[column]))[:3]
        print("  largest %s differences: %s" % (side, ", ".join(
            "%s %+.3f (rest %s)" % (row[0], row[column], value_text(row[column + 1]))
            for row in ranked)))
        ranked = sorted((row for row in rows if row[column + 1] is not None),
                        key=lambda row: -abs(row[column + 1]))[:3]
        print("  largest %s rests: %s" % (side, ", ".join(
            "%s %+.3f" % (row[0], row[column + 1]) for row in ranked)))
    print("  per-port table in %s" % table)
    kinds = {}
    for kind, port in faults:
        kinds.setdefault(kind, {}).setdefault(re.sub(r"\[\d+\]$", "[*]", port), []).append(port)
    for kind, ports in sorted(kinds.items()):
        print("  %s: %s" % (kind, ", ".join(
            names[0] if len(names) == 1 else "%s x%d" % (label, len(names))
            for label, names in sorted(ports.items()))))
    if faults:
        print("FAIL port slack %s: %d disagreements with sign-off over %d ports"
              % (corner, len(faults), len(rows)))
        return False
    print("PASS port slack %s: %d ports timed alike and meet or fail alike"
          % (corner, len(rows)))
    return True


# CLOCK LATENCY
def compare_latency(corner, library, cell, arrivals, sinks):
    rows = []
    faults = []
    for clock, (arrival, slew) in sorted(arrivals.items()):
        if clock not in sinks:
            raise ReadError("sign-off lists no register sinks of %s" % clock)
        low, high = clock_tree_latency(library, cell, clock, slew)
        values = list(sinks[clock].values())
        mean = sum(values) / len(values)
        model_low, model_high = arrival + low, arrival + high
        margin = LATENCY_MARGIN * mean
        middle = (model_low + model_high) / 2
        rows.append([clock, "%.3f" % slew, "%.3f" % arrival, "%.3f" % low, "%.3f" % high,
                     "%.3f" % min(values), "%.3f" % mean, "%.3f" % max(values),
                     "%+.3f" % (middle - mean), "%+.3f" % (model_high - max(values))])
        if not model_low - margin <= mean <= model_high + margin:
            faults.append("%s: sign-off's mean %.3f ns is more than %.3f ns outside the "
                          "model's %.3f to %.3f ns" % (clock, mean, margin, model_low, model_high))
    print("Clock latency at %s, ns (model: pin arrival plus tree path at the pin's slew; "
          "sign-off: register sinks)" % corner)
    show(rows, ["clock", "slew", "at pin", "tree min", "tree max", "sink min", "sink mean",
                "sink max", "mid-mean", "max-max"])
    for fault in faults:
        print("  %s" % fault)
    if faults:
        print("FAIL clock latency %s: %d clocks" % (corner, len(faults)))
        return False
    print("PASS clock latency %s: sign-off's mean arrival lies within the model's tree, "
          "give or take %.0f%%" % (corner, 100 * LATENCY_MARGIN))
    return True


def main():
    parser = argparse.ArgumentParser(description="The hand-off views read back by a parent, "
                                     "against each other and against sign-off.")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--readback", required=True, help="folder of the parent's listings")
    parser.add_argument("--corner", action="append", required=True,
                        help="slow, typ or fast; may be repeated")
    parser.add_argument("--top", default="mtr_top")
    args = parser.parse_args()

    verdicts = []
    try:
        lef_rows = tsv_rows(os.path.join(args.readback, "lef_pins.tsv"), 6)
        for row in lef_rows:
            if row[2] not in DIRECTIONS:
                raise ReadError("lef_pins.tsv: %s has the direction %s" % (row[0], row[2]))
        supplies = {row[0] for row in lef_rows if row[1] in SUPPLY_USES}
        lef = {}
        for name, use, direction, layer, x, y in lef_rows:
            if use not in SUPPLY_USES:
                where = "lef_pins.tsv " + name
                lef[name] = (DIRECTIONS[direction], layer, number(x, where), number(y, where))
                if None in lef[name]:
                    raise ReadError("%s has no shape" % where)
        netlist = {name: (direction,) for name, direction in
                   netlist_ports(os.path.join(args.views, "mtr.v"), args.top).items()}
        built = pin_order(os.path.join(args.views, "pin_order.csv"), supplies)

        for corner in args.corner:
            print("== %s" % corner)
            timer = {}
            clocks = set()
            for name, direction, arcs in tsv_rows(
                    os.path.join(args.readback, "lib_pins_%s.tsv" % corner), 3):
                if direction not in DIRECTIONS:
                    raise ReadError("lib_pins_%s.tsv: %s has the direction %s"
                                    % (corner, name, direction))
                related = sorted({arc.split(":")[-1] for arc in arcs.split(",")} - {"-", ""})
                clocks.update(related)
                timer[name] = (DIRECTIONS[direction], related[0] if len(related) == 1 else None)
            verdicts.append(compare_pins(lef, timer, netlist, built))
            print()

            arrivals = {}
            for clock, late, early, slew in tsv_rows(
                    os.path.join(args.readback, "clocks_%s.tsv" % corner), 4):
                values = [number(text, "clocks_%s.tsv %s" % (corner, clock))
                          for text in (late, early, slew)]
                if None in values:
                    raise ReadError("clocks_%s.tsv: %s has no arrival" % (corner, clock))
                arrivals[clock] = (values[0], values[2])

            parent = {}
            for name, direction, setup, hold in tsv_rows(
                    os.path.join(args.readback, "slack_%s.tsv" % corner), 4):
                where = "slack_%s.tsv %s" % (corner, name)
                if direction not in DIRECTIONS:
                    raise ReadError("%s has the direction %s" % (where, direction))
                parent[name] = (number(setup, where), number(hold, where), DIRECTIONS[direction])
            folder = corner_folder(args.signoff, corner)
            signoff, signoff_ports, sinks, references = signoff_timing(
                os.path.join(folder, "sta.tsv"))
            table = os.path.join(args.readback, "compare_%s.tsv" % corner)
            verdicts.append(compare_slack(corner, parent, timer, clocks, signoff, signoff_ports,
                                          references, sinks,
                                          {clock: value[0] for clock, value in arrivals.items()},
                                          table))
            print()

            library = read_liberty(os.path.join(args.views, "mtr_%s.lib" % corner))
            verdicts.append(compare_latency(corner, library, args.top, arrivals, sinks))
            print()
    except (ReadError, OSError) as error:
        print("FAIL readback: %s" % error)
        return 2

    print("readback: %d of %d items pass" % (sum(verdicts), len(verdicts)))
    return 0 if all(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
