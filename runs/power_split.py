"""Split a top's own power by Liberty from sign-off's per-instance table (power/instances.tsv of a sign-off report).

usage: python3 runs/power_split.py SIGNOFF_DIR [SIGNOFF_DIR ...]

Each instance's total power falls in one class: the SRAM macros (fakeram cells), the flip-flops (DFF and SDF cells),
the clock network (the clock tree's buffers and loads, clkbuf_ and clkload instances, the clk_ repeaters and every
ICG cell) and the other logic. Fillers, taps and decaps read zero. The slices' own power is not in the table, and
sign-off adds the specification's SRAM figures and the slices' power on top of this sum. A missing table, a line
that does not parse or a table without SRAMs, flip-flops or clock cells stops the script.
"""
import os
import re
import sys

CLASSES = ("SRAM", "clock", "flops", "other")


def split(path):
    sums = dict.fromkeys(CLASSES, 0.0)
    counts = dict.fromkeys(CLASSES, 0)
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_split: unexpected header in {path}: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_split: {path} line {number} does not parse: {line.strip()}")
            instance, cell, total = fields[0], fields[1], float(fields[5])
            if cell.startswith("fakeram"):
                kind = "SRAM"
            elif re.match(r"(DFF|SDF)", cell):
                kind = "flops"
            elif cell.startswith("ICG") or re.match(r"(clkbuf|clkload|clk_)", instance):
                kind = "clock"
            else:
                kind = "other"
            sums[kind] += total
            counts[kind] += 1
    for kind in ("SRAM", "flops", "clock"):
        if not counts[kind]:
            sys.exit(f"power_split: no {kind} instance in {path}")
    return sums


if len(sys.argv) < 2:
    sys.exit(__doc__)
for folder in sys.argv[1:]:
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        sys.exit(f"power_split: no per-instance table {path}")
    sums = split(path)
    total = sum(sums.values())
    parts = ", ".join(f"{kind} {sums[kind] * 1e3:.2f}" for kind in CLASSES)
    print(f"{os.path.basename(os.path.normpath(folder))}: own instances by Liberty {total * 1e3:.2f} mW ({parts})")
