#!/usr/bin/env python3
import argparse
import os
import re
import sys

MODES = ("func", "shift", "bist")
CHECKS = (("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C"))
KEPT_LINES = ("data arrival time", "data required time", "clock uncertainty",
              "clock reconvergence pessimism", "library setup time", "library hold time",
              "library recovery time", "library removal time", "slack (")


class ExcerptError(Exception):
    pass


def paths(report):
    # Path blocks of a timing report, each from its Startpoint line to its slack line.
    try:
        with open(report) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ExcerptError("cannot read %s (%s)" % (report, error))
    found = []
    block = None
    for line in lines:
        if line.startswith("Startpoint:"):
            block = [line]
        elif block is not None:
            block.append(line)
            match = re.match(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                found.append((float(match.group(1)), block))
                block = None
    if not found:
        raise ExcerptError("no path with a slack in %s" % report)
    return found


def field(block, name):
    for index, line in enumerate(block):
        if line.startswith(name + ":"):
            text = line.split(":", 1)[1].strip()
            if index + 1 < len(block) and block[index + 1].startswith(" "):
                text += " " + block[index + 1].strip()
            return text
    raise ExcerptError("a path has no %s line" % name)


def path_class(start, end, group):
    # Classes as the run records name them.
    start_pin = start.split(" ")[0]
    end_pin = end.split(" ")[0]
    if "/SCD" in end_pin or start_pin.startswith("scan_in") or end_pin.startswith("scan_out"):
        return "scan"
    if "input port" in start or "output port" in end:
        return "port"
    if group == "asynchronous":
        return "reset"
    if group == "path delay":
        return "crossing"
    if "/u_macro" in end_pin or "u_macro/" in end_pin:
        return "macro write"
    if "u_macro" in start_pin:
        return "macro read"
    launch = re.search(r"clocked by (\S+)\)", start)
    capture = re.search(r"clocked by (\S+)\)", end)
    if launch and capture and launch.group(1) != capture.group(1):
        return "crossing"
    return "register to register"


def worst_macro_hold(tsv):
    # Lines 'slack  min  hold  0  SLACK  ENDPOINT  STARTPOINT' of the sign-off timing facts.
    worst = None
    try:
        with open(tsv) as handle:
            for line in handle:
                if not line.startswith("slack\tmin\thold\t"):
                    continue
                words = line.rstrip("\n").split("\t")
                if len(words) < 7:
                    raise ExcerptError("cannot read a slack line of %s" % tsv)
                if "u_macro/" in words[5] and (worst is None or float(words[4]) < worst[0]):
                    worst = (float(words[4]), words[5], words[6])
    except OSError as error:
        raise ExcerptError("cannot read %s (%s)" % (tsv, error))
    if worst is None:
        raise ExcerptError("no hold check at a macro pin in %s" % tsv)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Worst setup path at slow and worst hold path "
                                     "at fast of each mode, from a sign-off run.")
    parser.add_argument("--run", default="build/signoff/mtr", help="a sign-off run folder")
    parser.add_argument("--name", default="", help="the run's name for the title line")
    args = parser.parse_args()

    rows = []
    excerpts = []
    try:
        for mode in MODES:
            for check, corner in CHECKS:
                report = os.path.join(args.run, "timing", mode, corner, check + ".rpt")
                slack, block = min(paths(report), key=lambda item: item[0])
                start = field(block, "Startpoint")
                end = field(block, "Endpoint")
                group = field(block, "Path Group")
                kind = path_class(start, end, group)
                rows.append((mode, check, corner, slack, kind, start.split(" ")[0],
                             end.split(" ")[0]))
                kept = [line.rstrip() for line in block
                        if any(key in line for key in KEPT_LINES)]
                excerpts.append(["%s %s at %s, %s" % (mode, check, corner, kind),
                                 "Startpoint: " + start, "Endpoint: " + end,
                                 "Path Group: " + group] + kept)
        macro_rows = []
        for mode in MODES:
            tsv = os.path.join(args.run, "timing", mode, CHECKS[1][1], "sta.tsv")
            macro_rows.append((mode,) + worst_macro_hold(tsv))
    except ExcerptError as error:
        print("FAIL path excerpts: %s" % error)
        return 1

    print("Worst paths of sign-off run %s, written by scripts/path_excerpts.py"
          % (args.name or args.run))
    print()
    print("mode   check  corner            slack (ns)  class                 startpoint -> endpoint")
    for mode, check, corner, slack, kind, start, end in rows:
        print("%-6s %-6s %-17s %10.4f  %-21s %s -> %s" % (mode, check, corner, slack, kind,
                                                        start, end))
    print()
    print("worst hold at a macro input pin, %s" % CHECKS[1][1])
    for mode, slack, end, start in macro_rows:
        print("%-6s %10.4f  %s -> %s" % (mode, slack, start, end))
    for lines in excerpts:
        print()
        print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
