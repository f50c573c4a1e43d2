#!/usr/bin/env python3
import argparse
import collections
import csv
import glob
import os
import sys

MACRO_PREFIX = "u_macro/"        # the SRAM inside each mtr_sram wrapper


def unit_of(pin):
    return pin.split("/")[0] if "/" in pin else "port"


def class_of(start, end):
    if "/" not in start or "/" not in end:
        return "ports"
    if MACRO_PREFIX in start:
        return "macro outputs"
    if MACRO_PREFIX in end:
        return "macro inputs"
    return "register to register"


def read_run(run, side, margin):
    # One row a check of each endpoint, with its worst start, from sign-off's own table.
    found = collections.defaultdict(list)
    tables = sorted(glob.glob(os.path.join(run, "timing", "*", "*", "sta.tsv")))
    if not tables:
        sys.exit("no timing tables in %s" % run)
    for table in tables:
        corner_dir = os.path.dirname(table)
        mode, corner = os.path.basename(os.path.dirname(corner_dir)), os.path.basename(corner_dir)
        rows = 0
        with open(table) as handle:
            for row in csv.reader(handle, delimiter="\t"):
                if row[0] != "slack":
                    continue
                if len(row) != 7:
                    sys.exit("cannot read %s: %s" % (table, row))
                rows += 1
                _, path_side, check, _, slack, end, start = row
                if path_side != side or check not in ("setup", "hold"):
                    continue
                if float(slack) < margin:
                    found[(mode, corner)].append((float(slack), start, end))
        if rows == 0:
            sys.exit("no slack rows in %s" % table)
    return tables, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="a sign-off run folder")
    parser.add_argument("--side", default="max", choices=["max", "min"])
    parser.add_argument("--margin", type=float, default=0.0, help="count endpoints below this slack")
    arguments = parser.parse_args()

    tables, found = read_run(arguments.run, arguments.side, arguments.margin)
    check = "setup" if arguments.side == "max" else "hold"
    print("%s endpoints under %.3f ns in %s (%d tables read)" % (check, arguments.margin, arguments.run,
                                                                  len(tables)))
    for (mode, corner), paths in sorted(found.items()):
        print("\n%s %s: %d endpoints, worst %.3f ns, total %.3f ns"
              % (mode, corner, len(paths), min(p[0] for p in paths), sum(p[0] for p in paths)))
        groups = collections.defaultdict(list)
        for slack, start, end in paths:
            kind = class_of(start, end)
            key = kind if kind != "register to register" else "%s, %s -> %s" % (kind, unit_of(start),
                                                                                unit_of(end))
            groups[key].append(slack)
        for key, slacks in sorted(groups.items(), key=lambda item: min(item[1])):
            print("  %5d  worst %7.3f  %s" % (len(slacks), min(slacks), key))
    if not found:
        print("none")


if __name__ == "__main__":
    main()
