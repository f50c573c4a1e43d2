#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Static drop of the sign-off run, scaled "
                                     "with power.")
    parser.add_argument("--run", default="build/signoff/mtr", help="a whole sign-off run")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the workload's")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply")
    args = parser.parse_args()

    report_file = os.path.join(args.run, "report.json")
    try:
        with open(report_file) as handle:
            report = json.load(handle)
        ir = report["checks"]["ir"]
        drop = float(ir["figures"]["ir_drop_pct"]["value"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("FAIL ir drop: no static drop in %s (%s)" % (report_file, error))
        return 1
    if ir.get("status") not in ("pass", "fail"):
        print("FAIL ir drop: the sign-off drop check did not run (%s)" % ir.get("status"))
        return 1

    # DROP BY NET
    # Drop scales with current, and so with power at a fixed supply.
    for item in ir.get("items", []):
        match = re.match(r"^([\d.]+) %", item.get("text", ""))
        if item.get("name", "").startswith("drop/") and match:
            print("%-9s %.3f%% at the workload, %.3f%% at %.2f times its power"
                  % (item["name"][5:], float(match.group(1)),
                     args.scale * float(match.group(1)), args.scale))
    scaled = args.scale * drop
    good = scaled <= args.limit
    print("%s ir drop: worst %.3f%% at %.2f times the workload's power (limit %.1f%%)"
          % ("PASS" if good else "FAIL", scaled, args.scale, args.limit))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
