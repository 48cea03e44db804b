"""Summarise a block's abstract LEF by edge and layer: each bus with its pin count, direction and span along the edge.

usage: python3 pin_table.py BLOCK.lef > pins.txt

Signal pins are placed by the edge that their shape touches; supply pins are listed by layer with their shape count.
The script stops on a pin with no shape or one that touches no edge, so a summary is never partial.
"""
import collections
import re
import sys

text = open(sys.argv[1]).read()
macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M)
if not macro:
    sys.exit(f"{sys.argv[1]}: no MACRO")
name, body = macro.group(1), macro.group(2)
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
if not size:
    sys.exit(f"{sys.argv[1]}: no SIZE")
width, height = float(size.group(1)), float(size.group(2))

pins = re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.S | re.M)
if not pins:
    sys.exit(f"{sys.argv[1]}: no PIN")

buses = collections.OrderedDict()
supplies = collections.OrderedDict()
edges_of_layer = collections.defaultdict(collections.Counter)
for pin, block in pins:
    use = re.search(r"USE (\S+) ;", block)
    direction = re.search(r"DIRECTION (\S+) ;", block)
    shapes = re.findall(r"LAYER (\S+) ;((?:\s*RECT [^;]+;)+)", block)
    if not shapes:
        sys.exit(f"{pin}: no shape")
    if use and use.group(1) in ("POWER", "GROUND"):
        for layer, rects in shapes:
            supplies.setdefault((pin, layer), 0)
            supplies[(pin, layer)] += len(re.findall("RECT", rects))
        continue
    layer, rects = shapes[0]
    x0, y0, x1, y1 = (float(v) for v in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", rects).groups())
    tolerance = 1e-3
    if x0 <= tolerance:
        edge, along = "west", (y0 + y1) / 2
    elif x1 >= width - tolerance:
        edge, along = "east", (y0 + y1) / 2
    elif y0 <= tolerance:
        edge, along = "south", (x0 + x1) / 2
    elif y1 >= height - tolerance:
        edge, along = "north", (x0 + x1) / 2
    else:
        sys.exit(f"{pin}: shape {x0} {y0} {x1} {y1} touches no edge")
    bus = re.sub(r"\[\d+\]$", "", pin)
    entry = buses.setdefault((edge, bus), {"count": 0, "layers": collections.Counter(), "lo": along, "hi": along,
                                           "direction": direction.group(1).lower() if direction else "?"})
    entry["count"] += 1
    entry["layers"][layer] += 1
    entry["lo"] = min(entry["lo"], along)
    entry["hi"] = max(entry["hi"], along)
    edges_of_layer[edge][layer] += 1

print(f"# {name}: {width} x {height} um, {sum(e['count'] for e in buses.values())} signal pins;"
      f" written by flow/common/pin_table.py from its abstract LEF")
print("# edge  layers (pins)  bus  pins  direction  span along the edge (um, from the south or west corner)")
for edge in ("west", "north", "east", "south"):
    rows = [(bus, entry) for (side, bus), entry in buses.items() if side == edge]
    if not rows:
        continue
    layers = ", ".join(f"{layer} {count}" for layer, count in sorted(edges_of_layer[edge].items()))
    print(f"{edge}: {sum(entry['count'] for _, entry in rows)} pins ({layers})")
    for bus, entry in sorted(rows, key=lambda row: row[1]["lo"]):
        print(f"  {bus:24} {entry['count']:5}  {entry['direction']:6}  {entry['lo']:8.3f} to {entry['hi']:8.3f}"
              f"  {'/'.join(sorted(entry['layers']))}")
for (pin, layer), count in supplies.items():
    print(f"supply {pin}: {count} shapes on {layer}")
