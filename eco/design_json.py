#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# design_json.py    Design description of the patched copy
# -----------------------------------------------------------------------------
"""Usage: design_json.py COPY > design.json

Prints the copy's design.json with its RTL, bench, model and constraint
paths prefixed by COPY, so that the sign-off command reads the copy from the
project root. The test cases and documents stay the project's.
"""

import json
import sys

copy = sys.argv[1].rstrip("/")
design = json.load(open(f"{copy}/design.json"))


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
