#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design file of the patched sources
# ============================================================================
"""Write the design file of the functional ECO.

Each RTL and bench file that the patched copy holds is named there in place
of the committed one, and the bench gets the runs that the bench patch adds.
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("copy", help="folder of the patched copy")
    parser.add_argument("--run", action="append", default=[], help="bench run to add")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def patched(path):
        copied = os.path.join(args.copy, path)
        return copied if os.path.isfile(copied) else path

    missing = [path for path in design["files"] if not os.path.isfile(os.path.join(args.copy, path))]
    if missing:
        sys.exit(f"eco_design: the copy lacks {', '.join(missing)}")

    design["files"] = [patched(path) for path in design["files"]]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    for run in args.run:
        if run in design["bench"]["plusargs"]:
            sys.exit(f"eco_design: the bench already has the run {run}")
        design["bench"]["plusargs"].append(run)

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
