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
parser.add_argument("--port-inputs", nargs="*", default=[],
                    help="regular expressions of output ports whose driver's input nets are kept clear too")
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

    # Collect every net of their paths, clock nets included: the bound
    # raises the launch clock late and the capture clock early, so even the
    # clock nets that both sides share count against the path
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
                if fields[1] in chosen:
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

# Read every net of the layout with its connections
def read_nets(path):
    nets = {}
    statement = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            head = text.split(" + ", 1)[0]
            words = head.split()
            if words[:1] != ["-"]:
                fail(f"cannot read the net statement {text[:80]}")
            name = words[1].replace("\\", "")
            nets[name] = [(instance.replace("\\", ""), pin)
                          for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return nets


# Keep only the listed nets that the layout still has, since repair in a
# new layout can remove or rename a net
if arguments.def_file:
    if not os.path.exists(arguments.def_file):
        fail(f"{arguments.def_file} is missing")
    nets = read_nets(arguments.def_file)
    gone = kept - set(nets)
    kept -= gone
    say(f"{len(gone)} listed nets are not in {arguments.def_file} and leave the list")
    unknown = found - set(nets)
    if unknown:
        fail(f"{len(unknown)} nets of the screens are not in {arguments.def_file}, such as {sorted(unknown)[0]}")

# Add the nets that the patterns pick from the layout, and the input nets of
# the buffers that drive the chosen output ports
if arguments.patterns or arguments.port_inputs:
    if not arguments.def_file:
        fail("patterns need the final DEF")
    for pattern in arguments.patterns:
        picked = {name for name in nets if re.fullmatch(pattern, name)}
        if not picked:
            fail(f"no net of {arguments.def_file} matches {pattern}")
        say(f"{len(picked)} nets match {pattern}")
        found |= picked
    inputs = {}
    for name, connections in nets.items():
        for instance, pin in connections:
            inputs.setdefault(instance, []).append((pin, name))
    for pattern in arguments.port_inputs:
        picked = set()
        for name, connections in nets.items():
            if not any(instance == "PIN" and re.fullmatch(pattern, pin) for instance, pin in connections):
                continue
            found.add(name)
            for instance, pin in connections:
                if instance != "PIN" and pin in ("X", "Y", "Q"):
                    picked |= {net for other, net in inputs[instance] if other == "A"}
        if not picked:
            fail(f"no port of {arguments.def_file} matching {pattern} has a buffered driver")
        say(f"{len(picked)} driver input nets of the ports {pattern}")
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
