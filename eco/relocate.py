#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--root")
    parser.add_argument("--rtl-from", help="point a relocated copy's RTL back to another root")
    parser.add_argument("--rtl-to")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period and target for a speed grade's copy")
    arguments = parser.parse_args()

    # The copy's paths are made to count from the project's root, where sign-off runs.
    with open(arguments.design) as handle:
        design = json.load(handle)
    if arguments.clock:
        periods = dict(entry.split("=") for entry in arguments.clock)
        for clock in design["clocks"]:
            if clock["port"] in periods:
                clock["period_ns"] = clock["target_ns"] = float(periods.pop(clock["port"]))
        if periods:
            sys.exit("no clock port %s in %s" % (", ".join(periods), arguments.design))
        with open(arguments.design, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        return 0
    if arguments.rtl_from:
        old, new = arguments.rtl_from.rstrip("/") + "/", arguments.rtl_to.rstrip("/") + "/"
        design["files"] = [new + path[len(old):] if path.startswith(old) else path for path in design["files"]]
        design["files"] = [path[2:] if path.startswith("./") else path for path in design["files"]]
        # The simulator stops at the first error by default, and this run must go on to print
        # its figures.
        design["bench"]["plusargs"] = [entry + " +verilator+error+limit+100000"
                                       for entry in design["bench"]["plusargs"]]
        with open(arguments.design, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        return 0
    root = arguments.root.rstrip("/") + "/"
    design["files"] = [root + path for path in design["files"]]
    design["model"] = root + design["model"]
    bench = design["bench"]
    bench["files"] = [root + path for path in bench["files"]]
    bench["data"] = [root + path for path in bench["data"]]
    bench["plusargs"] = ["%s +case_dir=%stests/cases" % (entry, root) for entry in bench["plusargs"]]
    with open(arguments.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
