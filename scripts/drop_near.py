#!/usr/bin/env python3
import argparse
import csv
import os
import sys

SUPPLY_VOLTS = 1.2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="a sign-off run folder with its ir results")
    parser.add_argument("--x", type=float, required=True)
    parser.add_argument("--y", type=float, required=True)
    parser.add_argument("--radius", type=float, default=20.0, help="um around the point")
    arguments = parser.parse_args()

    # Worst drop of each rail among the supply pins within the radius, from sign-off's own
    # voltage table.
    for rail in ("VDD", "VSS"):
        table = os.path.join(arguments.run, "ir", rail + ".voltage.csv")
        if not os.path.exists(table):
            sys.exit("FAIL drop near a point: no table %s" % table)
        worst = None
        count = 0
        with open(table) as handle:
            for row in csv.DictReader(handle):
                x, y = float(row["X location"]), float(row["Y location"])
                if abs(x - arguments.x) > arguments.radius or abs(y - arguments.y) > arguments.radius:
                    continue
                volts = float(row["Voltage"])
                drop = SUPPLY_VOLTS - volts if rail == "VDD" else volts
                count += 1
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"], x, y)
        if worst is None:
            sys.exit("FAIL drop near a point: no %s pin within %.0f um of (%.1f, %.1f)"
                     % (rail, arguments.radius, arguments.x, arguments.y))
        drop, instance, x, y = worst
        print("%s  %.2f mV (%.3f%%) at %s (%.1f, %.1f), worst of %d pins within %.0f um"
              % (rail, 1000 * drop, 100 * drop / SUPPLY_VOLTS, instance, x, y, count, arguments.radius))


if __name__ == "__main__":
    main()
