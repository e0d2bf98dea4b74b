#!/usr/bin/env python3
# Faults for the abstract comparison

import argparse
import re
import sys
from decimal import Decimal

PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


def say(text):
    print(f"abstract plant: {text}", flush=True)


def fail(text):
    sys.exit(f"abstract plant: FAIL {text}")


def text_of(value):
    return format(value.normalize(), "f")


# List every RECT line of a pin with its layer
def pin_rects(lines, pin):
    found = []
    name = layer = None
    for index, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            name, layer = match.group(1), None
        elif name is not None and line.strip() == f"END {name}":
            name = None
        elif name == pin and LAYER.match(line):
            layer = LAYER.match(line).group(1)
        elif name == pin and RECT.match(line):
            match = RECT.match(line)
            rect = [Decimal(value) for value in match.group(2, 3, 4, 5)]
            found.append((index, layer, rect))
    return found


def rewrite(lines, index, rect):
    match = RECT.match(lines[index])
    lines[index] = match.group(1) + " ".join(text_of(value) for value in rect) + match.group(6) + "\n"


def move_pin(arguments, lines):
    rects = pin_rects(lines, arguments.pin)
    if not rects:
        fail(f"pin {arguments.pin} has no RECT in {arguments.input}")
    for index, layer, rect in rects:
        moved = [rect[0] + arguments.dx, rect[1] + arguments.dy, rect[2] + arguments.dx, rect[3] + arguments.dy]
        rewrite(lines, index, moved)
        say(f"pin {arguments.pin} {layer} ({' '.join(map(text_of, rect))}) moved to ({' '.join(map(text_of, moved))})")


def resize_supply(arguments, lines):
    x, y = (Decimal(value) for value in arguments.point.split(","))
    rects = [entry for entry in pin_rects(lines, arguments.pin)
             if entry[1] == arguments.layer and entry[2][0] <= x <= entry[2][2] and entry[2][1] <= y <= entry[2][3]]
    if not rects:
        fail(f"no {arguments.pin} {arguments.layer} shape of {arguments.input} holds {arguments.point}")

    # Take the largest shape there and change its short side about the centre line
    index, layer, rect = max(rects, key=lambda entry: (entry[2][2] - entry[2][0]) * (entry[2][3] - entry[2][1]))
    half = arguments.by / 2
    if rect[2] - rect[0] > rect[3] - rect[1]:
        changed = [rect[0], rect[1] - half, rect[2], rect[3] + half]
    else:
        changed = [rect[0] - half, rect[1], rect[2] + half, rect[3]]
    if changed[0] >= changed[2] or changed[1] >= changed[3]:
        fail(f"{arguments.pin} ({' '.join(map(text_of, rect))}) cannot change by {arguments.by} um")
    rewrite(lines, index, changed)
    say(f"{arguments.pin} {layer} ({' '.join(map(text_of, rect))}) made ({' '.join(map(text_of, changed))})")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("move-pin")
    command.add_argument("--pin", required=True)
    command.add_argument("--dx", type=Decimal, default=Decimal(0))
    command.add_argument("--dy", type=Decimal, default=Decimal(0))
    command = commands.add_parser("resize-supply")
    command.add_argument("--pin", required=True)
    command.add_argument("--layer", required=True)
    command.add_argument("--point", required=True)
    command.add_argument("--by", type=Decimal, required=True)
    for command in commands.choices.values():
        command.add_argument("input")
        command.add_argument("output")
    arguments = parser.parse_args()

    try:
        with open(arguments.input) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"cannot read {arguments.input} ({error.strerror})")
    original = list(lines)
    {"move-pin": move_pin, "resize-supply": resize_supply}[arguments.command](arguments, lines)
    if lines == original:
        fail(f"{arguments.output} would equal {arguments.input}")
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
