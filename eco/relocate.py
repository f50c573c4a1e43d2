#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", required=True)
    arguments = parser.parse_args()

    # The copy's paths are made to count from the project's root, where sign-off runs.
    with open(arguments.design) as handle:
        design = json.load(handle)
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
