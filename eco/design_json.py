#!/usr/bin/env python3
"""Writes the design description of the patched copy, with every path that the copy holds moved under it."""
import json
import os
import sys

source, copy_root, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    if os.path.exists(os.path.join(copy_root, path)):
        return os.path.join(copy_root, path)
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
for path in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not os.path.exists(path):
        sys.exit(f"design_json: {path} is missing")
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
