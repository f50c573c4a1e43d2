#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

TOLERANCE = 0.005  # um, the manufacturing grid

SETTINGS = r"""
foreach name {
  core_sites core_rows site_width row_height core_margin_x core_margin_y target_utilization
  utilization_tolerance outline_frozen die_ratio_min die_ratio_max macro_master macro_lef cell_lef tech_lef
  channel_width pair_gap macro_halo mouth_depth mouth_density north_pin_layer west_pin_layer
  signal_min_layer signal_max_layer clk_chains chain_balance reg_clk_chain
  south_taps east_taps power_net ground_net spare_prefix
} {
  puts "$name\t[set $name]"
}
puts "north_ports\t[join $north_ports ,]"
puts "west_ports\t[join $west_ports ,]"
puts "scan_masters\t[join [dict values $scan_twins] ,]"
puts "chain_end_barred\t[join $chain_end_barred ,]"
dict for {column pairs} $macro_columns {
  puts "column_$column\t[join $pairs ,]"
}
"""


def read_settings(path):
    script = "source {%s}\n%s" % (path, SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("cannot read %s: %s" % (path, result.stderr.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    for name in ("north_ports", "west_ports", "scan_masters", "chain_end_barred",
                 "column_west", "column_east"):
        settings[name] = settings[name].split(",") if settings[name] else []
    for name in ("core_sites", "core_rows", "outline_frozen", "clk_chains", "reg_clk_chain",
                 "south_taps", "east_taps"):
        settings[name] = int(settings[name])
    for name in ("site_width", "row_height", "core_margin_x", "core_margin_y",
                 "target_utilization", "utilization_tolerance", "channel_width",
                 "pair_gap", "macro_halo", "mouth_depth", "mouth_density", "chain_balance",
                 "die_ratio_min", "die_ratio_max"):
        settings[name] = float(settings[name])
    return settings


# LEF
def read_lef(path, masters, layers):
    master = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "pins": {}}
                masters[words[1]] = master
            elif words[0] == "SIZE" and master is not None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER" and master is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None and master is None:
                if words[1].rstrip(";") == "ROUTING":
                    layers.append(layer)
                layer = None


# DEF
def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = [tuple(float(v) for v in m.groups()) for m in
            re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    design["rows"] = [(x / units, y / units, x / units + count * step / units)
                      for x, y, count, step in rows]

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        net = re.search(r"\+ NET (\S+)", item).group(1)
        ports = []
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                                r".*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                                item, re.S):
            layer = port.group(1)
            x1, y1, x2, y2, x, y = (float(port.group(i)) / units for i in range(2, 8))
            if port.group(8) not in ("N", "S", "FN", "FS"):
                x1, y1, x2, y2 = y1, x1, y2, x2
            ports.append((layer, x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
        pins[name] = {"net": net, "ports": ports, "special": "+ SPECIAL" in item}
    design["pins"] = pins

    blockages = []
    for item in statements(text, "BLOCKAGES"):
        if "PLACEMENT" not in item:
            continue
        partial = re.search(r"\+ PARTIAL (\S+)", item)
        for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            box = tuple(float(v) / units for v in rect.groups())
            blockages.append((box, float(partial.group(1)) if partial else 100.0))
    design["blockages"] = blockages

    nets = {}
    wire_layers = defaultdict(set)
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", item):
            wire_layers[layer].add(name)
    design["nets"] = nets
    design["wire_layers"] = wire_layers
    return design


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        print("%s %s: %s" % ("PASS" if good else "FAIL", name, detail))
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, name, detail):
        print("NOTE %s: %s" % (name, detail))


def near(a, b):
    return abs(a - b) <= TOLERANCE


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# CHECKS
def check_outline(design, settings, masters, checker):
    core_width = settings["core_sites"] * settings["site_width"]
    core_height = settings["core_rows"] * settings["row_height"]
    mx, my = settings["core_margin_x"], settings["core_margin_y"]
    die = design["die"]
    checker.check("die", near(die[2], core_width + 2 * mx) and near(die[3], core_height + 2 * my)
                  and die[0] == 0 and die[1] == 0,
                  "%.2f x %.2f um" % (die[2] - die[0], die[3] - die[1]))
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    checker.check("die ratio", settings["die_ratio_min"] <= ratio <= settings["die_ratio_max"],
                  "%.3f:1, %.2f to %.2f" % (ratio, settings["die_ratio_min"], settings["die_ratio_max"]))
    core = (mx, my, mx + core_width, my + core_height)
    row_box = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
               max(r[2] for r in design["rows"]),
               max(r[1] for r in design["rows"]) + settings["row_height"])
    checker.check("core", all(near(a, b) for a, b in zip(core, row_box)),
                  "%.2f x %.2f um (%.3f:1), rows span (%.2f %.2f) (%.2f %.2f)"
                  % (core_width, core_height, core_width / core_height, *row_box))
    core_area = core_width * core_height
    used = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        used += width * height
    percent = 100.0 * used / core_area
    target = settings["target_utilization"]
    if settings["outline_frozen"]:
        checker.check("utilization", abs(percent - target) <= settings["utilization_tolerance"],
                      "%.1f%% of the core, target %.0f%%" % (percent, target))
    else:
        checker.note("utilization", "%.1f%% of the core; judged against %.0f%% once the outline "
                     "is frozen (outline_frozen is 0)" % (percent, target))
    return core


def check_macros(design, settings, masters, core, checker):
    master = settings["macro_master"]
    width, height = masters[master]["size"]
    macros = {}
    for name, component in design["components"].items():
        if component["master"] != master:
            continue
        match = re.search(r"(u_(?:chip|out)_pair\d)[./]u_ram([01])[./]u_macro$",
                          name.replace("\\", ""))
        if not match:
            checker.check("macro %s" % name, False, "not a pair's u_ram0 or u_ram1")
            continue
        macros[(match.group(1), int(match.group(2)))] = (name, component)
    checker.check("macro count", len(macros) == 12, "%d of 12" % len(macros))

    step = 2 * height + settings["channel_width"] + settings["pair_gap"]
    column_x = {"west": core[0], "east": core[2] - width}
    keepouts = []
    gaps = []
    mouths = []
    for column in ("west", "east"):
        pairs = settings["column_" + column]
        for index, pair in enumerate(pairs):
            y = core[1] + index * step
            for ram, orient, ram_y in ((0, "FS", y), (1, "N", y + height + settings["channel_width"])):
                if (pair, ram) not in macros:
                    checker.check("macro %s/u_ram%d" % (pair, ram), False, "missing")
                    continue
                name, component = macros[(pair, ram)]
                good = (near(component["x"], column_x[column]) and near(component["y"], ram_y)
                        and component["orient"] == orient and component["status"] == "FIXED")
                checker.check("macro %s" % name, good, "(%.2f %.2f) %s %s, expected (%.2f %.2f) %s FIXED"
                              % (component["x"], component["y"], component["orient"],
                                 component["status"], column_x[column], ram_y, orient))
                halo = settings["macro_halo"]
                keepouts.append((component["x"] - halo, component["y"] - halo,
                                 component["x"] + width + halo, component["y"] + height + halo))
            if (pair, 0) in macros and (pair, 1) in macros:
                south = macros[(pair, 0)][1]
                north = macros[(pair, 1)][1]
                channel = north["y"] - (south["y"] + height)
                checker.check("channel %s" % pair, near(channel, settings["channel_width"]),
                              "%.2f um between the pin edges" % channel)
                mouth_x = column_x[column] + width - settings["mouth_depth"] \
                    if column == "west" else column_x[column]
                mouths.append((pair, (mouth_x, south["y"] + height,
                                      mouth_x + settings["mouth_depth"], north["y"])))
            if index > 0 and (pairs[index - 1], 1) in macros and (pair, 0) in macros:
                below = macros[(pairs[index - 1], 1)][1]
                gap = macros[(pair, 0)][1]["y"] - (below["y"] + height)
                checker.check("pair gap %s" % pair, near(gap, settings["pair_gap"]),
                              "%.2f um to the pair below" % gap)
                gaps.append((pair, (column_x[column], below["y"] + height,
                                    column_x[column] + width, below["y"] + height + gap)))

    # KEEP-OUTS
    blocked = [box for box, density in design["blockages"] if density >= 100.0]
    for pair, box in gaps:
        covered = any(all(near(a, b) for a, b in zip(box, other)) for other in blocked)
        checker.check("gap blockage %s" % pair, covered, "(%.2f %.2f) (%.2f %.2f)" % box)
    for pair, box in mouths:
        found = [density for other, density in design["blockages"]
                 if all(near(a, b) for a, b in zip(box, other))]
        checker.check("mouth blockage %s" % pair,
                      bool(found) and found[0] <= settings["mouth_density"],
                      "(%.2f %.2f) (%.2f %.2f) at %s%% density" % (*box, found[0] if found else "no"))
    intruders = []
    for name, component in design["components"].items():
        if component["master"] == master or component["x"] is None:
            continue
        cell_width, cell_height = masters[component["master"]]["size"]
        box = (component["x"], component["y"], component["x"] + cell_width,
               component["y"] + cell_height)
        if any(overlaps(box, keepout) for keepout in keepouts + blocked):
            intruders.append(name)
    checker.check("keep-outs", not intruders,
                  "%d cells inside a macro halo of %.1f um or a gap%s"
                  % (len(intruders), settings["macro_halo"],
                     (": " + ", ".join(intruders[:5])) if intruders else ""))


def ordered_ports(pins, ports):
    bits = defaultdict(list)
    for name in pins:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            bits[match.group(1)].append((int(match.group(2)), name))
        else:
            bits[name].append((0, name))
    ordered = []
    for port in ports:
        ordered += [name for _, name in sorted(bits.get(port, []))]
    return ordered


def check_pins(design, settings, layers, checker):
    die = design["die"]
    pins = design["pins"]
    signal = {name: pin for name, pin in pins.items() if not pin["special"]}
    north = ordered_ports(signal, settings["north_ports"])
    west = ordered_ports(signal, settings["west_ports"])
    unlisted = sorted(set(signal) - set(north) - set(west))
    checker.check("pins listed", not unlisted, "%d ports on no edge%s"
                  % (len(unlisted), (": " + ", ".join(unlisted[:5])) if unlisted else ""))

    wrong = [name for name in north
             if not signal[name]["ports"] or not near(signal[name]["ports"][0][4], die[3])
             or signal[name]["ports"][0][0] != settings["north_pin_layer"]]
    checker.check("north side", not wrong, "%d pins on %s at the north edge%s"
                  % (len(north) - len(wrong), settings["north_pin_layer"],
                     (", off: " + ", ".join(wrong[:5])) if wrong else ""))
    xs = [(signal[name]["ports"][0][1] + signal[name]["ports"][0][3]) / 2
          for name in north if signal[name]["ports"]]
    disorder = [north[i + 1] for i in range(len(xs) - 1) if xs[i + 1] <= xs[i]]
    checker.check("north order", not disorder and len(xs) == len(north),
                  "%s first, %s last, west to east%s"
                  % (north[0] if north else "-", north[-1] if north else "-",
                     (", out of order: " + ", ".join(disorder[:5])) if disorder else ""))
    wrong = [name for name in west
             if not signal[name]["ports"] or not near(signal[name]["ports"][0][1], die[0])
             or signal[name]["ports"][0][0] != settings["west_pin_layer"]]
    checker.check("west side", not wrong, "%d pins on %s at the west edge%s"
                  % (len(west) - len(wrong), settings["west_pin_layer"],
                     (", off: " + ", ".join(wrong[:5])) if wrong else ""))

    # SUPPLY TAPS
    for net in (settings["power_net"], settings["ground_net"]):
        ports = [port for pin in pins.values() if pin["special"] and pin["net"] == net
                 for port in pin["ports"]]
        south = [p for p in ports if near(p[2], die[1]) and p[0] == "TopMetal2"]
        east = [p for p in ports if near(p[3], die[2]) and p[0] == "TopMetal2"]
        checker.check("taps %s" % net,
                      len(south) == settings["south_taps"] and len(east) == settings["east_taps"]
                      and len(ports) == len(south) + len(east),
                      "%d south and %d east on TopMetal2 of %d pins, expected %d and %d"
                      % (len(south), len(east), len(ports), settings["south_taps"],
                         settings["east_taps"]))

    # ROUTING LAYERS
    top = settings["signal_max_layer"]
    checker.check("signal layer setting", top == "TopMetal1",
                  "signals on %s to %s" % (settings["signal_min_layer"], top))
    limit = layers.index(top) if top in layers else -1
    above = sorted({port[0] for pin in signal.values() for port in pin["ports"]
                    if port[0] not in layers or layers.index(port[0]) > limit})
    above += sorted(layer for layer in design["wire_layers"]
                    if layer not in layers or layers.index(layer) > limit)
    checker.check("signal layers", limit >= 0 and not above,
                  "no signal pin or wire above %s%s"
                  % (top, (", found on " + ", ".join(above)) if above else ""))


def check_chains(design, settings, masters, checker):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    outputs = {name: [pin for pin, direction in master["pins"].items()
                      if direction.startswith("OUTPUT")] for name, master in masters.items()}

    def output_pin(instance):
        return outputs[components[instance]["master"]]

    def is_repeater(instance):
        return re.match(r"sg13g2_(buf|inv)_", components[instance]["master"]) is not None

    # A net is tied when a tie cell drives it, directly or through repeaters.
    def tied(net, seen=()):
        for instance, pin in nets.get(net, []):
            if instance == "PIN" or pin not in output_pin(instance):
                continue
            master = components[instance]["master"]
            if re.match(r"sg13g2_tie(lo|hi)$", master):
                return True
            if re.match(r"sg13g2_(buf|inv|dlygate)", master) and net not in seen:
                return tied(pin_net.get((instance, "A")), seen + (net,))
            return False
        return False

    # A spare flop is unused while its D, SCD and SCE are tied and its Q drives nothing.
    def unused_spare(flop):
        if not flop.replace("\\", "").startswith(settings["spare_prefix"]):
            return False
        if not all(tied(pin_net.get((flop, pin))) for pin in ("D", "SCD", "SCE")):
            return False
        q = pin_net.get((flop, "Q"))
        return q is None or all(connection == (flop, "Q") for connection in nets[q])

    # Follows a clock net back through buffers, inverters and clock gates to its port.
    clock_of_net = {}

    def clock_port(instance):
        net = pin_net.get((instance, "CLK"))
        if net is None:
            return None
        if net not in clock_of_net:
            clock_of_net[net] = trace_clock(net)
        return clock_of_net[net]

    def trace_clock(net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = None
            for inst, pin in nets[net]:
                if inst == "PIN":
                    if pin in ("clk", "reg_clk"):
                        return pin
                elif pin in output_pin(inst):
                    driver = inst
            if driver is None:
                return None
            source = "CLK" if (driver, "CLK") in pin_net else "A"
            net = pin_net.get((driver, source))
        return None

    # Follows a net through buffers and inverters to the next SCD pins and ports.
    def next_stops(net):
        stops = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in nets.get(current, []):
                if instance == "PIN":
                    stops.append(("PIN", pin))
                elif pin == "SCD":
                    stops.append((instance, pin))
                elif is_repeater(instance) and pin not in output_pin(instance):
                    for out in output_pin(instance):
                        if (instance, out) in pin_net:
                            queue.append(pin_net[(instance, out)])
        return stops

    scan_flops = {name for name, c in components.items() if c["master"] in settings["scan_masters"]}
    chains = []
    for chain in range(settings["clk_chains"] + 1):
        port = "scan_in[%d]" % chain
        flops = []
        ended = False
        if port not in design["pins"]:
            checker.check("chain %d" % chain, False, "no port %s" % port)
            chains.append(flops)
            continue
        stops = next_stops(design["pins"][port]["net"])
        while True:
            scd = [inst for inst, pin in stops if pin == "SCD"]
            outs = [pin for inst, pin in stops if inst == "PIN" and pin.startswith("scan_out")]
            if len(scd) == 1 and not outs and scd[0] not in flops:
                flops.append(scd[0])
                q = pin_net.get((scd[0], "Q"))
                stops = next_stops(q) if q else []
                continue
            ended = outs == ["scan_out[%d]" % chain] and not scd
            break
        chains.append(flops)
        checker.check("chain %d path" % chain, ended and bool(flops),
                      "scan_in[%d] to scan_out[%d] through %d flops" % (chain, chain, len(flops)))
        if flops:
            last = flops[-1].replace("\\", "")
            barred = any(pattern in last for pattern in settings["chain_end_barred"])
            checker.check("chain %d end" % chain, not barred, "ends on %s" % last)

    domains = defaultdict(set)
    for flop in scan_flops:
        domains[clock_port(flop)].add(flop)
    clk_lengths = [len(flops) for flops in chains[:settings["clk_chains"]]]
    mean = sum(clk_lengths) / len(clk_lengths) if clk_lengths else 0
    spread = (max(clk_lengths) - min(clk_lengths)) / mean if mean else 1.0
    checker.check("clk chain balance", spread <= settings["chain_balance"],
                  "lengths %s, spread %.2f%% of the mean (limit %.0f%%)"
                  % (clk_lengths, 100 * spread, 100 * settings["chain_balance"]))
    clk_members = set().union(*[set(f) for f in chains[:settings["clk_chains"]]]) if chains else set()
    reg_chain = set(chains[settings["reg_clk_chain"]]) if len(chains) > settings["reg_clk_chain"] else set()
    # Unused spare flops stay off the chains. A used one is a scan flop like any other.
    spares = {flop for flop in scan_flops
              if flop.replace("\\", "").startswith(settings["spare_prefix"])}
    unused = {flop for flop in spares if unused_spare(flop)}
    used_off = sorted((spares - unused) - clk_members - reg_chain)
    used_note = (", used spares on no chain: %s" % ", ".join(used_off[:5])) if used_off else ""
    checker.check("clk chains", clk_members == domains["clk"] - unused,
                  "%d of %d clk flops, %d others, %d unused spares off the chains%s"
                  % (len(clk_members & domains["clk"]), len(domains["clk"] - unused),
                     len(clk_members - domains["clk"]), len(unused & domains["clk"]), used_note))
    checker.check("reg_clk chain", reg_chain == domains["reg_clk"] - unused and bool(reg_chain),
                  "chain %d holds %d of %d reg_clk flops, %d others"
                  % (settings["reg_clk_chain"], len(reg_chain & domains["reg_clk"]),
                     len(domains["reg_clk"] - unused), len(reg_chain - domains["reg_clk"])))
    if spares:
        checker.note("spare flops", "%d used, %d unused (D, SCD and SCE tied, Q open)"
                     % (len(spares - unused), len(unused)))
    unclocked = scan_flops - domains["clk"] - domains["reg_clk"]
    checker.check("scan flops", not unclocked and len(scan_flops) > 0,
                  "%d scan flops, %d on neither clock" % (len(scan_flops), len(unclocked)))


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        sys.exit("FAIL: no placed design at %s" % args.def_file)

    settings = read_settings(args.config)
    masters = {}
    layers = []
    for lef in (settings["tech_lef"], settings["cell_lef"], settings["macro_lef"]):
        read_lef(lef, masters, layers)
    design = read_def(args.def_file)
    checker = Checker()
    core = check_outline(design, settings, masters, checker)
    check_macros(design, settings, masters, core, checker)
    check_pins(design, settings, layers, checker)
    check_chains(design, settings, masters, checker)
    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
