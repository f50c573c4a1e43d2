#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

MODES = ("func", "shift", "bist")
CHECKS = (("setup", "max", "slow_1p08V_125C"), ("hold", "min", "fast_1p32V_m40C"))
TOLERANCE = 0.005

MESSAGE = re.compile(r"^\[(INFO|WARNING|ERROR) ")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
EDGE = re.compile(r"^\s+-?[\d.]+\s+-?[\d.]+\s+clock \S+ \((rise|fall) edge\)")
POINT = re.compile(r"\s[\^v] (\S+) \((\S+)\)$")
BOUND = re.compile(r"\s(max|min)_delay$")
MARGIN = re.compile(r"\s(library (setup|hold|recovery|removal) time|output external delay)$")


class ExcerptError(Exception):
    pass


def read_lines(name):
    try:
        with open(name) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise ExcerptError("cannot read it (%s)" % error.strerror)


def paths(report):
    # Path blocks, Startpoint to slack
    found = []
    block = None
    for line in read_lines(report):
        if MESSAGE.match(line):
            continue
        if line.startswith("Startpoint:"):
            block = [line]
        elif block is not None:
            block.append(line)
            match = SLACK.match(line)
            if match:
                found.append((float(match.group(1)), block))
                block = None
    if not found:
        raise ExcerptError("no path with a slack line")
    return found


def field(block, name):
    for index, line in enumerate(block):
        if line.startswith(name + ":"):
            text = line.split(":", 1)[1].strip()
            if index + 1 < len(block) and block[index + 1].startswith(" "):
                text += " " + block[index + 1].strip()
            return text
    raise ExcerptError("a path has no %s line" % name)


def index_of(lines, text, start=0):
    for index in range(start, len(lines)):
        if lines[index].rstrip().endswith(text):
            return index
    return -1


def missing_sections(block, side, start, end):
    gaps = []
    if field(block, "Path Type") != side:
        gaps.append("path type %s" % side)

    arrival = index_of(block, "data arrival time")
    required = index_of(block, "data required time", max(arrival, 0))
    if arrival < 0 or required < 0:
        return gaps + ["data arrival or required time"], ""
    launch = block[:arrival]
    capture = block[arrival + 1:required + 1]

    # A set_max_delay with -ignore_clock_latency is timed from the startpoint's clock pin at
    # zero, and the report then shows no clock edges, clock paths or uncertainty.
    bound = next((BOUND.search(line.rstrip()).group(1) for line in capture
                  if BOUND.search(line.rstrip())), "")
    unclocked = bound if not any(EDGE.match(line) for line in launch + capture) else ""

    # Launch clock path
    points = [POINT.search(line).group(1) for line in launch if POINT.search(line)]
    first = next((index for index, pin in enumerate(points)
                  if pin == start or pin.startswith(start + "/")), -1)
    if not unclocked:
        if not any(EDGE.match(line) for line in launch):
            gaps.append("launch clock edge")
        if first < 1 and not any("clock network delay" in line for line in launch):
            gaps.append("launch clock path")

    # Data path
    if first < 0 or len(points) - first < 2:
        gaps.append("data path from %s" % start)
    elif not (points[-1] == end or points[-1].startswith(end + "/")):
        gaps.append("data path to %s" % end)

    # Capture clock path and check
    if not unclocked:
        if not any(EDGE.match(line) for line in capture):
            gaps.append("capture clock edge")
        if not any(POINT.search(line) or "clock network delay" in line for line in capture):
            gaps.append("capture clock path")
        if not any(line.rstrip().endswith("clock uncertainty") for line in capture):
            gaps.append("clock uncertainty")
    if not any(MARGIN.search(line.rstrip()) for line in capture) and not (bound and "/" not in end):
        gaps.append("library %s time" % ("setup" if side == "max" else "hold"))
    return gaps, unclocked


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
    for line in read_lines(tsv):
        if not line.startswith("slack\tmin\thold\t"):
            continue
        words = line.split("\t")
        if len(words) < 7:
            raise ExcerptError("cannot read a slack line")
        if "u_macro/" in words[5] and (worst is None or float(words[4]) < worst[0]):
            worst = (float(words[4]), words[5], words[6])
    if worst is None:
        raise ExcerptError("no hold check at a macro pin")
    return worst


def sha256(name):
    digest = hashlib.sha256()
    try:
        with open(name, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
    except OSError as error:
        raise ExcerptError("cannot read %s (%s)" % (name, error.strerror))
    return digest.hexdigest()


def signed_report(run, layout):
    name = os.path.join(run, "report.json")
    try:
        with open(name) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ExcerptError("cannot read %s (%s)" % (name, error))

    # Refuse a DEF other than the one the run timed, because the reports hold that layout's
    # paths alone.
    signed = {key: value for key, value in report.get("inputs", {}).items()
              if key.endswith(".def")}
    if not signed:
        raise ExcerptError("%s lists no DEF among its inputs" % name)
    checksum = sha256(layout)
    if checksum not in signed.values():
        raise ExcerptError("%s (sha256 %s) is not the layout that %s timed (%s)"
                           % (layout, checksum[:12], run, ", ".join(
                               "%s sha256 %s" % (key, value[:12])
                               for key, value in sorted(signed.items()))))
    return report, checksum


def main():
    parser = argparse.ArgumentParser(description="Whole worst setup path at slow and worst hold "
                                     "path at fast of each mode, from a sign-off run.")
    parser.add_argument("--run", default="build/signoff/mtr", help="a sign-off run folder")
    parser.add_argument("--def", dest="layout", default="build/mtr/final/final.def",
                        help="the DEF that the run signed")
    parser.add_argument("--output", default="runs/release_1_0_paths.txt", help="the excerpt file")
    parser.add_argument("--name", default="", help="the run's name for the title line")
    args = parser.parse_args()

    try:
        report, checksum = signed_report(args.run, args.layout)
    except ExcerptError as error:
        print("FAIL path excerpts: %s" % error)
        return 1
    figures = report.get("figures", {})

    # Worst path of each mode and check
    rows = []
    excerpts = []
    errors = []
    for mode in MODES:
        for check, side, corner in CHECKS:
            report_name = os.path.join(args.run, "timing", mode, corner, check + ".rpt")
            try:
                slack, block = min(paths(report_name), key=lambda item: item[0])
                start = field(block, "Startpoint")
                end = field(block, "Endpoint")
                group = field(block, "Path Group")
                start_pin = start.split(" ")[0]
                end_pin = end.split(" ")[0]
                gaps, unclocked = missing_sections(block, side, start_pin, end_pin)
            except ExcerptError as error:
                errors.append("%s: %s" % (report_name, error))
                continue
            if gaps:
                errors.append("%s: the worst path (%s to %s) has no %s" % (
                    report_name, start_pin, end_pin, ", no ".join(gaps)))

            key = "%s_slack_%s_%s_ns" % (check, mode, corner)
            if key not in figures:
                errors.append("%s/report.json has no figure %s" % (args.run, key))
            elif abs(slack - figures[key]) > TOLERANCE:
                errors.append("%s: worst slack %.4f ns, but sign-off reported %s = %.6f ns "
                              "(more than %.3f ns apart)" % (report_name, slack, key,
                                                             figures[key], TOLERANCE))

            kind = path_class(start, end, group)
            rows.append((mode, check, corner, slack, kind, start_pin, end_pin))
            title = ["%s %s at %s, %s" % (mode, check, corner, kind)]
            if unclocked:
                title.append("Timed by set_%s_delay -ignore_clock_latency, which leaves out the "
                             "clock paths and uncertainty." % unclocked)
            excerpts.append(title + block)

    macro_rows = []
    for mode in MODES:
        tsv = os.path.join(args.run, "timing", mode, CHECKS[1][2], "sta.tsv")
        try:
            macro_rows.append((mode,) + worst_macro_hold(tsv))
        except ExcerptError as error:
            errors.append("%s: %s" % (tsv, error))

    if errors:
        for error in errors:
            print("FAIL path excerpts: %s" % error)
        return 1

    # Excerpt file
    lines = ["Worst paths of sign-off run %s, written by scripts/path_excerpts.py"
             % (args.name or args.run),
             "Layout %s, sha256 %s" % (args.layout, checksum),
             "",
             "mode   check  corner            slack (ns)  class                 "
             "startpoint -> endpoint"]
    for mode, check, corner, slack, kind, start, end in rows:
        lines.append("%-6s %-6s %-17s %10.4f  %-21s %s -> %s" % (mode, check, corner, slack,
                                                                kind, start, end))
    lines += ["", "worst hold at a macro input pin, %s" % CHECKS[1][2]]
    for mode, slack, end, start in macro_rows:
        lines.append("%-6s %10.4f  %s -> %s" % (mode, slack, start, end))
    for excerpt in excerpts:
        lines += ["", ""] + [line.rstrip() for line in excerpt]

    folder = os.path.dirname(args.output)
    try:
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print("FAIL path excerpts: cannot write %s (%s)" % (args.output, error))
        return 1
    print("PASS path excerpts: %d whole paths, each within %.3f ns of sign-off's slack, in %s"
          % (len(excerpts), TOLERANCE, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
