#!/usr/bin/env python3
"""Compare release 1.1's worst endpoints of the whole top with the same endpoints after the change, setup at SS from
the timing report's endpoint lists and hold at FF from its path lists; fails where one loses more than the bound."""
import re
import sys

before_prefix, after_prefix = sys.argv[1:3]
count = int(sys.argv[3]) if len(sys.argv) > 3 else 10
bound = float(sys.argv[4]) if len(sys.argv) > 4 else 1.0


def endpoints(path):
    groups = {}
    group = None
    for line in open(path):
        heading = re.match(r"^max_delay/setup group (\S+)", line)
        if heading:
            group = heading.group(1)
            groups[group] = []
            continue
        row = re.match(r"^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
        if row and group:
            groups[group].append((row.group(1), float(row.group(2))))
    if not groups:
        sys.exit(f"path compare: no endpoint list in {path}")
    return groups


def hold_paths(path):
    groups = {}
    endpoint = group = None
    for line in open(path):
        if line.startswith("Endpoint:"):
            endpoint = line.split()[1]
        elif line.startswith("Path Group:"):
            group = line.split()[2]
        elif "slack (" in line and endpoint:
            groups.setdefault(group, []).append((endpoint, float(line.split()[0])))
            endpoint = None
    if not groups:
        sys.exit(f"path compare: no hold path in {path}")
    return groups


failed = False
for kind, reader, suffix in (("setup SS", endpoints, ".ends"), ("hold FF", hold_paths, ".hold")):
    before = reader(before_prefix + suffix)
    after = reader(after_prefix + suffix)
    later = {(group, endpoint): slack for group, rows in after.items() for endpoint, slack in rows}
    worst = sorted(((slack, group, endpoint) for group, rows in before.items() for endpoint, slack in rows))[:count]
    for slack, group, endpoint in worst:
        if (group, endpoint) not in later:
            print(f"FAIL {kind} {group} {endpoint}: {slack:.1f} ps before, not listed after")
            failed = True
            continue
        change = later[(group, endpoint)] - slack
        verdict = "FAIL" if change < -bound else "pass"
        failed |= verdict == "FAIL"
        print(f"{verdict} {kind} {group} {endpoint}: {slack:.1f} -> {later[(group, endpoint)]:.1f} ps ({change:+.1f})")
    for group in sorted(after):
        print(f"worst {kind} {group}: {min(before.get(group, [('', float('nan'))]), key=lambda item: item[1])[1]:.1f} -> "
              f"{min(after[group], key=lambda item: item[1])[1]:.1f} ps ({min(after[group], key=lambda item: item[1])[0]})")
print("path compare: " + ("FAIL" if failed else f"PASS, no path of the top's {count} worst loses more than {bound} ps"))
sys.exit(1 if failed else 0)
