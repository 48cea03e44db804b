#!/usr/bin/env python3
"""Record of the top's repair cells, from the facts that hold_record.tcl writes at one corner.

Prints, for the hold cells (hold*): their count by master and area, by the load that each chain pads, by what
stands behind it (a flip-flop with only buffers between, logic, or an input port), by launching and capturing
clock group with the mean clock arrival of each group, by register stage, and at the SRAM inputs the hold
requirement and the arrival that the chain starts from; and for the setup rebuffers (rebuffer*): their count by
the net that the original driver drives. Stops on a fact line that it cannot read, on a repair cell without a
driver, and on a file without repair cells or clock pins.

Usage: hold_record.py FACTS.tsv
"""
import re
import sys
from collections import Counter, defaultdict

def fail(message):
    sys.exit(f"hold_record: {message}")


def plain(name):
    """a name as the timing reports write it, without the database's escapes"""
    return name.replace("\\", "")


def number(text):
    return None if text == "-" else float(text)


def base_name(pin):
    """register name without its bit and pin: u_back.g_queue\\[3\\].u_left.hold_data\\[17\\]/CLK -> ...hold_data"""
    inst = pin.rsplit("/", 1)[0].replace("\\", "")
    inst = re.sub(r"\[\d+\]$", "", inst)
    inst = re.sub(r"_reg$", "", inst)
    return re.sub(r"\[\d+\]", "[*]", inst)


def load_kind(pin, master):
    if pin.startswith("port:"):
        return "output port"
    term = pin.rsplit("/", 1)[1]
    if master.startswith("fakeram_256x128"):
        return "queue SRAM write data (wd_in)" if term.startswith("wd_in") else "queue SRAM address and enables"
    if master.startswith("fakeram7_256x256"):
        return "depth SRAM inputs"
    if master == "rast_slice":
        return "slice inputs"
    if master.startswith(("SDF", "DFF")):
        if term == "SI":
            return "flip-flop scan inputs"
        if term == "SE":
            return "flip-flop scan enables"
        return "flip-flop data inputs"
    if master.startswith("ICG"):
        return "clock gate enables"
    return "logic inputs"


def is_register(master):
    return master.startswith(("SDF", "DFF", "fakeram", "rast_slice"))


def main():
    if len(sys.argv) != 2:
        fail("usage: hold_record.py FACTS.tsv")
    repairs = {}
    driver = {}
    loads = defaultdict(list)
    sinks = {}
    groups = {}
    through = {}
    paths = {}
    cells = None
    areas = {}
    run = None
    fields = {"run": 4, "area": 3, "repair": 5, "drv": 5, "load": 6, "sink": 6, "group": 3, "through": 4, "path": 9, "cells": 2}
    with open(sys.argv[1]) as facts:
        for number_, line in enumerate(facts, 1):
            parts = line.rstrip("\n").split("\t")
            if parts[0] not in fields or len(parts) != fields[parts[0]]:
                fail(f"line {number_} is not a fact: {line.strip()[:80]}")
            kind = parts[0]
            if kind == "repair":
                repairs[parts[1]] = (parts[2], parts[3], parts[4])
            elif kind == "drv":
                driver[parts[1]] = (parts[2], parts[3], number(parts[4]))
            elif kind == "load":
                loads[parts[1]].append((parts[2], parts[3], number(parts[4]), number(parts[5])))
            elif kind == "sink":
                sinks[plain(parts[1]).rsplit("/", 1)[0]] = (parts[2], parts[3], number(parts[4]), number(parts[5]))
            elif kind == "through":
                through[parts[1]] = (parts[2], parts[3])
            elif kind == "path":
                paths[(parts[1], parts[2])] = (float(parts[3]), float(parts[4]), float(parts[5]), float(parts[6]),
                                               int(parts[7]), parts[8])
            elif kind == "run":
                run = parts[1:]
            elif kind == "area":
                areas[parts[1]] = float(parts[2])
            elif kind == "cells":
                cells = int(parts[1])
            else:
                groups[parts[1]] = parts[2]
    if not repairs:
        fail("no repair cell in the facts")
    if not sinks:
        fail("no clock pin in the facts")
    if cells is None:
        fail("no cell count in the facts")
    if run is None:
        fail("no run line in the facts")
    for name, (_, in_net, out_net) in repairs.items():
        if in_net not in driver:
            fail(f"no driver for the input net {in_net} of {name}")

    hold = {n: r for n, r in repairs.items() if n.startswith("hold")}
    rebuffers = {n: r for n, r in repairs.items() if n.startswith("rebuffer")}

    def inst_of(pin):
        return pin.rsplit("/", 1)[0]

    def passes(pin, master):
        """a cell that a chain walks through: a repair cell, or a port buffer"""
        inst = inst_of(pin)
        return inst in repairs or (re.match(r"^input\d+$", inst) and master.startswith("BUF"))

    def source(net):
        """the original driver of a net, walking back through repair cells and port buffers"""
        seen = 0
        while True:
            pin, master, arrival = driver[net]
            if pin.startswith("port:") or not passes(pin, master):
                return pin, master, arrival, net
            inst = inst_of(pin)
            if inst in repairs:
                net = repairs[inst][1]
            else:
                # a port buffer outside the facts: its input is the port that it buffers
                return pin, master, arrival, net
            seen += 1
            if seen > 500:
                fail(f"driver walk from {net} does not end")

    def ends(net, depth=0):
        """the loads at the end of the chains that leave a net, walking forward through repair cells"""
        found = []
        for pin, master, arrival, required in loads.get(net, []):
            inst = inst_of(pin)
            if inst in repairs:
                found.extend(ends(repairs[inst][2], depth + 1))
            else:
                found.append((pin, master, arrival, required))
            if depth > 500:
                fail(f"load walk from {net} does not end")
        return found

    def group_of(pin):
        inst = inst_of(pin)
        return sinks[inst][1] if inst in sinks else None

    # mean clock arrival by group, registers and memories only (clock gates pass the clock on)
    early_by_group = defaultdict(list)
    late_by_group = defaultdict(list)
    for inst, (master, group, first, late) in sinks.items():
        if master.startswith("ICG"):
            continue
        if first is not None:
            early_by_group[group].append(first)
        if late is not None:
            late_by_group[group].append(late)

    def mean(values):
        return sum(values) / len(values) if values else float("nan")

    print("Generated by flow/common/hold_record.py from the facts of flow/common/hold_record.tcl (make top-hold-record):")
    print(f"{run[1]} at the {run[0]} corner, parasitics from {run[2]}, func constraints with scan_en free as the flow has them")
    print("\nRepair cells of the top")
    print(f"  standard cells {cells} (fill and taps aside), hold cells {len(hold)}, setup rebuffers {len(rebuffers)}")
    masters = Counter(m for m, _, _ in hold.values())
    unknown = sorted({m for m, _, _ in repairs.values() if m not in areas})
    if unknown:
        fail("no area for " + ", ".join(unknown))
    hold_area = sum(areas[m] for m, _, _ in hold.values())
    rebuffer_area = sum(areas[m] for m, _, _ in rebuffers.values())
    print("  hold cells by master: " + ", ".join(f"{m} {c}" for m, c in masters.most_common()))
    print(f"  area: hold cells {hold_area:.1f} um2, rebuffers {rebuffer_area:.1f} um2")

    # every hold cell: the worst hold path through it, from its start to its end
    if len(through) != len(hold):
        fail(f"{len(hold)} hold cells but {len(through)} paths through them")
    by_load = Counter()
    by_source = Counter()
    by_pair = Counter()
    by_stage = Counter()
    slack_bins = Counter()
    pair_skew = defaultdict(list)
    no_path = 0
    for name in hold:
        start, end = through[name]
        if start == "-":
            no_path += 1
            by_load["no hold path"] += 1
            continue
        if (start, end) not in paths:
            fail(f"no path fact for {start} -> {end}")
        slack, arrival, required, hold_delay, count, first = paths[(start, end)]
        start_inst, end_inst = inst_of(start), inst_of(end)
        start_master = sinks[start_inst][0] if start_inst in sinks else ("port" if "/" not in start else "other")
        end_master = sinks[end_inst][0] if end_inst in sinks else ("port" if "/" not in end else "other")
        kind = load_kind(end if "/" in end else "port:" + end, end_master)
        by_load[kind] += 1
        if "/" not in start:
            behind = "an input port " + re.sub(r"[\[_].*$", "", start) + "_*"
        elif first == "logic":
            behind = "logic"
        else:
            behind = "a flip-flop or SRAM, only buffers between"
        by_source[behind] += 1
        launch = sinks[start_inst][1] if start_inst in sinks else "port"
        capture = sinks[end_inst][1] if end_inst in sinks else "port"
        by_pair[(launch, capture)] += 1
        if start_inst in sinks and end_inst in sinks:
            launch_clock = sinks[start_inst][2]
            pair_skew[(launch, capture)].append((sinks[end_inst][3] - launch_clock, required - launch_clock,
                                                 arrival - hold_delay - launch_clock, hold_delay, slack))
            by_stage[(base_name(start), base_name(end))] += 1
        slack_bins[min(int(slack // 10) * 10, 60)] += 1

    print("\nHold cells by the end of the worst hold path through them")
    for kind, count in by_load.most_common():
        print(f"  {count:6d}  {kind}")
    print("\nHold cells by what stands between that path's start and its first hold cell")
    for kind, count in by_source.most_common():
        print(f"  {count:6d}  {kind}")
    print("\nHold cells by the slack of the worst hold path through them (ps, bins of 10, 60 and more together)")
    for low in sorted(slack_bins):
        print(f"  {slack_bins[low]:6d}  {low:3d}{' and more' if low == 60 else f' to {low + 10}'}")

    print("\nClock arrival by group at this corner (ps, registers and SRAMs, mean of early / mean of late)")
    for group in sorted(early_by_group):
        print(f"  {group:18s} {len(early_by_group[group]):5d}  {mean(early_by_group[group]):7.1f} "
              f"{mean(late_by_group[group]):7.1f}")

    print("\nHold cells by launching and capturing clock group, over the worst hold paths through them (ps, means):")
    print("  skew: the capture's late clock arrival less the launch's early one, before the credit for the shared tree")
    print("  need: the hold requirement at the end less the launch's early clock arrival")
    print("  path: the arrival at the end less the hold cells' delay and the launch's early clock arrival")
    print("  cells: the hold cells' delay; slack: what is left")
    print(f"  {'cells':>6s}  {'launch':18s}    {'capture':18s} {'skew':>6s} {'need':>6s} {'path':>6s} {'cells':>6s} {'slack':>6s}")
    for (launch, capture), count in by_pair.most_common(25):
        rows_ = pair_skew.get((launch, capture), [])
        if rows_:
            figure = " ".join(f"{mean([r[i] for r in rows_]):6.1f}" for i in range(5))
        else:
            figure = "     -"
        print(f"  {count:6d}  {launch:18s} -> {capture:18s} {figure}")

    print("\nRegister-to-register stages with the most hold cells (launching -> capturing register)")
    for (launch, capture), count in by_stage.most_common(20):
        print(f"  {count:6d}  {launch} -> {capture}")

    # SRAM inputs: the requirement that the path starts from, against the path without its hold cells
    print("\nSRAM inputs on those paths, per end pin (ps: mean, least, most)")
    print("  requirement: hold requirement at the pin less the launch's early clock arrival")
    print("  path:        arrival at the pin less the hold cells' delay and the launch's early clock arrival")
    print("  skew:        the SRAM's late clock arrival less the launch's early one")
    rows = defaultdict(lambda: defaultdict(list))
    for (start, end), (slack, arrival, required, hold_delay, count, first) in paths.items():
        end_inst, start_inst = inst_of(end), inst_of(start)
        if end_inst not in sinks or not sinks[end_inst][0].startswith("fakeram") or start_inst not in sinks:
            continue
        kind = load_kind(end, sinks[end_inst][0])
        launch_clock = sinks[start_inst][2]
        rows[kind]["requirement"].append(required - launch_clock)
        rows[kind]["path"].append(arrival - hold_delay - launch_clock)
        rows[kind]["skew"].append(sinks[end_inst][3] - launch_clock)
        rows[kind]["hold cells"].append(count)
        rows[kind]["slack"].append(slack)
    for kind in sorted(rows):
        print(f"  {kind} ({len(rows[kind]['path'])} pins)")
        for label in ("requirement", "path", "skew", "hold cells", "slack"):
            values = rows[kind][label]
            print(f"    {label:12s} {mean(values):7.1f} {min(values):7.1f} {max(values):7.1f}")

    # rebuffers by the loads that they serve: the chains of repair cells that leave an original driver, to their ends
    print("\nSetup rebuffers by the loads at the end of their chains (the register, memory or slice pin most of")
    print("them reach, bits joined; logic where the chain ends only at gates)")
    by_target = Counter()
    for name, (master, in_net, out_net) in rebuffers.items():
        terminal = ends(out_net)
        labels = Counter()
        for pin, load_master, _, _ in terminal:
            if pin.startswith("port:"):
                labels["output port " + re.sub(r"\[\d+\]", "[*]", pin[5:])] += 1
            elif load_master == "rast_slice":
                labels["slice pin " + re.sub(r"\[\d+\]", "[*]", pin.rsplit("/", 1)[1])] += 1
            elif is_register(load_master):
                labels[base_name(pin)] += 1
            else:
                labels["logic"] += 1
        by_target[labels.most_common(1)[0][0] if labels else "nothing"] += 1
    for label, count in by_target.most_common(20):
        print(f"  {count:6d}  {label}")
    print(f"  {sum(by_target.values()) - sum(c for _, c in by_target.most_common(20)):6d}  others")

if __name__ == "__main__":
    main()
