#!/usr/bin/env python3
# Design description of the patched copy, its paths taken from the copy's root
# Usage: design.py COPY_ROOT OUTPUT

import json
import os
import sys

root, output = sys.argv[1:3]
design = json.load(open(os.path.join(root, "design.json")))


def moved(path):
    copied = os.path.join(root, path)
    return copied if os.path.exists(copied) and not path.startswith("sim/") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
