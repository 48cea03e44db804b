#!/usr/bin/env python3
"""Writes the compact derivative's design description from release 1.2's patched copy: every path that the
derivative's copy holds moved under it, the derivative's memory models in the bench, the macro list and the
derivative's flow settings."""
import json
import os
import sys

source, copy_root, target, config = sys.argv[1:5]
design = json.load(open(source))
eco_root = os.path.dirname(source)


def moved(path):
    if path.startswith(eco_root + "/"):
        path = path[len(eco_root) + 1:]
    if os.path.exists(os.path.join(copy_root, path)):
        return os.path.join(copy_root, path)
    return path


design["files"] = [moved(path) for path in design["files"]]
bench = [moved(path) for path in design["bench"]["files"]]

# the bench's queue read log stays release 1.2's package, which the half-width model fills in pairs
queue_model = [path for path in bench if path.endswith("tests/models/fakeram_256x128.v")]
if len(queue_model) != 1:
    sys.exit(f"design_json: {source} names no single fakeram_256x128 model")
at = bench.index(queue_model[0]) + 1
bench[at:at] = [moved("tests/models/fakeram_256x64.v")]

# the depth macros' model of the derivative checks the gated clock, as the half-width model does
depth_model = [i for i, path in enumerate(bench) if path.endswith("tests/models/fakeram7_256x256.v")]
if len(depth_model) != 1:
    sys.exit(f"design_json: {source} names no single fakeram7_256x256 model")
bench[depth_model[0]] = moved("tests/models/fakeram7_256x256_gated.v")
design["bench"]["files"] = bench
design["model"] = moved(design["model"])

if "fakeram_256x128" not in design["macros"]:
    sys.exit(f"design_json: {source} lists no fakeram_256x128")
design["macros"] = ["fakeram_256x64" if name == "fakeram_256x128" else name for name in design["macros"]]
design["flow"]["config"] = config
if design["flow"]["sdc"] != ["constraints/rast_top.func.sdc"]:
    sys.exit(f"design_json: {source} names {design['flow']['sdc']}, not release 1.2's constraints")
design["flow"]["sdc"] = ["constraints/rast_top_compact.func.sdc"]

for path in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not os.path.exists(path):
        sys.exit(f"design_json: {path} is missing")
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
