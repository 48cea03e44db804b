"""Write the excerpt of a release run: `make signoff` in a clean clone, its log kept whole.

usage: python3 runs/excerpt.py LOG CLONE HEADER > runs/signoff/release_COMMIT.txt

LOG is the run's whole output, ending in a line 'EXIT <status>'; CLONE is the clone's root, whose build/ the run filled.
The excerpt keeps, in the log's order: every line of both sign-off runs (checks, notes, figures, verdict), the clock
arrival items of the top's sign-off report (the reference of every port budget, at each corner), the own checks' result
lines, the first lines of the hand-off manifest and the pin summary of each level. The clone's paths are written as
build/. Anything that cannot be found stops the script, so an excerpt is never partial.
"""
import json
import os
import re
import sys

log_path, clone, header = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(log_path).read().splitlines()
build = os.path.realpath(os.path.join(clone, "build"))


def clean(line):
    return line.replace(build + "/", "build/").replace(os.path.join(clone, "build") + "/", "build/")


def fail(message):
    sys.exit(f"excerpt: {message}")


if not lines or not re.fullmatch(r"EXIT \d+", lines[-1]):
    fail(f"{log_path} does not end in 'EXIT <status>'")
out = [f"# {header}", "# written by runs/excerpt.py from the run's log, its top sign-off report and its hand-off set", ""]

# both sign-off runs, whole
starts = [i for i, line in enumerate(lines) if re.match(r"signoff \S+: rast_(slice|top) ", line)]
if len(starts) != 2:
    fail(f"{len(starts)} sign-off runs in the log, 2 expected")
for start in starts:
    end = next((i for i in range(start, len(lines)) if re.match(r"SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)", lines[i])), None)
    if end is None:
        fail(f"no verdict after line {start + 1}")
    out += [clean(line) for line in lines[start:end + 1]] + [""]

# the top's clock arrival at each corner, from its sign-off report
report = os.path.join(build, "signoff", "rast_top", "report.json")
items = json.load(open(report))["checks"]["clocks"]["items"]
arrivals = [item for item in items if re.fullmatch(r"port_skew/func/(SS|TT|FF)/(clk|hclk)", item["name"])]
if len(arrivals) != 6:
    fail(f"{len(arrivals)} port_skew items of mode func in {report}, 6 expected")
out.append("# the top's sign-off report, check clocks: port registers against the mean clock arrival, mode func")
out += [f"{item['status']:5} {item['name']}: {item['text']}" for item in arrivals] + [""]

# own checks
first = next((i for i, line in enumerate(lines) if i > starts[-1] and line.startswith("SIGNOFF ")), None)
keep = re.compile(r"^(pass |FAIL |note |figure |not applicable|floorplan check|CHECK |equivalence |xstate|XSTATE|resets released"
                  r"|checked |chain scan_in|scan flops|scan shift|SCAN SHIFT|flat timing|[a-z_]+: (pass|FAIL))")
placements = re.compile(r"^pass (u_slice_\d at |u_back\..*u_macro )")
chains = re.compile(r"^pass scan_out\[\d+\]: ")
own, skipped, shifted = [], 0, 0
for line in lines[first + 1:-1]:
    if placements.match(line):
        skipped += 1
    elif chains.match(line):
        shifted += 1
    elif keep.match(line):
        own.append(clean(line))
if not own:
    fail("no own check lines after the sign-off runs")
out.append(f"# own checks, their result lines; left out: {skipped} lines that place each slice and SRAM, and {shifted} lines"
           " of the scan shift, one a chain, that its SCAN SHIFT line sums")
out += own + [""]

# hand-off set
manifest = os.path.join(build, "handoff", "MANIFEST.txt")
out.append("# first lines of build/handoff/MANIFEST.txt")
out += open(manifest).read().splitlines()[:8] + [""]
for level in ("rast_slice", "rast_top"):
    pins = os.path.join(build, "handoff", level, f"{level}.pins.txt")
    text = open(pins).read().splitlines()
    summary = [line for line in text if re.match(r"^(# rast|(west|north|east|south): |supply )", line)]
    if not summary:
        fail(f"no summary in {pins}")
    out.append(f"# build/handoff/{level}/{level}.pins.txt, its edge lines")
    out += summary + [""]
out.append(lines[-1])
print("\n".join(out))
