#!/usr/bin/env python3
"""Damaged inputs for scripts/eco1_cells.py: the mapped eco1_lane with one
cell left unmapped ($_AND_), or with one bit of a new D net tied to a
constant. Usage: eco1_cells_bad.py unmapped|constant < good.json > bad.json"""

import json
import sys

design = json.load(sys.stdin)
module = design["modules"]["eco1_lane"]
if sys.argv[1] == "unmapped":
    first = sorted(module["cells"])[0]
    module["cells"][first]["type"] = "$_AND_"
elif sys.argv[1] == "constant":
    module["ports"]["rate_new"]["bits"][0] = "0"
else:
    sys.exit("usage: eco1_cells_bad.py unmapped|constant")
json.dump(design, sys.stdout)
