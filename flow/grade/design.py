#!/usr/bin/env python3
# Design descriptions of the 2.4 GS/s grade

import argparse
import filecmp
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True)
parser.add_argument("--period", type=float, required=True)
arguments = parser.parse_args()
source = arguments.source
period = arguments.period


def fail(text):
    print(f"grade design: FAIL {text}")
    sys.exit(1)


# Name the patched copy wherever it differs from the frozen file
def relocate(files):
    result = []
    for name in files:
        copy = os.path.join(source, name)
        if os.path.exists(copy) and not filecmp.cmp(copy, name, shallow=False):
            result.append(copy)
        else:
            result.append(name)
    return result


# Run the core clock and every bench run at the grade's period
def set_period(design):
    core = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(core) != 1:
        fail("the design has no single clk entry")
    core[0]["period_ns"] = period
    core[0]["target_ns"] = period
    design["bench"]["plusargs"] = [f"{run} +period_ns={period:g}" for run in design["bench"]["plusargs"]]


# Top: the patched copy's description, as the copy step wrote it
top_path = os.path.join(source, "design.json")
if not os.path.exists(top_path):
    fail(f"{top_path} is missing")
with open(top_path) as handle:
    top = json.load(handle)
if any("+period_ns=" in run for run in top["bench"]["plusargs"]):
    fail(f"{top_path} already carries a period")
set_period(top)

# Partition: the frozen description with the patched files, and the bench
# runs of the top, which drive the partition where it stands
with open("designs/eps_part.json") as handle:
    part = json.load(handle)
part["files"] = relocate(part["files"])
part["bench"]["files"] = relocate(part["bench"]["files"])
if isinstance(part.get("model"), str):
    part["model"] = relocate([part["model"]])[0]
part["bench"]["plusargs"] = list(top["bench"]["plusargs"])
core = [clock for clock in part["clocks"] if clock["port"] == "clk"]
core[0]["period_ns"] = period
core[0]["target_ns"] = period

# Name the grade's own flow settings and constraints
top["flow"] = {"config": "flow/grade/riomar_eps.mk", "sdc": ["constraints/riomar_eps_2g4_flow.sdc"]}
part["flow"] = {"config": "flow/grade/eps_part.mk", "sdc": ["constraints/eps_part_2g4_flow.sdc"]}

# Write both
with open(top_path, "w") as handle:
    json.dump(top, handle, indent=2)
    handle.write("\n")
os.makedirs(os.path.join(source, "designs"), exist_ok=True)
part_path = os.path.join(source, "designs", "eps_part.json")
with open(part_path, "w") as handle:
    json.dump(part, handle, indent=2)
    handle.write("\n")
print(f"grade design: {top_path} and {part_path} at {period:g} ns, "
      f"{len(top['bench']['plusargs'])} bench runs")
