#!/usr/bin/env python3
"""Design description of the patched copy, its paths from the project root.

Usage: eco1_design.py COPY > design.json. Every path of COPY/design.json
(RTL, include folders, bench files and data, specification, model, flow
files) is prefixed with COPY; a named path that does not exist in the copy
stops the script.
"""

import json
import os
import sys


def main():
    copy = sys.argv[1].rstrip("/")
    with open(os.path.join(copy, "design.json")) as handle:
        design = json.load(handle)
    missing = []

    def moved(path):
        full = os.path.join(copy, path)
        if not os.path.exists(full):
            missing.append(full)
        return full

    design["files"] = [moved(p) for p in design["files"]]
    design["inc"] = [moved(p) for p in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(p) for p in bench[key]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    flow = design.get("flow") or {}
    if flow.get("config"):
        flow["config"] = moved(flow["config"])
    flow["sdc"] = [moved(p) for p in flow.get("sdc", [])]
    if missing:
        sys.exit("eco1_design: missing in the copy: " + " ".join(missing))
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
