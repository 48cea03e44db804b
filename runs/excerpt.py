"""Write the excerpt of a release run: `make signoff` in a clean clone, its log kept whole.

usage: python3 runs/excerpt.py LOG CLONE HEADER > runs/signoff/release_COMMIT.txt

LOG is the run's whole output, ending in a line 'EXIT <status>'; CLONE is the clone's root, whose build/ the run filled.
The excerpt keeps, in the log's order: the flow's timing of each final layout that the flow laid out whole, every line of
the five sign-off runs (release 1.2's slice, the 1.50 GHz grade's slice, and release 1.5's three tops: the metal-only
changes of release 1.2's top, the grade's top and the compact derivative's top; checks, notes, figures, verdict), the drop
of each net from their sign-off reports, the clock arrival items of the three tops' sign-off reports (the reference of
every port budget, at each corner), the own checks' result lines with both digest comparisons, the grade's and the
derivative's correlation tables, release 1.5's hand-off manifests' headers and top lines and the pin summary of each
level. The clone's paths are written as build/. Anything that cannot be found stops the script, so an excerpt is never
partial.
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
out = [f"# {header}", "# written by runs/excerpt.py from the run's log, its sign-off reports and its hand-off sets", ""]

# the flow's own timing of each final layout, as the build printed it
for level in ("slice", "top", "1g50/slice", "1g50/top", "compact/top"):
    marker = next((i for i, line in enumerate(lines) if line.startswith("grep -E") and f"build/{level}/timing_final.log" in line),
                  None)
    if marker is None or len(lines) < marker + 4 or not lines[marker + 3].startswith("cells "):
        fail(f"no final timing lines of the {level} in the log")
    out.append(f"# the flow's timing of the final {level}, extracted parasitics")
    out += lines[marker + 1:marker + 4] + [""]

# every sign-off run, whole
starts = [i for i, line in enumerate(lines)
          if re.match(r"signoff \S+: rast_(slice|slice_1g50|top_mend|top_1g50_mend|top_compact_mend) ", line)]
if len(starts) != 5:
    fail(f"{len(starts)} sign-off runs in the log, 5 expected")
for start, stop in zip(starts, starts[1:] + [len(lines)]):
    end = next((i for i in range(start, stop) if re.match(r"SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)", lines[i])), None)
    if end is None:
        fail(f"no verdict after line {start + 1} before the next sign-off run")
    out += [clean(line) for line in lines[start:end + 1]] + [""]

# items that the log does not print: each level's drop per net, and the top's clock arrival at each corner
def items(level, check, pattern, count):
    report = os.path.join(build, "signoff", level, "report.json")
    if not os.path.isfile(report):
        fail(f"no sign-off report {report}")
    found = [item for item in json.load(open(report))["checks"][check]["items"] if re.fullmatch(pattern, item["name"])]
    if len(found) != count:
        fail(f"{len(found)} items {pattern} of check {check} in {report}, {count} expected")
    return [f"{item['status']:5} {item['name']}: {item['text']}" for item in found]


for level in ("rast_slice", "rast_slice_1g50", "rast_top_mend", "rast_top_1g50_mend", "rast_top_compact_mend"):
    out.append(f"# the {level} sign-off report, check ir: the static drop of each net")
    out += items(level, "ir", r"drop/(VDD|VSS)", 2) + [""]
for level in ("rast_top_mend", "rast_top_1g50_mend", "rast_top_compact_mend"):
    out.append(f"# the {level} sign-off report, check clocks: port registers against the mean clock arrival, mode func")
    out += items(level, "clocks", r"port_skew/func/(SS|TT|FF)/(clk|hclk)", 6) + [""]

# own checks
first = next((i for i, line in enumerate(lines) if i > starts[-1] and line.startswith("SIGNOFF ")), None)
keep = re.compile(r"^(pass |FAIL |note |figure |not applicable|floorplan check|CHECK |equivalence |xstate|XSTATE|resets released"
                  r"|checked |chain scan_in|scan flops|scan shift|SCAN SHIFT|flat timing|[a-z_]+: (pass|FAIL)"
                  r"|diagnosis: |cone: |worst (setup|hold) |path compare: |(slow|fast): setup|cells \d|release digests |compact unit: )")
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
digests = [line for line in own if line.startswith("release digests ")]
if len(digests) != 2:
    fail(f"{len(digests)} digest comparisons after the sign-off runs, 2 expected (release 1.2's and the grade's)")
out.append(f"# own checks, their result lines; left out: {skipped} lines that place each slice and SRAM, and {shifted} lines"
           " of the scan shift, one a chain, that its SCAN SHIFT line sums")
out += own + [""]

# the grade's correlation (make grade-correlation) and then the derivative's (make compact-correlation): each level's
# header and reference pins, and the tables of the session that reads the parasitics before the constraints, as their
# flows do
for product, level, which, count in (("grade", "slice", 0, 1), ("grade", "top", 0, 2), ("derivative", "top", 1, 2)):
    heads = [i for i, line in enumerate(lines) if line.startswith(f"correlation of {level}:")]
    if len(heads) != count:
        fail(f"{len(heads)} correlation tables of the {level} in the log, {count} expected")
    head = heads[which]
    order = next((i for i in range(head, len(lines)) if lines[i] == "== order"), None)
    end = None if order is None else next((i for i in range(order, len(lines))
                                            if lines[i].startswith("endpoints whose worst path here")), None)
    flow = next((i for i in range(head, len(lines)) if lines[i] == "== flow"), None)
    if order is None or end is None or flow is None or not flow < order:
        fail(f"no table of the session 'order' after the {level}'s correlation header")
    out.append(f"# the {product}'s correlation of the {level}, session 'order': the flow's slack less sign-off's (ps)")
    out += [clean(line) for line in lines[head:flow] if line] + [clean(line) for line in lines[order:end + 1]] + [""]

# release 1.5's hand-off sets
for folder in ("handoff", "handoff_1g50", "handoff_compact"):
    manifest = os.path.join(build, folder, "MANIFEST.txt")
    out.append(f"# build/{folder}/MANIFEST.txt, its header and the top's files")
    manifest_lines = open(manifest).read().splitlines()
    top_lines = [line for line in manifest_lines if " rast_top/" in line]
    if len(manifest_lines) < 3 or not top_lines:
        fail(f"no top files in {manifest}")
    out += manifest_lines[:2] + top_lines + [""]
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
