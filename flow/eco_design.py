# Design description of a patched source copy: the same design with its files taken from the copy
#
# Run as: python3 eco_design.py COPY OUT, where COPY holds design.json and the patched sources.

import json
import os
import sys

copy, out = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(copy, "design.json")))


def moved(path):
    candidate = os.path.join(copy, path)
    return candidate if os.path.exists(candidate) else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
if design.get("model"):
    design["model"] = moved(design["model"])
missing = [path for path in design["files"] + bench["files"] if not os.path.exists(path)]
if missing:
    sys.exit("eco_design: missing " + ", ".join(missing))
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
