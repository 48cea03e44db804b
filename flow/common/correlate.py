#!/usr/bin/env python3
"""usage: correlate.py pick LEVEL SIGNOFF OUT [COUNT] [PER_CLASS]
       correlate.py table LEVEL SIGNOFF OUT [FIX ...]

Times are in ps. Each part is its share of flow slack less sign-off slack, positive where the flow reads better.
"""
import os
import re
import sys

CORNERS = {"SS": "max", "FF": "min"}
THRESHOLD = 3.0
SCAN_PORT = re.compile(r"^scan_(in|out|en)")


class Failure(Exception):
    pass


def read_signoff(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    slacks = {}
    sinks = {}
    references = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "slack":
                    side, role, _, slack, end, start = fields[1:7]
                    if side not in ("max", "min"):
                        raise ValueError(side)
                    value = float(slack) * 1000
                    key = (side, end)
                    if key not in slacks or value < slacks[key][0]:
                        slacks[key] = (value, role, start)
                elif kind == "sink":
                    sinks[fields[2]] = float(fields[3]) * 1000
                elif kind == "reference":
                    references[fields[1]] = (fields[2], float(fields[3]) * 1000)
            except (ValueError, IndexError):
                raise Failure(f"{path}:{number}: cannot read '{line.strip()[:120]}'")
    if not slacks:
        raise Failure(f"{path}: no slack rows")
    return slacks, sinks, references


def pin_cell(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def pin_name(pin):
    return pin.rsplit("/", 1)[1] if "/" in pin else pin


def is_port(pin):
    return "/" not in pin


def classify(level, end, start, start_master="", end_master=""):
    ends = (start, end)
    if pin_name(end) in ("SI", "SE") or any(is_port(pin) and SCAN_PORT.match(pin) for pin in ends):
        return "scan"
    if level == "top":
        if "fakeram" in start_master + end_master or any(".u_sram.u_macro/" in pin for pin in ends):
            return "SRAM"
        if any(re.match(r"^u_slice_\w+/", pin) for pin in ends):
            return "slice pins"
        if any(is_port(pin) for pin in ends):
            return "ports"
        strip = re.compile(r"^(broadcast_|north_|south_|staged_|release_|row_|u_back\.g_queue\[|u_back\.row_)")
        if any(strip.match(pin) for pin in ends):
            return "strip"
        return "other"
    if any(pin.startswith("u_prf") for pin in ends):
        return "register file"
    if any(".u_eval_" in pin for pin in ends):
        return "fine evaluators"
    if any(re.search(r"(^|\.)cov_", pin) for pin in ends):
        return "coverage"
    if any(is_port(pin) for pin in ends):
        return "ports"
    return "other"


def classes(level):
    if level == "top":
        return ["strip", "SRAM", "slice pins", "ports", "scan", "other"]
    return ["register file", "fine evaluators", "coverage", "ports", "scan", "other"]


def pick(level, signoff, out, count=50, per_class=10):
    os.makedirs(out, exist_ok=True)
    for corner, side in CORNERS.items():
        slacks, _, _ = read_signoff(os.path.join(signoff, "timing", "func", corner, "sta.tsv"))
        rows = sorted((value, end, role, start) for (row_side, end), (value, role, start) in slacks.items()
                      if row_side == side)
        chosen = {end for _, end, _, _ in rows[:count]}
        taken = {}
        for value, end, role, start in rows:
            kind = classify(level, end, start)
            if taken.get(kind, 0) < per_class:
                taken[kind] = taken.get(kind, 0) + 1
                chosen.add(end)
        with open(os.path.join(out, f"ends_{corner}.tsv"), "w") as stream:
            for value, end, role, start in rows:
                if end in chosen:
                    stream.write(f"{side}\t{role}\t{end}\t{start}\n")
        print(f"{corner}: {len(chosen)} {'setup' if side == 'max' else 'hold'} endpoints of {len(rows)}")


FIELDS = ["side", "role", "end", "start", "start_master", "end_master", "launch_pin", "capture_pin", "slack",
          "launch", "launch_mean", "offset", "cells", "nets", "stages", "capture", "capture_mean", "crpr",
          "margin", "edge", "worst", "check", "worst_start"]


def read_facts(path, wanted):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    ends = {}
    clock_pins = {}
    references = {}
    annotation = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "end":
                    row = dict(zip(FIELDS, fields[1:]))
                    for name in FIELDS[8:21]:
                        row[name] = float(row[name])
                    ends[(row["side"], row["end"])] = row
                elif fields[0] == "clock_pin":
                    clock_pins[fields[1]] = [float(value) for value in fields[2:5]]
                elif fields[0] == "reference":
                    references[fields[1]] = fields[2]
                elif fields[0] == "unannotated":
                    annotation = int(fields[1])
            except (ValueError, IndexError, KeyError):
                raise Failure(f"{path}:{number}: cannot read '{line.strip()[:120]}'")
    lost = [end for end in wanted if end not in ends]
    if lost:
        raise Failure(f"{path}: {len(lost)} endpoints not timed, first {lost[0][1]}")
    return ends, clock_pins, references, annotation


def sense(side):
    return 1.0 if side == "max" else -1.0


def split(flow, other, signoff_slack, sinks, signoff_references, references, other_clocks):
    """Parts of flow slack less sign-off slack for one endpoint.

    The clock parts take sign-off's mean arrival from its sink rows, or from its reference rows where a
    port delay counts from a reference pin. A pin without a row, such as a macro's clock pin, takes the
    second session's mean and is marked '*'."""
    direction = sense(flow["side"])

    def signoff_mean(pin, through_port):
        if pin == "-":
            return None, ""
        if through_port:
            for clock, reference in references.items():
                if reference == pin and clock in signoff_references:
                    return signoff_references[clock][1], ""
        if pin in sinks:
            return sinks[pin], ""
        if pin in other_clocks:
            return other_clocks[pin][2], "*"
        raise Failure(f"no clock arrival of sign-off at {pin}")

    launch_so, launch_mark = signoff_mean(flow["launch_pin"], is_port(flow["start"]))
    capture_so, capture_mark = signoff_mean(flow["capture_pin"], is_port(flow["end"]))
    parts = {
        "launch": 0.0 if launch_so is None else -direction * (flow["launch_mean"] - launch_so),
        "capture": 0.0 if capture_so is None else direction * (flow["capture_mean"] - capture_so),
        "cells": -direction * ((flow["cells"] + flow["offset"]) - (other["cells"] + other["offset"])),
        "nets": -direction * (flow["nets"] - other["nets"]),
    }
    difference = flow["slack"] - signoff_slack
    parts["remainder"] = difference - sum(parts.values())
    parts["crpr"] = direction * (flow["crpr"] - other["crpr"])
    parts["check"] = -(flow["margin"] - other["margin"])
    parts["session"] = other["slack"] - signoff_slack
    parts["difference"] = difference
    parts["mark"] = launch_mark + capture_mark or "-"
    return parts


PART_NAMES = ["launch", "capture", "cells", "nets", "remainder"]


def summarise(level, rows, title):
    lines = [title, ""]
    header = f"{'class':16} {'ends':>4} {'worst':>7} {'mean':>7} " + \
        " ".join(f"{name:>9}" for name in PART_NAMES) + f" {'>3 ps':>5}"
    for side, label in (("max", "setup at SS"), ("min", "hold at FF")):
        lines += [label, header]
        for kind in classes(level):
            chosen = [row for row in rows if row["side"] == side and row["class"] == kind]
            if not chosen:
                lines.append(f"{kind:16} {0:>4}")
                continue
            differences = [row["difference"] for row in chosen]
            worst = max(differences, key=abs)
            mean = sum(differences) / len(differences)
            largest = [max((row[name] for row in chosen), key=abs) for name in PART_NAMES]
            over = sum(abs(value) > THRESHOLD for value in differences)
            lines.append(f"{kind:16} {len(chosen):>4} {worst:>7.1f} {mean:>7.1f} " +
                         " ".join(f"{value:>9.1f}" for value in largest) + f" {over:>5}")
        lines.append("")
    return lines


def table(level, signoff, out, fixes):
    rows = []
    notes = []
    summaries = {}
    for corner, side in CORNERS.items():
        slacks, sinks, signoff_references = read_signoff(os.path.join(signoff, "timing", "func", corner, "sta.tsv"))
        wanted = []
        with open(os.path.join(out, f"ends_{corner}.tsv")) as stream:
            for line in stream:
                row_side, _, end, _ = line.rstrip("\n").split("\t")
                wanted.append((row_side, end))
        flow, flow_clocks, flow_references, flow_annotation = read_facts(os.path.join(out, f"facts_flow_{corner}.tsv"), wanted)
        other, other_clocks, other_references, other_annotation = read_facts(os.path.join(out, f"facts_signoff_{corner}.tsv"), wanted)
        notes.append(f"{corner}: unannotated drivers {flow_annotation} with the flow's SPEF, {other_annotation} with sign-off's")
        for clock, pin in sorted(flow_references.items()):
            signoff_pin = signoff_references.get(clock, ("-", 0))[0]
            notes.append(f"{corner}: reference pin of {clock}: flow {pin}, sign-off {signoff_pin}")
        for variant in ["flow"] + fixes:
            if variant == "flow":
                sessions, references = flow, flow_references
            else:
                sessions, _, references, _ = read_facts(os.path.join(out, f"facts_{variant}_{corner}.tsv"), wanted)
            variant_rows = []
            for key in wanted:
                value, role, start = slacks[key]
                row = dict(sessions[key])
                if abs(row["slack"]) > 1e6 or abs(other[key]["slack"]) > 1e6:
                    raise Failure(f"{corner}: {key[1]} has no slack")
                row.update(split(row, other[key], value, sinks, signoff_references, references, other_clocks))
                row["signoff"] = value
                row["corner"] = corner
                row["variant"] = variant
                row["class"] = classify(level, row["end"], row["start"], row["start_master"], row["end_master"])
                variant_rows.append(row)
            summaries.setdefault(variant, []).extend(variant_rows)
            rows.extend(variant_rows)

    with open(os.path.join(out, "endpoints.tsv"), "w") as stream:
        columns = ["variant", "corner", "class", "end", "start", "slack", "worst", "signoff", "difference"] + \
            PART_NAMES + ["crpr", "check", "session", "mark"]
        stream.write("\t".join(columns) + "\n")
        for row in rows:
            stream.write("\t".join(f"{row[name]:.2f}" if isinstance(row[name], float) else str(row[name])
                                   for name in columns) + "\n")

    lines = [f"correlation of {level}: flow slack less sign-off slack (ps), positive where the flow reads better", ""]
    lines += notes + [""]
    for variant, variant_rows in summaries.items():
        lines += summarise(level, variant_rows, f"== {variant}")
        largest = {name: max((row[name] for row in variant_rows), key=abs) for name in ("crpr", "check", "session")}
        lines.append(f"largest within the remainder: pessimism removal {largest['crpr']:.1f}, setup or hold time "
                     f"{largest['check']:.1f}; the second session against sign-off {largest['session']:.1f}")
        other_start = [row for row in variant_rows if row["worst"] < row["slack"] - 0.5]
        lines.append(f"endpoints whose worst path here starts elsewhere and reads over 0.5 ps worse: {len(other_start)}")
        lines.append("")
    with open(os.path.join(out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main(argv):
    try:
        if len(argv) >= 4 and argv[0] == "pick":
            pick(argv[1], argv[2], argv[3], *[int(value) for value in argv[4:6]])
        elif len(argv) >= 4 and argv[0] == "table":
            table(argv[1], argv[2], argv[3], argv[4:])
        else:
            print(__doc__, file=sys.stderr)
            return 2
    except Failure as failure:
        print(f"correlation: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
