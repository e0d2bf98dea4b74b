#!/usr/bin/env python3
# Splice the rerouted nets into the patched DEF

import argparse
import sys

import def_nets

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


def fail(text):
    print(f"eco splice: FAIL {text}")
    sys.exit(1)


# Read the change list and both DEFs
with open(arguments.nets) as handle:
    changed = [line.strip() for line in handle if line.strip()]
try:
    patched_lines = def_nets.read(arguments.patched)
    patched, order = def_nets.entries(patched_lines, "NETS", arguments.patched)
    routed, _ = def_nets.entries(def_nets.read(arguments.routed), "NETS", arguments.routed)
except def_nets.DefError as error:
    fail(error)
if not changed:
    fail(f"{arguments.nets} names no net")
print(f"eco splice: {len(changed)} changed nets of {len(order)}")

# Check that each routed net keeps the connections of the patch
for name in changed:
    if name not in patched or name not in routed:
        fail(f"net {name} is missing from {arguments.patched if name not in patched else arguments.routed}")
    if def_nets.header(routed[name]) != def_nets.header(patched[name]):
        fail(f"net {name} has other connections in {arguments.routed} than in {arguments.patched}")

# Replace the changed nets' entries and keep every other line
start, end = def_nets.section(patched_lines, "NETS", arguments.patched)
lines = patched_lines[:start + 1]
for name in order:
    lines += routed[name] if name in changed else patched[name]
lines += patched_lines[end:]
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines))
print(f"eco splice: wrote {arguments.out}")

# Measure the wire of the changed nets before and after
before = {}
after = {}
vias_before = vias_after = 0
rows = []
try:
    for name in changed:
        old, old_vias = def_nets.wire_length(patched[name])
        new, new_vias = def_nets.wire_length(routed[name])
        for layer, length in old.items():
            before[layer] = before.get(layer, 0) + length
        for layer, length in new.items():
            after[layer] = after.get(layer, 0) + length
        vias_before += old_vias
        vias_after += new_vias
        rows.append(f"{name:50s} {sum(old.values()) / 1000:10.2f} {sum(new.values()) / 1000:10.2f} "
                    f"{old_vias:6d} {new_vias:6d}")
except def_nets.DefError as error:
    fail(error)

# Write the report by net and by layer
layers = sorted(set(before) | set(after), key=lambda layer: (layer.startswith("Top"), layer))
report = ["# Wire of the rerouted nets, um: before (the patched 1.0 wiring) and after", "",
          f"{'net':50s} {'before':>10s} {'after':>10s} {'vias':>6s} {'vias':>6s}"] + rows + [""]
report.append(f"{'layer':12s} {'before':>10s} {'after':>10s} {'added':>10s}")
for layer in layers:
    old = before.get(layer, 0) / 1000
    new = after.get(layer, 0) / 1000
    report.append(f"{layer:12s} {old:10.2f} {new:10.2f} {new - old:10.2f}")
old = sum(before.values()) / 1000
new = sum(after.values()) / 1000
report.append(f"{'total':12s} {old:10.2f} {new:10.2f} {new - old:10.2f}")
report.append(f"{'vias':12s} {vias_before:10d} {vias_after:10d} {vias_after - vias_before:10d}")
with open(arguments.report, "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report[-len(layers) - 4:]))
