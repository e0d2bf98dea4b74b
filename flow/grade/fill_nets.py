#!/usr/bin/env python3
# Nets that the grade's metal fill keeps away from

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--fill", required=True, help="folder of a fill-bound run")
parser.add_argument("--runs", nargs="+", required=True, help="runs of that folder, such as eps_part-func-slow")
parser.add_argument("--level", required=True, choices=["eps_part", "riomar_eps"])
parser.add_argument("--margin", type=float, default=0.0, help="slack in ns that an endpoint keeps over its bound")
parser.add_argument("--def", dest="def_file", help="final DEF, whose nets the patterns pick")
parser.add_argument("--patterns", nargs="*", default=[], help="regular expressions of nets always kept clear")
parser.add_argument("--list", required=True, help="the list, read and written again")
parser.add_argument("--note", default="", help="the run that the list comes from")
arguments = parser.parse_args()


def say(text):
    print(f"fill nets: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


# Keep every net of the list as it stands, so that the list only grows
kept = set()
if os.path.exists(arguments.list):
    with open(arguments.list) as handle:
        kept = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
say(f"{len(kept)} nets in {arguments.list}")
found = set()

# Take the endpoints that the screen leaves short with every net raised
for run in arguments.runs:
    screen = os.path.join(arguments.fill, f"screen_{run}.tsv")
    paths = os.path.join(arguments.fill, f"paths_{run}.tsv")
    for path in (screen, paths):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    short = set()
    with open(screen) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["endpoint", "check", "clock", "slack", "raised_slack"]:
            fail(f"{screen} has an unknown header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if float(fields[4]) < arguments.margin:
                short.add(fields[0])

    # Collect the data nets of their paths and the clock nets that the two
    # sides do not share
    chosen = set()
    written = set()
    nets = set()
    with open(paths) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "path":
                written.add(fields[6])
                if fields[6] in short:
                    chosen.add(fields[1])
            elif fields[0] == "stage":
                if fields[1] in chosen and (fields[2] == "data" or fields[6] == "0"):
                    nets.add(fields[5])
            else:
                fail(f"{paths} has an unknown row {fields[0]}")
    missing = short - written
    if missing:
        fail(f"{len(missing)} short endpoints of {run} have no written path, such as {sorted(missing)[0]}; "
             f"raise FILL_LIMIT")

    # Give each net to its own level: partition nets of a flat run carry
    # the instance's name
    for net in nets:
        match = re.match(r"u_part[0-3]/(.*)$", net)
        if arguments.level == "eps_part" and (match or run.startswith("eps_part")):
            found.add(match.group(1) if match else net)
        elif arguments.level == "riomar_eps" and not match and not run.startswith("eps_part"):
            found.add(net)
    say(f"{run}: {len(short)} endpoints short by a margin of {arguments.margin:g} ns, "
        f"{len(nets)} nets on their paths")

# Add the nets that the patterns pick from the layout
if arguments.patterns:
    if not arguments.def_file or not os.path.exists(arguments.def_file or ""):
        fail("patterns need the final DEF")
    names = set()
    with open(arguments.def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    for pattern in arguments.patterns:
        picked = {name for name in names if re.fullmatch(pattern, name)}
        if not picked:
            fail(f"no net of {arguments.def_file} matches {pattern}")
        say(f"{len(picked)} nets match {pattern}")
        found |= picked

# Write the list
total = sorted(kept | found)
with open(arguments.list, "w") as handle:
    handle.write(f"# Nets that the grade's metal fill keeps 2 um away from ({arguments.level})\n")
    handle.write("# Written by flow/grade/fill_nets.py; do not edit.\n")
    if arguments.note:
        handle.write(f"# {arguments.note}\n")
    for name in total:
        handle.write(f"{name}\n")
say(f"{len(total)} nets written to {arguments.list}, {len(total) - len(kept)} new")
