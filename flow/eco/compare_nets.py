#!/usr/bin/env python3
# Untouched nets and cells of the change against the 1.0 DEF

import argparse
import sys

import def_nets

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

faults = []


def fault(text):
    faults.append(text)
    print(f"eco compare: FAIL {text}")


with open(arguments.nets) as handle:
    changed = {line.strip() for line in handle if line.strip()}
lines = []
try:
    before_lines = def_nets.read(arguments.before)
    after_lines = def_nets.read(arguments.after)

    # Compare the sections that a metal change leaves alone
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS"):
        old = before_lines[slice(*def_nets.section(before_lines, name, arguments.before))]
        new = after_lines[slice(*def_nets.section(after_lines, name, arguments.after))]
        lines.append(f"{name:16s} {len(old) - 1:8d} lines {'identical' if old == new else 'DIFFERENT'}")
        if old != new:
            fault(f"section {name} differs")

    # Compare the die, rows and tracks ahead of the sections
    old = [line for line in before_lines[:def_nets.section(before_lines, "VIAS", arguments.before)[0]]
           if not line.startswith("#")]
    new = [line for line in after_lines[:def_nets.section(after_lines, "VIAS", arguments.after)[0]]
           if not line.startswith("#")]
    lines.append(f"{'header':16s} {len(old):8d} lines {'identical' if old == new else 'DIFFERENT'}")
    if old != new:
        fault("die, rows or tracks differ")

    # Compare every net entry that the change list does not name
    before, _ = def_nets.entries(before_lines, "NETS", arguments.before)
    after, _ = def_nets.entries(after_lines, "NETS", arguments.after)
except def_nets.DefError as error:
    fault(error)
    sys.exit(1)

untouched = 0
differing = []
for name, entry in before.items():
    if name in changed:
        continue
    if name not in after:
        fault(f"net {name} is gone but not in the change list")
        continue
    untouched += 1
    if entry != after[name]:
        differing.append(name)
for name in sorted(set(after) - set(before) - changed):
    fault(f"net {name} is new but not in the change list")
for name in differing[:20]:
    fault(f"net {name} differs from 1.0")
added = sorted(set(after) - set(before))
gone = sorted(set(before) - set(after))
lines.append(f"{'NETS':16s} {untouched:8d} untouched nets, {len(differing)} differing; "
             f"{len(changed)} changed, {len(added)} new, {len(gone)} gone")
if untouched == 0:
    fault("no untouched net to compare")

with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
for line in lines:
    print(f"eco compare: {line}")
sys.exit(1 if faults else 0)
