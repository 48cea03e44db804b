#!/usr/bin/env python3
"""Endpoint slack by path class, from the retime sessions' tab-separated lists (endpoint, startpoint, slack in ps)."""
import re
import sys
from pathlib import Path

CLASSES = {
    "rast_slice": [
        ("scan", lambda start, end: re.search(r"/(SI|SE)$", end)),
        ("clock gate enables", lambda start, end: end.endswith("/ENA")),
        ("ports", lambda start, end: "/" not in start or "/" not in end),
        ("register file read into evaluators",
         lambda start, end: ".u_eval_" in end and (start.startswith("u_prf") or "/u_read." in start
                                                    or re.match(r"u_pipe_\w+\.(edge_value|group)", start))),
        ("evaluator step loop", lambda start, end: ".u_eval_" in start and ".u_eval_" in end),
        ("evaluators to coverage", lambda start, end: ".u_eval_" in start and "cov" in end),
        ("register file write", lambda start, end: end.startswith("u_prf")),
    ],
    "rast_top": [
        ("scan", lambda start, end: re.search(r"/(SI|SE)$", end)),
        ("clock gate enables", lambda start, end: end.endswith("/ENA")),
        ("SRAM feeders into slices", lambda start, end: re.match(r"u_slice_\d+/tile_", end)),
        ("slice pins", lambda start, end: start.startswith("u_slice_") or end.startswith("u_slice_")),
        ("ports", lambda start, end: "/" not in start or "/" not in end),
        ("SRAM", lambda start, end: ".u_macro/" in start or ".u_macro/" in end),
        ("traversal step loop", lambda start, end: start.startswith("u_front.u_traverse") and end.startswith("u_front.u_traverse")),
        ("setup", lambda start, end: end.startswith("u_front.u_setup")),
        ("strip", lambda start, end: start.startswith("u_back.") or end.startswith("u_back.")),
        ("front end", lambda start, end: end.startswith("u_front.")),
    ],
}


def classify(level, start, end):
    for name, test in CLASSES[level]:
        if test(start, end):
            return name
    return "other"


def main():
    folder = Path(sys.argv[1])
    for level in ("rast_slice", "rast_top"):
        for corner, kind in (("SS", "setup"), ("FF", "hold")):
            path = folder / f"{level}_{corner}.tsv"
            if not path.is_file() or path.stat().st_size == 0:
                sys.exit(f"missing or empty: {path}")
            table = {}
            for number, line in enumerate(path.read_text().splitlines(), 1):
                fields = line.split("\t")
                if len(fields) != 3:
                    sys.exit(f"{path}:{number}: unparsed line")
                end, start, slack = fields[0], fields[1], float(fields[2])
                row = table.setdefault(classify(level, start, end), [0, 0, 0.0, float("inf"), 0])
                row[0] += 1
                if slack < 0:
                    row[1] += 1
                    row[2] += slack
                if slack < 10:
                    row[4] += 1
                row[3] = min(row[3], slack)
            print(f"{level} {kind} at {corner}")
            print(f"  {'class':36s} {'ends':>6s} {'missing':>8s} {'TNS ps':>9s} {'worst ps':>9s} {'under 10':>9s}")
            for name, (count, missing, total, worst, close) in sorted(table.items(), key=lambda item: item[1][3]):
                print(f"  {name:36s} {count:6d} {missing:8d} {total:9.1f} {worst:9.1f} {close:9d}")
            print()


main()
