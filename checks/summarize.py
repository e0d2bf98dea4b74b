#!/usr/bin/env python3
# Verdicts of the flat sessions

import argparse
import re
import sys

NUMBER = r"(-?[\d.]+(?:e[-+]?\d+)?)"


def fields(path, pattern):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"{arguments.name}: FAIL {path} cannot be read ({error.strerror})")
    found = re.match(pattern, text)
    if not found:
        sys.exit(f"{arguments.name}: FAIL {path} is not a summary")
    return found.groups()


def timing():
    rows = []
    for path in arguments.summaries:
        mode, corner, *numbers, unannotated = fields(
            path, r"(\w+)\s+(\w+)\s+setup_wns\s+" + NUMBER + r"\s+setup_tns\s+" + NUMBER + r"\s+hold_wns\s+" + NUMBER
            + r"\s+hold_tns\s+" + NUMBER + r"\s+unannotated\s+(\d+)")
        rows.append((mode, corner, *map(float, numbers), int(unannotated)))
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
    for row in rows:
        print(f"{row[0]:6} {row[1]:6} {row[2]:10.3f} {row[3]:10.3f} {row[4]:10.3f} {row[5]:10.3f}")
    unannotated = max(row[6] for row in rows)
    setup = min(rows, key=lambda row: row[2])
    hold = min(rows, key=lambda row: row[4])
    text = (f"worst setup {setup[2]:.3f} ns ({setup[0]} {setup[1]}), "
            f"worst hold {hold[4]:.3f} ns ({hold[0]} {hold[1]})")
    if unannotated > 0:
        sys.exit(f"{arguments.name}: FAIL {unannotated} loaded drivers have no parasitics ({text})")
    if setup[2] < 0 or hold[4] < 0:
        sys.exit(f"{arguments.name}: FAIL {text}")
    print(f"{arguments.name}: PASS {text}")


def clock():
    failures = []
    parts = []
    for path in arguments.summaries:
        corner, insertion, skew, sinks, unclocked, unannotated = fields(
            path, r"(\w+)\s+insertion\s+" + NUMBER + r"\s+skew\s+" + NUMBER + r"\s+sinks\s+(\d+)\s+unclocked\s+(\d+)"
            + r"\s+unannotated\s+(\d+)")
        insertion = float(insertion)
        skew = float(skew)
        parts.append(f"{corner} insertion {insertion:.3f} ns, skew {skew:.3f} ns over {sinks} pins")
        if insertion > arguments.insertion:
            failures.append(f"{corner} insertion {insertion:.3f} ns over {arguments.insertion} ns")
        if skew > arguments.skew:
            failures.append(f"{corner} skew {skew:.3f} ns over {arguments.skew} ns")
        if int(unclocked) > 0:
            failures.append(f"{corner} has {unclocked} clock pins without an arrival")
        if int(unannotated) > 0:
            failures.append(f"{corner} has {unannotated} loaded drivers without parasitics")
    if failures:
        sys.exit(f"{arguments.name}: FAIL " + "; ".join(failures))
    print(f"{arguments.name}: PASS " + "; ".join(parts))


def power():
    workloads = []
    for label, path in (("full rate", arguments.full), ("scan shift", arguments.scan)):
        workload, total, annotated, unannotated = fields(
            path, r"(\w+)\s+total_mw\s+" + NUMBER + r".*annotated_pct\s+" + NUMBER + r"\s+unannotated\s+(\d+)")
        if float(annotated) < arguments.annotated:
            sys.exit(f"{arguments.name}: FAIL {label} annotates {annotated}% of the pins from its simulation")
        if int(unannotated) > 0:
            sys.exit(f"{arguments.name}: FAIL {label} has {unannotated} loaded drivers without parasitics")
        workloads.append((label, float(total)))
    heavier = max(workloads, key=lambda workload: workload[1])
    lighter = min(workloads, key=lambda workload: workload[1])
    ratio = heavier[1] / lighter[1] if lighter[1] > 0 else float("inf")
    print(f"{arguments.name}: PASS full rate {workloads[0][1]:.2f} mW, scan shift {workloads[1][1]:.2f} mW "
          f"at the typical corner; {heavier[0]} is heavier ({ratio:.2f} times)")


parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
commands = parser.add_subparsers(required=True)

command = commands.add_parser("timing")
command.add_argument("summaries", nargs="+")
command.set_defaults(run=timing)

command = commands.add_parser("clock")
command.add_argument("--insertion", type=float, required=True)
command.add_argument("--skew", type=float, required=True)
command.add_argument("summaries", nargs="+")
command.set_defaults(run=clock)

command = commands.add_parser("power")
command.add_argument("--annotated", type=float, required=True)
command.add_argument("full")
command.add_argument("scan")
command.set_defaults(run=power)

arguments = parser.parse_args()
arguments.run()
