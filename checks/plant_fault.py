#!/usr/bin/env python3
# Faults for the checks

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)")
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate)")


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def instances(text):
    for match in INSTANCE.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        yield match, match.group(1), match.group(2).strip(), pins


def replace_pin(text, match, pin, value):
    body = match.group(0)
    changed, count = re.subn(r"\." + pin + r"\(((?:[^()]|\([^()]*\))*)\)", "." + pin + "(" + value + ")", body)
    if count != 1:
        sys.exit(f"fault: {match.group(2).strip()} has no single pin {pin}")
    return text[:match.start()] + changed + text[match.end():]


def cut_chain(arguments):
    text = read(arguments.input)
    flops = [entry for entry in instances(text) if entry[1].startswith("sg13g2_sdf")]
    if not flops:
        sys.exit(f"fault: {arguments.input} has no scan flops")
    match, cell, name, pins = flops[len(flops) // 2]
    write(arguments.output, replace_pin(text, match, "SCD", "1'b0"))
    print(f"fault: scan input of {name} ({cell}) tied low, was {pins['SCD']}")


def untie_reset(arguments):
    text = read(arguments.input)
    drivers = {}
    for entry in instances(text):
        for pin, net in entry[3].items():
            if pin in OUTPUTS:
                drivers[net] = entry
    net = arguments.port
    for _ in range(20):
        if net not in drivers:
            sys.exit(f"fault: nothing drives {net}")
        match, cell, name, pins = drivers[net]
        if "RESET_B" in pins:
            write(arguments.output, replace_pin(text, match, "RESET_B", "1'b1"))
            print(f"fault: reset of {name} ({cell}), which drives {arguments.port}, tied high")
            return
        if not PASSING.match(cell):
            sys.exit(f"fault: {arguments.port} comes from {name} ({cell}), not a flop")
        net = pins["A"]
    sys.exit(f"fault: no flop found behind {arguments.port}")


def early_clock(arguments):
    text = read(arguments.input)
    flops = [entry for entry in instances(text) if "RESET_B" in entry[3] and "CLK" in entry[3]]
    clocked = [entry for entry in flops if entry[3]["CLK"] != arguments.root]
    if not clocked:
        sys.exit(f"fault: no flop of {arguments.input} is clocked below {arguments.root}")
    match, cell, name, pins = clocked[0]
    write(arguments.output, replace_pin(text, match, "CLK", arguments.root))
    print(f"fault: {name} ({cell}) clocked from {arguments.root}, was {pins['CLK']}")


def stuck_bit(arguments):
    text = read(arguments.input)
    old = "assign A_DOUT=  dr_r;"
    if old not in text:
        sys.exit(f"fault: {arguments.input} has no read data assignment")
    new = ("reg stuck;\n"
           f"initial stuck = $sformatf(\"%m\") == \"{arguments.instance}\";\n"
           f"assign A_DOUT = dr_r | (P_DATA_WIDTH'(stuck) << {arguments.bit});")
    write(arguments.output, text.replace(old, new))
    print(f"fault: read data bit {arguments.bit} stuck high in {arguments.instance}")


def remove_component(arguments):
    text = read(arguments.input)
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    section = text[start:end]
    found = re.search(r"\n\s*- (\S+) (" + arguments.master + r")\b[^;]*;", section)
    if not found:
        sys.exit(f"fault: {arguments.input} has no {arguments.master} component")
    count = int(re.match(r"\nCOMPONENTS (\d+)", section).group(1))
    section = section[:found.start()] + section[found.end():]
    section = re.sub(r"^\nCOMPONENTS \d+", f"\nCOMPONENTS {count - 1}", section)
    write(arguments.output, text[:start] + section + text[end:])
    print(f"fault: {found.group(1)} ({found.group(2)}) removed")


def add_wire(arguments):
    text = read(arguments.input)
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    unit = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    found = re.search(r"\n    - (\S+) [^;]*?\+ ROUTED [^;]*?( ;)", text[start:end])
    if not found:
        sys.exit(f"fault: {arguments.input} has no routed net")
    x0, y0 = (round(float(value) * unit) for value in arguments.start.split(","))
    x1, y1 = (round(float(value) * unit) for value in arguments.end.split(","))
    wire = f"\n      NEW {arguments.layer} ( {x0} {y0} ) ( {x1} {y1} )"
    cut = start + found.start(2)
    write(arguments.output, text[:cut] + wire + text[cut:])
    print(f"fault: {arguments.layer} wire of {found.group(1)} from ({arguments.start}) to ({arguments.end}) um")


def permittivity(arguments):
    text = read(arguments.input)
    changed, count = re.subn(r"^(\s*DIELECTRIC\s+\w+\s*\{[^}]*\bER=)[\d.]+", r"\g<1>" + arguments.value, text, flags=re.M)
    if count == 0:
        sys.exit(f"fault: {arguments.input} has no dielectric")
    write(arguments.output, changed)
    print(f"fault: {count} dielectrics of {arguments.input} at a relative permittivity of {arguments.value}")


def fill_spacing(arguments):
    with open(arguments.input) as handle:
        settings = json.load(handle)
    rule = settings["layers"].get(arguments.layer)
    if rule is None:
        sys.exit(f"fault: {arguments.input} has no {arguments.layer} fill")
    old = rule["space_to_metal"]
    rule["space_to_metal"] = arguments.space

    # Keep the one layer alone to redraw its fill over the others
    if arguments.alone:
        settings["layers"] = {arguments.layer: rule}
        settings.pop("macro_fill_clearance", None)
    write(arguments.output, json.dumps(settings, indent=2) + "\n")
    print(f"fault: {arguments.layer} fill {arguments.space:g} um from metal, was {old:g} um"
          + (", the other layers left out" if arguments.alone else ""))


def strip_fill(arguments):
    import klayout.db as db

    with open(arguments.rules) as handle:
        rule = json.load(handle)["layers"].get(arguments.layer)
    if rule is None:
        sys.exit(f"fault: {arguments.rules} has no {arguments.layer} fill")
    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    index = layout.find_layer(rule["layer"], rule["fill_datatype"])
    if index is None or top.shapes(index).is_empty():
        sys.exit(f"fault: {arguments.input} has no {arguments.layer} fill in {top.name}")
    count = top.shapes(index).size()
    top.shapes(index).clear()
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)
    print(f"fault: {count} {arguments.layer} fill shapes taken out of {top.name}")


def remove_rows(arguments):
    text = read(arguments.input)
    rows = list(re.finditer(r"^ROW .*\n", text, re.M))
    if len(rows) <= arguments.count:
        sys.exit(f"fault: {arguments.input} has only {len(rows)} rows")
    for row in reversed(rows[-arguments.count:]):
        text = text[:row.start()] + text[row.end():]
    write(arguments.output, text)
    print(f"fault: {arguments.count} of {len(rows)} rows removed")


def scale_period(arguments):
    text = read(arguments.input)
    changed, count = re.subn(r"(-period )([\d.]+|\$\w+)", r"\g<1>" + arguments.period, text, count=1)
    changed, set_count = re.subn(r"^set core_period [\d.]+", "set core_period " + arguments.period, changed,
                                 count=1, flags=re.M)
    if count + set_count == 0:
        sys.exit(f"fault: {arguments.input} creates no clock")
    write(arguments.output, changed)
    print(f"fault: first clock of {arguments.input} at {arguments.period} ns")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(required=True)

command = commands.add_parser("cut-chain")
command.set_defaults(run=cut_chain)

command = commands.add_parser("untie-reset")
command.add_argument("--port", required=True)
command.set_defaults(run=untie_reset)

command = commands.add_parser("early-clock")
command.add_argument("--root", required=True)
command.set_defaults(run=early_clock)

command = commands.add_parser("stuck-bit")
command.add_argument("--instance", required=True)
command.add_argument("--bit", type=int, default=5)
command.set_defaults(run=stuck_bit)

command = commands.add_parser("remove-component")
command.add_argument("--master", required=True)
command.set_defaults(run=remove_component)

command = commands.add_parser("add-wire")
command.add_argument("--layer", required=True)
command.add_argument("--start", required=True)
command.add_argument("--end", required=True)
command.set_defaults(run=add_wire)

command = commands.add_parser("permittivity")
command.add_argument("--value", required=True)
command.set_defaults(run=permittivity)

command = commands.add_parser("fill-spacing")
command.add_argument("--layer", required=True)
command.add_argument("--space", type=float, required=True)
command.add_argument("--alone", action="store_true")
command.set_defaults(run=fill_spacing)

command = commands.add_parser("strip-fill")
command.add_argument("--layer", required=True)
command.add_argument("--rules", required=True)
command.set_defaults(run=strip_fill)

command = commands.add_parser("remove-rows")
command.add_argument("--count", type=int, default=10)
command.set_defaults(run=remove_rows)

command = commands.add_parser("period")
command.add_argument("--period", required=True)
command.set_defaults(run=scale_period)

for command in commands.choices.values():
    command.add_argument("input")
    command.add_argument("output")

arguments = parser.parse_args()
arguments.run(arguments)
