# ============================================================================
# revision2_design.py    Design file of the patched copy for sign-off
# ============================================================================
# Writes the patched copy's design.json with every path taken from the
# project's root, and the bench pointed at the copy's vectors.

import json
import sys

folder = sys.argv[1].rstrip("/")
design = json.load(open(f"{folder}/design.json"))


def moved(paths):
    return [f"{folder}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
design["bench"]["data"] = moved(design["bench"]["data"])
design["bench"]["plusargs"] = [f"{run} +cases={folder}/tests/cases/" for run in design["bench"]["plusargs"]]
design["model"] = f"{folder}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
