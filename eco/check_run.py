#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.run + "/report.json") as handle:
            timed = json.load(handle)["inputs"].get(arguments.def_file)
        with open(arguments.def_file, "rb") as handle:
            built = hashlib.sha256(handle.read()).hexdigest()
    except (OSError, KeyError, ValueError) as error:
        print("FAIL sign-off run %s: %s" % (arguments.run, error))
        return 1
    if timed != built:
        print("FAIL sign-off run %s timed %s at sha256 %s, and the file is now %s"
              % (arguments.run, arguments.def_file, (timed or "none")[:12], built[:12]))
        return 1
    print("PASS sign-off run %s timed %s as it stands (sha256 %s)" % (arguments.run, arguments.def_file, built[:12]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
