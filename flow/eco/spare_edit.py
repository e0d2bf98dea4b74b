#!/usr/bin/env python3
# Spare connections of a DEF

import argparse
import re
import sys

SPARE = re.compile(r"^(spare(?:_\d+)+)_(nand|nor|inv|mux|flop)(?:_\d+)?$")
OUTPUTS = {"nand": "Y", "nor": "Y", "inv": "Y", "mux": "X", "flop": "Q"}
INPUTS = {"nand": ["A", "B"], "nor": ["A", "B"], "inv": ["A"], "mux": ["A0", "A1", "S"], "flop": ["D", "RESET_B"]}
TIE_PINS = {"L_LO", "L_HI"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(text):
    print(f"spare edit: FAIL {text}")
    sys.exit(1)


# Hold the DEF text with its placements and the connections of its nets
class Layout:

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.unit = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", self.text, re.M).group(1))

        # Read the placement of every component
        start = self.text.index("\nCOMPONENTS ")
        end = self.text.index("\nEND COMPONENTS", start)
        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                                 self.text[start:end], re.M):
            name, master, x, y, orient = match.groups()
            self.components[name] = (master, int(x), int(y), orient)
        declared = int(re.search(r"^COMPONENTS (\d+) ;", self.text, re.M).group(1))
        if len(self.components) != declared:
            fail(f"read {len(self.components)} of {declared} components")

        # Cut the nets into statements, each with its connections before the first option
        self.nets_start = self.text.index("\nNETS ")
        self.nets_end = self.text.index("\nEND NETS", self.nets_start)
        section = self.text[self.nets_start:self.nets_end]
        first = section.index("\n    - ")
        self.nets_head = section[:first]
        self.statements = [part for part in re.split(r"(?=\n    - )", section[first:]) if part]
        self.net_index = {}
        self.pin_net = {}
        for index, statement in enumerate(self.statements):
            name = statement.split()[1]
            self.net_index[name] = index
            for pin in self.connections(index):
                self.pin_net[pin] = name
        declared = int(re.search(r"NETS (\d+) ;", self.nets_head).group(1))
        if len(self.statements) != declared:
            fail(f"read {len(self.statements)} of {declared} nets")
        self.added = 0
        print(f"spare edit: {len(self.components)} components and {len(self.statements)} nets")

    # Find where a net's connections end, at its first option or its end
    def header_end(self, index):
        statement = self.statements[index]
        found = re.search(r"\s\+\s|;", statement)
        return found.start()

    def connections(self, index):
        statement = self.statements[index]
        return CONNECTION.findall(statement[:self.header_end(index)])

    def spares(self):
        for name in sorted(self.components):
            found = SPARE.match(name)
            if found:
                yield name, found.group(1), found.group(2)

    def is_tied(self, instance, pin):
        net = self.pin_net.get((instance, pin))
        if net is None:
            return False
        return any(other in TIE_PINS for _, other in self.connections(self.net_index[net]))

    # Take a spare as unused while its output is open and its inputs are tied
    def is_unused(self, name, kind):
        return (name, OUTPUTS[kind]) not in self.pin_net and all(self.is_tied(name, pin) for pin in INPUTS[kind])

    def disconnect(self, instance, pin):
        net = self.pin_net.pop((instance, pin), None)
        if net is None:
            return None
        index = self.net_index[net]
        statement = self.statements[index]
        end = self.header_end(index)
        pattern = r"\s*\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)"
        header, count = re.subn(pattern, "", statement[:end], count=1)
        if count != 1:
            fail(f"{instance} {pin} not found on {net}")
        self.statements[index] = header + statement[end:]
        return net

    def connect(self, instance, pin, net):
        if net not in self.net_index:
            self.net_index[net] = len(self.statements)
            self.statements.append(f"\n    - {net} + USE SIGNAL ;")
            self.added += 1
        index = self.net_index[net]
        statement = self.statements[index]
        end = self.header_end(index)
        self.statements[index] = statement[:end].rstrip() + f" ( {instance} {pin} ) " + statement[end:].lstrip()
        self.pin_net[(instance, pin)] = net

    def move(self, instance, pin, net):
        if instance not in self.components:
            fail(f"no component {instance}")
        old = self.disconnect(instance, pin)
        if net:
            self.connect(instance, pin, net)
        print(f"spare edit: {instance} {pin} from {old or 'no net'} to {net or 'no net'}")

    # Write the copy with the count of nets raised by those added
    def write(self, path):
        head = re.sub(r"NETS (\d+) ;", lambda found: f"NETS {int(found.group(1)) + self.added} ;", self.nets_head, count=1)
        text = self.text[:self.nets_start] + head + "".join(self.statements) + self.text[self.nets_end:]
        with open(path, "w") as handle:
            handle.write(text)
        print(f"spare edit: wrote {path}, {self.added} nets added")


# Pick the first unused spare of a kind
def first_unused(layout, kind):
    for name, group, spare_kind in layout.spares():
        if spare_kind == kind and layout.is_unused(name, kind):
            return name
    fail(f"no unused {kind} spare")


def move(layout, arguments):
    for change in arguments.pin:
        target, _, net = change.partition("=")
        instance, _, pin = target.rpartition("/")
        layout.move(instance, pin, net)


def cut(layout, arguments):
    name = arguments.instance or first_unused(layout, "nand")
    found = SPARE.match(name)
    if not found:
        fail(f"{name} is not a spare gate or flop")
    if arguments.load:
        layout.move(name, OUTPUTS[found.group(2)], f"{name}_load")
    layout.move(name, arguments.pin, "")
    print(f"spare edit: fault, {name} {arguments.pin} cut from its tie net" + (", output loaded" if arguments.load else ""))


def use_area(layout, arguments):
    x1, y1, x2, y2 = (round(float(value) * layout.unit) for value in arguments.box.split(","))
    groups = set()
    for name, group, kind in layout.spares():
        master, x, y, orient = layout.components[name]
        if x1 <= x <= x2 and y1 <= y <= y2:
            if (name, OUTPUTS[kind]) not in layout.pin_net:
                layout.move(name, OUTPUTS[kind], f"{name}_load")
            groups.add(group)
    if not groups:
        fail(f"no spare in the box {arguments.box} um")
    print(f"spare edit: fault, every cell of {len(groups)} groups in {arguments.box} um used: {' '.join(sorted(groups))}")


def shift(layout, arguments):
    name = arguments.instance or next(layout.spares())[0]
    master, x, y, orient = layout.components[name]
    step = round(arguments.distance * layout.unit)
    pattern = (r"(- " + re.escape(name) + r" " + re.escape(master) + r" (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( )"
               + f"{x} {y}" + r"( \))")
    text, count = re.subn(pattern, r"\g<1>" + f"{x + step} {y}" + r"\g<2>", layout.text[:layout.nets_start], count=1)
    if count != 1:
        fail(f"no placement of {name}")
    layout.text = text + layout.text[layout.nets_start:]
    layout.nets_end += len(text) - layout.nets_start
    layout.nets_start = len(text)
    print(f"spare edit: fault, {name} moved {arguments.distance} um to the east")


parser = argparse.ArgumentParser(description="Change spare connections or placements in a copy of a DEF")
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("move", help="move pins to other nets, or off every net")
command.add_argument("--pin", action="append", required=True, help="INSTANCE/PIN=NET, an empty NET to cut")
command = commands.add_parser("cut", help="cut an input of an unused spare from its tie net")
command.add_argument("--instance", help="the spare, by default the first unused NAND")
command.add_argument("--pin", default="A")
command.add_argument("--load", action="store_true", help="also load its output, so that it counts as used")
command = commands.add_parser("use-area", help="load the output of every spare placed in a box")
command.add_argument("--box", required=True, help="x1,y1,x2,y2 in um")
command = commands.add_parser("shift", help="move a spare cell")
command.add_argument("--instance", help="the spare, by default the first by name")
command.add_argument("--distance", type=float, default=0.48, help="um to the east")
for command in commands.choices.values():
    command.add_argument("input")
    command.add_argument("output")
arguments = parser.parse_args()

layout = Layout(arguments.input)
{"move": move, "cut": cut, "use-area": use_area, "shift": shift}[arguments.command](layout, arguments)
layout.write(arguments.output)
