#!/usr/bin/env python3
"""Writes a design description of the grade: a level's description with the core clock at the grade's period and the
grade's constraints and flow settings; the files, the bench and the model stay as the source description has them."""
import json
import sys

source, target, period, sdc, config = sys.argv[1:6]
design = json.load(open(source))
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"design_json: {source} has no single clk")
clocks[0]["period_ns"] = float(period)
clocks[0]["target_ns"] = float(period)
if len(design["flow"]["sdc"]) != 1:
    sys.exit(f"design_json: {source} names {len(design['flow']['sdc'])} SDC files, not one")
design["flow"]["sdc"] = [sdc]
design["flow"]["config"] = config
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
