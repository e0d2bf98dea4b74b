# Base layer XOR of two GDS files

import re
import sys

import pya

# Read the metal and via layers, with their pin and label datatypes, from
# the stream-out map: layer_map, before, after, threads and report
routing = re.compile(r"(Metal|Via|TopMetal|TopVia)\d")
metal = set()
with open(layer_map) as handle:
    for line in handle:
        words = line.split()
        if len(words) >= 4 and not line.startswith("#") and routing.match(words[1] if words[0] == "NAME" else words[0]):
            metal.add(int(words[2]))
if not metal:
    print(f"base xor: FAIL no layers in {layer_map}")
    sys.exit(1)

# Read both layouts
layouts = []
for name in (before, after):
    layout = pya.Layout()
    layout.read(name)
    layouts.append(layout)
    print(f"base xor: {name}, top cell {layout.top_cell().name}")

# Compare every layer that is not metal or via, in both layouts
base = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()
               if info.layer not in metal})
store = pya.DeepShapeStore()
store.threads = int(threads)
lines = [f"{'layer':10s} {'before':>12s} {'after':>12s} {'xor':>8s}"]
failed = []
for layer, datatype in base:
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    count = difference.count()
    lines.append(f"{layer:>4d}/{datatype:<5d} {regions[0].count():12d} {regions[1].count():12d} {count:8d}")
    print(f"base xor: {lines[-1]}")
    if count:
        box = difference.bbox()
        failed.append(f"{layer}/{datatype} differs in {count} shapes within {box.to_dtype(layouts[0].dbu)} um")
empty = [line for line in lines[1:] if int(line.split()[1]) == 0]

# List which metal and via layers the change touches, for the mask list
names = {}
with open(layer_map) as handle:
    for line in handle:
        words = line.split()
        if len(words) >= 4 and not line.startswith("#") and routing.match(words[0]):
            names.setdefault(int(words[2]), words[0])
touched = []
for layer in sorted(metal):
    datatypes = sorted({info.datatype for layout in layouts for info in layout.layer_infos() if info.layer == layer})
    count = 0
    for datatype in datatypes:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            regions.append(pya.Region() if index is None else
                           pya.Region(layout.top_cell().begin_shapes_rec(index), store))
        count += (regions[0] ^ regions[1]).count()
    print(f"base xor: routing layer {names.get(layer, layer)} ({layer}) differs in {count} shapes")
    if count:
        touched.append(names.get(layer, str(layer)))
routing_line = f"changed metal and via layers: {', '.join(touched) or 'none'}"
if not base or len(empty) == len(base):
    failed.append("no base layer holds shapes")

lines.append(routing_line)
lines.append(f"base layers {len(base)}, differing {sum(1 for text in failed if 'differs' in text)}")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
for text in failed:
    print(f"base xor: FAIL {text}")
print(f"base xor: {lines[-1]}")
sys.exit(1 if failed else 0)
