#!/usr/bin/env python3
import argparse
import csv
import filecmp
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "checks"))
from layout_files import ReadError, flow_settings
from current_density import SLACK, judge, read_supply, read_technology
from pin_order import EDGE_ORDER, built_pins, edge_of

TAP_LAYER = "TopMetal2"
TAP_TOLERANCE = 0.01      # share of the rail current the taps may miss


# SIGN-OFF REPORT
def signoff_figures(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            checks = json.load(handle)["checks"]
        power = float(checks["power"]["figures"]["power_mw"]["value"])
        ir = checks["ir"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ReadError("no power or ir check in %s (%s)" % (path, error))
    if ir.get("status") not in ("pass", "fail"):
        raise ReadError("the sign-off ir check did not run (%s)" % ir.get("status"))
    drops = {}
    for item in ir.get("items", []):
        match = re.search(r"([\d.]+) mV", item.get("text", ""))
        if item.get("name", "").startswith("drop/") and match:
            drops[item["name"][5:]] = float(match.group(1))
    return power, drops


def open_table(path, heading):
    if not os.path.isfile(path):
        raise ReadError("no file %s" % path)
    handle = open(path, newline="")
    reader = csv.reader(handle)
    if [field.strip() for field in next(reader, [])] != heading:
        handle.close()
        raise ReadError("%s does not start with the columns %s" % (path, ",".join(heading)))
    return handle, reader


# STATIC DROP
def worst_drop(voltage_file, supply, is_power):
    # The drop of a ground node is its rise above 0 V.
    heading = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    handle, reader = open_table(voltage_file, heading)
    worst = None
    with handle:
        for line, row in enumerate(reader, start=2):
            try:
                if len(row) != 6:
                    raise ValueError("%d fields" % len(row))
                drop = supply - float(row[5]) if is_power else float(row[5])
                place = (row[0], float(row[3]), float(row[4]))
            except ValueError as error:
                raise ReadError("cannot read line %d of %s (%s)" % (line, voltage_file, error))
            if worst is None or drop > worst[0]:
                worst = (drop,) + place
    if worst is None:
        raise ReadError("%s has no nodes" % voltage_file)
    return worst


# TAP CURRENTS
# The solver holds every grid node inside a tap shape at the rail voltage and lists no
# resistor for the source itself. The current of a tap is therefore the sum over the
# resistors with exactly one node on the tap's TopMetal2 inside its shape (the TopVia2
# cuts under a south tap and the TopMetal2 strap leaving an east tap). The file gives
# magnitudes only. They add without a sign because a source node is the highest (VDD) or
# lowest (VSS) node of its rail, so every such resistor carries current out of it or into
# it.
def tap_currents(current_file, taps):
    heading = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
               "Node1 X location", "Node1 Y location", "Current"]
    handle, reader = open_table(current_file, heading)
    amps = [0.0] * len(taps)
    branches = [0] * len(taps)

    def inside(layer, x, y):
        if layer != TAP_LAYER:
            return None
        for number, box in enumerate(taps):
            if box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK:
                return number
        return None

    with handle:
        for line, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError("%d fields" % len(row))
                ends = (inside(row[0], float(row[1]), float(row[2])),
                        inside(row[3], float(row[4]), float(row[5])))
                current = abs(float(row[6]))
            except ValueError as error:
                raise ReadError("cannot read line %d of %s (%s)" % (line, current_file, error))
            if ends[0] == ends[1]:
                continue
            for number in ends:
                if number is not None:
                    amps[number] += current
                    branches[number] += 1
    for number, box in enumerate(taps):
        if not branches[number]:
            raise ReadError("no resistor of %s leaves the tap at (%.2f %.2f)"
                            % (current_file, box[0], box[1]))
    return amps, branches


def write_table(path, heading, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(heading)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="Static drop, worst current density and tap "
                                     "currents of a sign-off run, as hand-off tables.")
    parser.add_argument("--run", default="build/signoff/mtr", help="a whole sign-off run")
    parser.add_argument("--def", dest="def_file", default="build/mtr/final/final.def")
    parser.add_argument("--tech-lef", help="by default the flow's own")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--supply", type=float, default=1.2, help="supply in V")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the workload's")
    parser.add_argument("--fraction", type=float, default=0.70, help="share of the LEF limit")
    parser.add_argument("--out", required=True, help="folder for the tables and summary")
    args = parser.parse_args()

    scaled = "x%g" % args.scale
    drop_rows = []
    density_rows = []
    tap_rows = []
    summary = []
    faults = []
    try:
        # INPUTS
        settings = flow_settings(["power_net", "ground_net", "cell_lef", "macro_lef",
                                  "tech_lef"], args.config)
        limits, cuts = read_technology(args.tech_lef or settings["tech_lef"])
        power, signoff_drops = signoff_figures(args.run)
        run_layout = os.path.join(args.run, "layout", "final.def")
        if not os.path.isfile(args.def_file):
            raise ReadError("no DEF at %s" % args.def_file)
        # The current files only fit the layout they were solved on. Sign-off writes its copy
        # again when the layout mixes escaped and plain slashes in names, as an ECO layout
        # does: the slashes come out plain and the objects in name order. The two are then
        # compared as sorted lines in that form.
        if os.path.isfile(run_layout) and not filecmp.cmp(run_layout, args.def_file,
                                                          shallow=False):
            with open(run_layout) as handle:
                signed = sorted(handle.read().replace("\\/", "/").splitlines())
            with open(args.def_file) as handle:
                built = sorted(handle.read().replace("\\/", "/").splitlines())
            if signed != built:
                raise ReadError("%s differs from the run's layout %s" % (args.def_file, run_layout))
        die, _, supplies = built_pins(args.def_file)
        rail_current = power / args.supply
        summary.append("Workload power %.2f mW at %.2f V, so %.2f mA a rail. Scaled figures "
                       "are at %.2f times the power." % (power, args.supply, rail_current,
                                                         args.scale))

        for net, is_power in ((settings["power_net"], True), (settings["ground_net"], False)):
            ir_dir = os.path.join(args.run, "ir")
            summary += ["", net]

            # STATIC DROP
            drop, instance, x, y = worst_drop(os.path.join(ir_dir, "%s.voltage.csv" % net),
                                              args.supply, is_power)
            drop_mv = 1000.0 * drop
            if net in signoff_drops and abs(drop_mv - signoff_drops[net]) > 0.01:
                raise ReadError("the %s voltage file gives %.3f mV, report.json %.2f mV"
                                % (net, drop_mv, signoff_drops[net]))
            percent = 100.0 * drop / args.supply
            drop_rows.append([net, "%.3f" % drop_mv, "%.4f" % percent,
                              "%.3f" % (args.scale * drop_mv), "%.4f" % (args.scale * percent),
                              instance, "%.2f" % x, "%.2f" % y])
            summary.append("  drop %.2f mV (%.3f%%), at %.2f times the power %.2f mV (%.3f%%), "
                           "worst at %s (%.2f %.2f)" % (drop_mv, percent, args.scale,
                                                        args.scale * drop_mv,
                                                        args.scale * percent, instance, x, y))

            # CURRENT DENSITY
            current_file = os.path.join(ir_dir, "%s.current.csv" % net)
            if not os.path.isfile(current_file):
                raise ReadError("no current file %s" % current_file)
            index, via_index, cells = read_supply(args.def_file, net, [settings["cell_lef"],
                                                                        settings["macro_lef"]])
            _, _, worst, unmatched = judge(current_file, index, via_index, cells, cuts, limits,
                                           1.0)
            if unmatched:
                raise ReadError("%d %s resistors lie on no shape of the DEF, such as %s"
                                % (len(unmatched), net, unmatched[0]))
            summary.append("  %-10s %-8s %8s %8s %12s %7s %7s" % (
                "layer", "kind", "mA", "um/cuts", "limit", "ratio", scaled))
            for layer in [name for name in limits if name in worst]:
                density, current, size, x, y = worst[layer]
                is_cut = layer in cuts.values()
                kind, unit = ("array", "mA/cut") if is_cut else ("segment", "mA/um")
                size = str(size) if is_cut else "%.2f" % size
                derated = args.fraction * limits[layer]
                ratio = density / derated
                if args.scale * ratio > 1.0:
                    faults.append("%s %s at %.2f of %.0f%% of the limit"
                                  % (net, layer, args.scale * ratio, 100 * args.fraction))
                density_rows.append([net, layer, kind, "%.3f" % current,
                                     "%.3f" % (args.scale * current), size, unit,
                                     "%.4f" % density, "%g" % limits[layer], "%g" % derated,
                                     "%.3f" % ratio, "%.3f" % (args.scale * ratio),
                                     "%.2f" % x, "%.2f" % y])
                summary.append("  %-10s %-8s %8.3f %8s %12s %7.3f %7.3f" % (
                    layer, kind, current, size, "%g %s" % (limits[layer], unit), ratio,
                    args.scale * ratio))
            missing = [name for name in worst if name not in limits]
            if missing:
                raise ReadError("the LEF gives no limit for %s" % ", ".join(missing))

            # TAPS
            taps = [pin for pin in supplies if pin["name"] == net and pin["layer"] == TAP_LAYER]
            if not taps:
                raise ReadError("the DEF has no %s pin on %s" % (net, TAP_LAYER))
            for tap in taps:
                tap["edge"] = edge_of(tap["box"], die)
            ordered = []
            for edge, axis, sense in EDGE_ORDER:
                on_edge = sorted((tap for tap in taps if tap["edge"] == edge),
                                 key=lambda tap: sense * (tap["box"][axis] + tap["box"][axis + 2]))
                ordered += [(edge, number, tap) for number, tap in enumerate(on_edge)]
            if len(ordered) != len(taps):
                raise ReadError("a %s tap is on no edge" % net)
            amps, branches = tap_currents(current_file, [tap["box"] for _, _, tap in ordered])
            milliamps = [1000.0 * current for current in amps]
            total = sum(milliamps)
            for (edge, number, tap), current, count in zip(ordered, milliamps, branches):
                box = tap["box"]
                x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                tap_rows.append([net, edge, number, "%.3f" % x, "%.3f" % y, tap["layer"],
                                 "%.3f" % current, "%.3f" % (args.scale * current),
                                 "%.1f" % (100.0 * current / total), count])
                summary.append("  tap %-5s %d at (%7.2f %7.2f) %7.3f mA" % (edge, number, x, y,
                                                                          current))
            off = total / rail_current - 1.0
            summary.append("  taps sum to %.3f mA against %.3f mA from the power (%+.2f%%)"
                           % (total, rail_current, 100.0 * off))
            if abs(off) > TAP_TOLERANCE:
                faults.append("the %s taps miss the rail current by %.2f%%" % (net, 100.0 * off))
    except (ReadError, OSError, ValueError) as error:
        print("FAIL power results: %s" % error)
        return 1

    # TABLES
    os.makedirs(args.out, exist_ok=True)
    write_table(os.path.join(args.out, "ir_drop.csv"),
                ["rail", "drop_mv", "drop_pct", "drop_mv_" + scaled, "drop_pct_" + scaled,
                 "instance", "x_um", "y_um"], drop_rows)
    write_table(os.path.join(args.out, "current_density.csv"),
                ["rail", "layer", "kind", "current_ma", "current_ma_" + scaled,
                 "width_um_or_cuts", "unit", "density", "limit", "limit_%.0fpct"
                 % (100 * args.fraction), "ratio", "ratio_" + scaled, "x_um", "y_um"],
                density_rows)
    write_table(os.path.join(args.out, "tap_currents.csv"),
                ["rail", "edge", "index", "x_um", "y_um", "layer", "current_ma",
                 "current_ma_" + scaled, "share_pct", "resistors"], tap_rows)
    summary += ["", "Density ratios are to %.0f%% of the DCCURRENTDENSITY of the technology "
                "LEF, at the workload and at %.2f times its power." % (100 * args.fraction,
                                                                        args.scale)]
    summary += faults
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    if faults:
        print("FAIL power results: %d faults, tables in %s" % (len(faults), args.out))
        return 1
    print("PASS power results: tables in %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
