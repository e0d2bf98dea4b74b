#!/usr/bin/env python3
# Patched copy of the design sources

import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--patches", nargs="*", default=[])
arguments = parser.parse_args()


def fail(text):
    print(f"eco source: FAIL {text}")
    sys.exit(1)


# Copy the frozen sources
out = arguments.out
if os.path.exists(out):
    shutil.rmtree(out)
os.makedirs(out)
for name in ("rtl", "tb", "model"):
    shutil.copytree(name, os.path.join(out, name))
shutil.copy("design.json", out)
print(f"eco source: copied rtl, tb, model and design.json to {out}")

# Apply each patch, refusing any that does not apply cleanly
for patch in arguments.patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-d", out,
                             "-i", os.path.abspath(patch)], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        fail(f"{patch} does not apply: {result.stderr.strip()}")
    print(f"eco source: applied {patch}")

# Point the design description at the copy
path = os.path.join(out, "design.json")
with open(path) as handle:
    design = json.load(handle)
moved = 0


# Name the copy only where a patch changed the file, so that the rest
# stays the frozen design's own
def relocate(files):
    global moved
    result = []
    for name in files:
        copy = os.path.join(out, name)
        if os.path.exists(copy) and not filecmp.cmp(copy, name, shallow=False):
            result.append(copy)
            moved += 1
        else:
            result.append(name)
    return result


design["files"] = relocate(design["files"])
design["bench"]["files"] = relocate(design["bench"]["files"])
if isinstance(design.get("model"), str):
    design["model"] = relocate([design["model"]])[0]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco source: {moved} changed files of {path} point into the copy")
