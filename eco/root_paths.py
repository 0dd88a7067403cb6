#!/usr/bin/env python3
# ============================================================================
# root_paths.py
# A patched copy's design.json with paths from the project root
# ============================================================================

import json
import sys

design_path, tree = sys.argv[1], sys.argv[2]
with open(design_path) as file:
    design = json.load(file)


def rooted(path):
    return f"{tree}/{path}"


# Every file and folder that the design and its bench name
design["files"] = [rooted(path) for path in design["files"]]
design["inc"] = [rooted(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [rooted(path) for path in design["bench"][key]]
design["spec"] = rooted(design["spec"])
design["model"] = rooted(design["model"])
design["flow"]["config"] = rooted(design["flow"]["config"])
design["flow"]["sdc"] = [rooted(path) for path in design["flow"]["sdc"]]

json.dump(design, sys.stdout, indent=2)
print()
