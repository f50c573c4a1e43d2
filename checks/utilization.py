#!/usr/bin/env python3
import argparse
import os
import sys

from layout_files import ReadError, def_statements, flow_settings, read_masters, read_outline


def main():
    parser = argparse.ArgumentParser(description="Die, core and utilization of a DEF.")
    parser.add_argument("--def", dest="def_file", default="build/mtr/final/final.def")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--enforce", action="store_true",
                        help="fail outside the target even before the outline is frozen")
    args = parser.parse_args()

    try:
        settings = flow_settings(["tech_lef", "cell_lef", "macro_lef", "target_utilization",
                                  "utilization_tolerance", "outline_frozen", "die_ratio_min",
                                  "die_ratio_max"], args.config)
        masters = read_masters([settings["tech_lef"], settings["cell_lef"],
                                settings["macro_lef"]])
        header = []
        components = []
        for section, statement in def_statements(args.def_file, ["COMPONENTS"]):
            if section == "HEADER":
                header.append(statement)
            else:
                components.append(statement.split()[1:3])
        units, die, rows = read_outline(header)
    except ReadError as error:
        print("FAIL utilization: %s" % error)
        return 1
    if not rows or not components:
        print("FAIL utilization: %s has no rows or no components" % args.def_file)
        return 1

    # CORE
    # The core is the box around the rows, as the router's database takes it.
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if masters.get(site, {}).get("size") is None:
            print("FAIL utilization: no size for site %s" % site)
            return 1
        width, height = masters[site]["size"]
        left = min(left, x / units)
        bottom = min(bottom, y / units)
        right = max(right, x / units + (count_x - 1) * step_x / units + width)
        top = max(top, y / units + (count_y - 1) * step_y / units + height)
    core_area = (right - left) * (top - bottom)

    # CELLS
    # Fill and decap cells (class CORE SPACER) only take up room left over.
    area = {"cells": 0.0, "macros": 0.0, "fill": 0.0}
    count = {"cells": 0, "macros": 0, "fill": 0}
    for name, master in components:
        if master not in masters or masters[master]["size"] is None:
            print("FAIL utilization: %s is of %s, which no LEF describes" % (name, master))
            return 1
        kind = masters[master]["class"] or ""
        if kind.startswith("BLOCK"):
            group = "macros"
        elif kind == "CORE SPACER":
            group = "fill"
        else:
            group = "cells"
        width, height = masters[master]["size"]
        area[group] += width * height
        count[group] += 1
    percent = 100.0 * (area["cells"] + area["macros"]) / core_area

    # REPORT
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    print("%s" % os.path.normpath(args.def_file))
    print("die          %9.2f x %8.2f um  %10.0f um2" % (die_width, die_height,
                                                       die_width * die_height))
    print("core         %9.2f x %8.2f um  %10.0f um2  (%.2f:1)"
          % (right - left, top - bottom, core_area, (right - left) / (top - bottom)))
    print("cells        %9d instances     %10.0f um2" % (count["cells"], area["cells"]))
    print("macros       %9d instances     %10.0f um2" % (count["macros"], area["macros"]))
    print("fill         %9d instances     %10.0f um2  (not counted)" % (count["fill"],
                                                                      area["fill"]))
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    print("utilization  %9.1f%%  (target %.0f%%, within %.0f points)" % (percent, target,
                                                                      tolerance))
    within = abs(percent - target) <= tolerance
    ratio = die_width / die_height
    ratio_min = float(settings["die_ratio_min"])
    ratio_max = float(settings["die_ratio_max"])
    ratio_within = ratio_min <= ratio <= ratio_max
    print("%s die ratio: %.3f:1 against %.2f to %.2f"
          % ("PASS" if ratio_within else "FAIL", ratio, ratio_min, ratio_max))
    if not args.enforce and settings["outline_frozen"] != "1":
        print("NOTE utilization: reported only until the outline is frozen")
        return 0 if ratio_within else 1
    print("%s utilization: %.1f%% against %.0f +/- %.0f%%"
          % ("PASS" if within else "FAIL", percent, target, tolerance))
    return 0 if within and ratio_within else 1


if __name__ == "__main__":
    sys.exit(main())
