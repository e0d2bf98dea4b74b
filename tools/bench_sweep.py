#!/usr/bin/env python3
# Testbench runs over core periods and start states

import argparse
import concurrent.futures
import csv
import json
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", action="append", required=True, help="LABEL=design.json, once for each release")
parser.add_argument("--models", nargs="*", default=[])
parser.add_argument("--defines", nargs="*", default=[])
parser.add_argument("--periods", nargs="+", required=True)
parser.add_argument("--start-periods", nargs="*", default=[])
parser.add_argument("--starts", nargs="*", default=[], help="start states for the start periods: random:N or 1")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--out", required=True)
parser.add_argument("--simulator", default="poppy")
arguments = parser.parse_args()


def fail(text):
    print(f"bench sweep: FAIL {text}")
    sys.exit(1)


# Describe every run of every release
runs = []
for entry in arguments.design:
    label, path = entry.split("=", 1)
    with open(path) as handle:
        design = json.load(handle)
    sources = arguments.models + design["files"] + design["bench"]["files"]
    for name in sources:
        if not os.path.exists(name):
            fail(f"{name} of {label} is missing")
    for plusargs in design["bench"]["plusargs"]:
        words = [word for word in plusargs.split() if not word.startswith("+period_ns=")]
        name = ",".join(word.lstrip("+") for word in words)
        for period in arguments.periods:
            runs.append((label, name, period, "x", sources, design["bench"]["top"], design["top"], words))
        for period in arguments.start_periods:
            for start in arguments.starts:
                runs.append((label, name, period, start, sources, design["bench"]["top"], design["top"], words))
print(f"bench sweep: {len(runs)} runs on {arguments.jobs} threads")

os.makedirs(arguments.out, exist_ok=True)


# Run one, and read its verdict from the last lines
def simulate(run):
    label, name, period, start, sources, bench_top, dut_top, words = run
    command = [arguments.simulator, "sim", *sources, *[f"-D{define}" for define in arguments.defines], "-nospecify",
               "--top", bench_top, "--threads", "1", "--seed", "1"]
    if start != "x":
        command += [f"--two-state={start}", "--two-state-module", dut_top]
    command += words + [f"+period_ns={period}"]
    log = os.path.join(arguments.out, f"{label}_{name}_{period}_{start.replace(':', '')}.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    with open(log) as handle:
        lines = handle.read().splitlines()
    failure = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    if result.returncode == 0 and failure is None and lines and lines[-1].strip() == "BENCH PASS":
        return run, "PASS", ""
    return run, "FAIL", failure or (lines[-1] if lines else "no output")


results = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    for run, verdict, reason in pool.map(simulate, runs):
        label, name, period, start = run[:4]
        results[(label, name, period, start)] = (verdict, reason)
        print(f"bench sweep: {label} {name} {period} ns start {start}: {verdict} {reason}".rstrip(), flush=True)

# Table of verdicts, one row per release and run
columns = [(period, "x") for period in arguments.periods]
columns += [(period, start) for period in arguments.start_periods for start in arguments.starts]
with open(os.path.join(arguments.out, "table.csv"), "w", newline="") as handle:
    table = csv.writer(handle)
    table.writerow(["release", "run"] + [f"{period} {start}" for period, start in columns])
    for key in dict.fromkeys((run[0], run[1]) for run in runs):
        table.writerow([key[0], key[1]] + [results[(key[0], key[1], period, start)][0] for period, start in columns])

failed = [key for key, value in results.items() if value[0] != "PASS"]
for key in failed:
    print(f"bench sweep: failed {' '.join(key)}: {results[key][1]}")
if failed:
    fail(f"{len(failed)} of {len(results)} runs failed, table in {arguments.out}/table.csv")
print(f"bench sweep: PASS, {len(results)} runs, table in {arguments.out}/table.csv")
