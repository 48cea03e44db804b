"""Write, or check, the sign-off file of the top's supply feed points at the assumed bumps.

usage: python3 flow/common/power_sources_toml.py FLOW_FILE TARGET [--check]

FLOW_FILE is power_sources.toml, which flow/rast_top/power_sources.tcl writes into the reports in the floorplan stage:
three points on every M9 strap of a net under each bump's pad. TARGET (signoff/rast_top.sources.toml) is that list under
[power], with a header, for the top's sign-off configuration to include. With --check the script writes nothing, and
fails when TARGET differs from what FLOW_FILE gives, so a committed list cannot fall behind the floorplan.
"""
import sys
import tomllib

flow_file, target = sys.argv[1], sys.argv[2]
check = sys.argv[3:] == ["--check"]
if sys.argv[3:] and not check:
    sys.exit(f"unknown arguments {sys.argv[3:]}")

try:
    text = open(flow_file).read()
except OSError as error:
    sys.exit(f"power sources: cannot read {flow_file}: {error}")
sources = tomllib.loads(text).get("sources", {})
for net in ("VDD", "VSS"):
    points = sources.get(net)
    if not points or not all(len(point) == 3 and point[0] == "M9" for point in points):
        sys.exit(f"power sources: {flow_file} has no list of M9 points for {net}")
if set(sources) != {"VDD", "VSS"}:
    sys.exit(f"power sources: {flow_file} names nets {sorted(sources)}, expected VDD and VSS")

lines = ["# Supply feed points of rast_top for sign-off's ir check: the bumps that the floorplan assumes, 40 um apart on each",
         "# rail, VSS half a pitch off VDD, 16 um pads, three points on every M9 strap of the net under each pad",
         f"# ({len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS points).",
         "# Generated: flow/common/power_sources_toml.py from the power_sources.toml that flow/rast_top/power_sources.tcl",
         "# writes in the floorplan stage. Rewrite it with 'make top-sources'; 'make sources-check-top' fails when it differs.",
         "[power]"]
lines += [line for line in text.splitlines() if line.strip()]
wanted = "\n".join(lines) + "\n"

if check:
    try:
        committed = open(target).read()
    except OSError as error:
        sys.exit(f"FAIL power sources: cannot read {target}: {error}")
    if committed != wanted:
        sys.exit(f"FAIL power sources: {target} differs from the feed points of this floorplan ({flow_file}); run make top-sources")
    print(f"pass power sources: {target} equals the floorplan's {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS points")
else:
    open(target, "w").write(wanted)
    print(f"wrote {target}: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS points")
