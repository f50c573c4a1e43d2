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
# The model's tree arcs are nominal and sign-off's sink arrivals lie midway between early
# and late, so the two may part by the constraints' on-chip variation.
LATENCY_MARGIN = 0.05
PORT_TOLERANCE = 0.01                    # ns, parent less sign-off
# The parent counts the net between a clock pin and the first tree cell twice, in its
# driver's delay and again in the slower ramp of the model's clock arcs. On clk (0.31 pF at
# slow) that reads the registers' clock up to 0.058 ns late, which no Liberty table can carry.
CLOCK_PIN_TOLERANCE = {"clk": 0.07}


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


def tolerance_of(clock):
    return CLOCK_PIN_TOLERANCE.get(clock, PORT_TOLERANCE)


def compare_slack(corner, parent, timer, clocks, signoff, signoff_ports, references, sinks,
                  pin_early, derates, table):
    rows = []
    faults = []
    notes = []
    early, late = derates
    middle = (early + late) / 2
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
            # The capture register's early clock latency is taken out of a crossing bound,
            # because sign-off ignores it there and the model holds it inside the pin's arc.
            rest = difference
            if asynchronous and difference is not None:
                arrival = clock_arrival(far, sinks) if far is not None else None
                rest = None
                if arrival is not None and clock in pin_early:
                    rest = difference - (arrival * early / middle - pin_early[clock])
            row += [mine, theirs, difference, rest]
            if (mine is None) != (theirs is None):
                faults.append(("%s timed only in %s" % (side, "sign-off" if mine is None
                                                        else "the parent"), port))
            elif difference is not None and rest is None:
                faults.append(("%s has no sign-off clock arrival to take out" % side, port))
            elif rest is not None and abs(rest) > tolerance_of(clock):
                faults.append(("%s parts by more than %.3f ns" % (side, tolerance_of(clock)),
                               port))
            elif mine is not None and (mine < 0) != (theirs < 0):
                notes.append(("%s %s in the parent and %s in sign-off, within the tolerance"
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
    print("Port slack at %s, ns: parent, sign-off, parent less sign-off, and the rest that is "
          "judged (for a crossing bound, after the clock latency that only the model counts)"
          % corner)
    show(shown, header)
    for clock, (pin, arrival) in sorted(references.items()):
        print("  budgets of %s from %s in sign-off: %.3f ns midway, %.3f early, %.3f late"
              % (clock, pin, arrival, arrival * early / middle, arrival * late / middle))
    for clock in sorted({row[2] for row in rows if row[2] != "-"}):
        rests = [(row[column], row[0], side) for row in rows if row[2] == clock
                 for side, column in (("setup", 6), ("hold", 10)) if row[column] is not None]
        if not rests:
            continue
        best = max(rests)
        worst = min(rests)
        print("  rest on %s within %+.3f (%s %s) and %+.3f ns (%s %s), tolerance %.3f ns"
              % (clock, worst[0], worst[1], worst[2], best[0], best[1], best[2],
                 tolerance_of(clock)))
    print("  per-port table in %s" % table)
    for label, found in (("", faults), ("note: ", notes)):
        kinds = {}
        for kind, port in found:
            kinds.setdefault(kind, {}).setdefault(re.sub(r"\[\d+\]$", "[*]", port), []).append(port)
        for kind, ports in sorted(kinds.items()):
            print("  %s%s: %s" % (label, kind, ", ".join(
                names[0] if len(names) == 1 else "%s x%d" % (name, len(names))
                for name, names in sorted(ports.items()))))
    if faults:
        print("FAIL port slack %s: %d disagreements with sign-off over %d ports"
              % (corner, len(faults), len(rows)))
        return False
    print("PASS port slack %s: %d ports within %.3f ns of sign-off, %s"
          % (corner, len(rows), PORT_TOLERANCE, ", ".join(
              "those on %s within %.3f ns" % item for item in sorted(CLOCK_PIN_TOLERANCE.items()))))
    return True


# LAYOUT
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0",
                 "supply1", "endmodule"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")


def netlist_cells(path):
    cells = {}
    with open(need_file(path)) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in VERILOG_WORDS:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise ReadError("%s holds no cells" % path)
    return cells


def compare_layout(views, signoff):
    # Same layout in both
    theirs_path = os.path.join(signoff, "layout", "final.v")
    if not os.path.isfile(theirs_path):
        print("FAIL layout: the sign-off run has no %s to hold the views against" % theirs_path)
        return False
    mine = netlist_cells(os.path.join(views, "mtr.v"))
    theirs = netlist_cells(theirs_path)
    differ = sorted(name for name in set(mine) | set(theirs) if mine.get(name) != theirs.get(name))
    if differ:
        print("FAIL layout: mtr.v of the views and the sign-off run's netlist differ in %d of "
              "%d cells, such as %s" % (len(differ), len(set(mine) | set(theirs)), ", ".join(
                  "%s (%s against %s)" % (name, mine.get(name, "-"), theirs.get(name, "-"))
                  for name in differ[:3])))
        return False
    print("PASS layout: the views' mtr.v holds the %d cells of the sign-off run's netlist, "
          "each of the same master" % len(mine))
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
        verdicts.append(compare_layout(args.views, args.signoff))
        print()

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

            # Clock pins, late and early
            arrivals = {}
            pin_early = {}
            for clock, late, early, slew in tsv_rows(
                    os.path.join(args.readback, "clocks_%s.tsv" % corner), 4):
                values = [number(text, "clocks_%s.tsv %s" % (corner, clock))
                          for text in (late, early, slew)]
                if None in values:
                    raise ReadError("clocks_%s.tsv: %s has no arrival" % (corner, clock))
                # Midway for the nominal tree arcs
                arrivals[clock] = ((values[0] + values[1]) / 2, values[2])
                pin_early[clock] = values[1]

            # Budget references and derates
            derates = None
            placed = {}
            for fields in tsv_rows(os.path.join(args.readback, "budgets_%s.tsv" % corner), 3):
                where = "budgets_%s.tsv %s" % (corner, fields[0])
                if fields[0] == "derate":
                    derates = (number(fields[1], where), number(fields[2], where))
                elif len(fields) == 3:
                    placed[fields[0]] = (fields[1], number(fields[2], where))
            if derates is None or None in derates:
                raise ReadError("budgets_%s.tsv holds no derates" % corner)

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
            for clock, (pin, arrival) in references.items():
                if clock not in placed or placed[clock][0] != pin \
                        or placed[clock][1] is None or abs(placed[clock][1] - arrival) > 1e-5:
                    raise ReadError("the parent placed the budgets of %s from %s, not from "
                                    "sign-off's %s at %.6f ns: the read-back and --signoff name "
                                    "other runs" % (clock, placed.get(clock), pin, arrival))
            table = os.path.join(args.readback, "compare_%s.tsv" % corner)
            verdicts.append(compare_slack(corner, parent, timer, clocks, signoff, signoff_ports,
                                          references, sinks, pin_early, derates, table))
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
