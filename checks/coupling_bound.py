#!/usr/bin/env python3
# Coupling bound of the worst flat paths

import argparse
import math
import os
import re
import sys

EPSILON_0 = 8.854e-3  # fF/um
ORIENTATIONS = {"N", "FN", "S", "FS"}
CHECK = "coupling"


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Layer stack and extraction rules

def layer_stack(path):
    # Stack the layers from the bottom, each conductor on the dielectric below it
    entries = []
    for line in open(path):
        found = re.match(r"^\s*(DIELECTRIC|CONDUCTOR)\s+(\w+)\s*\{([^}]*)\}", line)
        if found:
            fields = dict(re.findall(r"(\w+)=([\d.eE+-]+)", found.group(3)))
            entries.append((found.group(1), found.group(2), fields))
    if not entries:
        fail(f"{path} holds no layer stack")
    level = 0.0
    conductors = {}
    dielectrics = []
    for kind, name, fields in reversed(entries):
        thickness = float(fields["THICKNESS"])
        if kind == "DIELECTRIC":
            dielectrics.append((level, level + thickness, float(fields["ER"])))
            level += thickness
        else:
            conductors[name] = {"bottom": level, "thickness": thickness, "width": float(fields.get("WMIN", 0))}
    return conductors, dielectrics


def read_stack(path, ceiling):
    conductors, dielectrics = layer_stack(path)
    for name in ("Metal1", ceiling):
        if name not in conductors:
            fail(f"{path} has no conductor {name}")
    low = conductors["Metal1"]["bottom"]
    high = conductors[ceiling]["bottom"]
    permittivity = max(er for bottom, top, er in dielectrics if top > low and bottom < high)
    return conductors, high, permittivity, [layer for layer in dielectrics if layer[1] <= low]


def read_rules(path, layers):
    # Take the largest total at the least spacing of any context, which the
    # coupling to one neighbour cannot exceed
    layer = None
    context = None
    worst = 0.0
    for line in open(path):
        found = re.match(r"^Metal (\d+) (\w+)", line)
        if found:
            layer = int(found.group(1))
            context = found.group(2)
            spacing = None
            continue
        fields = line.split()
        if len(fields) != 4 or layer not in layers or context not in ("OVER", "UNDER"):
            continue
        try:
            distance, coupling, fringe, _ = (float(field) for field in fields)
        except ValueError:
            continue
        if spacing is None:
            spacing = distance
        if distance == spacing:
            worst = max(worst, coupling + fringe)
    if worst == 0.0:
        fail(f"{path} has no coupling table for the metal layers")
    return worst * 1000.0  # pF/um to fF/um


def plane_capacitance(conductor, width, ceiling, permittivity, below):
    # A round wire that encloses the cross section, alone under a grounded
    # plane, has more capacitance to it than the real wire among its neighbours
    radius = math.hypot(width, conductor["thickness"]) / 2.0
    centre = conductor["bottom"] + conductor["thickness"] / 2.0
    height = ceiling - centre
    spread = math.acosh(height / radius)

    # Add the energy that a denser dielectric under Metal1 holds, with the
    # field of the bare line charge, which is stronger there than the real one
    share = sum((er / permittivity - 1.0) * math.log(1.0 + (top - bottom) / (centre - top)) / (2.0 * spread)
                for bottom, top, er in below if er > permittivity)
    return 2.0 * math.pi * EPSILON_0 * permittivity / spread * (1.0 + share), height


# Layout inputs

def read_placements(path, master):
    text = open(path).read()
    unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    placements = {}
    pattern = r"^\s*- (\S+) " + re.escape(master) + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)"
    for found in re.finditer(pattern, text, re.M):
        name, x, y, orientation = found.groups()
        if orientation not in ORIENTATIONS:
            fail(f"{name} is placed {orientation}, which the bound does not transform")
        placements[name] = (int(x) / unit, int(y) / unit, orientation)
    if not placements:
        fail(f"{path} places no {master}")
    return placements


def read_shapes(path):
    die = None
    row = None
    pins = {}
    shapes = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "die":
            die = tuple(float(value) for value in fields[1:5])
        elif fields[0] == "row":
            row = float(fields[1])
        elif fields[0] == "net":
            pins[fields[1]] = int(fields[2])
            shapes.setdefault(fields[1], [])
        elif fields[0] == "shape":
            shapes[fields[1]].append((fields[2], fields[3], *(float(value) for value in fields[4:8])))
        else:
            fail(f"{path}: unparsed line {line.strip()}")
    if die is None or row is None:
        fail(f"{path} gives no die area or no row height")
    return die, pins, shapes, row


def read_edges(path):
    runs = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["partition", "edge", "kind", "net", "layer", "low", "high", "gap"]:
            fail(f"{path} has an unknown header")
        for line in handle:
            name, edge, kind, net, layer, low, high, gap = line.rstrip("\n").split("\t")
            runs.append((name, edge, kind, plain(net), layer, float(low), float(high), float(gap)))
    return runs


def read_paths(path):
    paths = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "path":
            paths.append({"id": int(fields[1]), "check": fields[2], "slack": float(fields[3]), "start": fields[4],
                          "start_port": fields[5] == "1", "end": fields[6], "end_port": fields[7] == "1",
                          "pins": []})
        elif fields[0] == "stage":
            if not paths or int(fields[1]) != paths[-1]["id"]:
                fail(f"{path}: stage before its path")
            paths[-1]["pins"].append({"side": fields[2], "pin": fields[3], "direction": fields[4],
                                      "net": fields[5], "common": fields[6] == "1"})
        elif line.strip():
            fail(f"{path}: unparsed line {line.strip()}")
    if not paths:
        fail(f"{path} holds no path")
    return paths


def stages(path, sides):
    # Pair drivers and loads in the order of arrival
    result = []
    for side_group in sides:
        pins = [pin for pin in path["pins"] if pin["side"] in side_group]
        if len(pins) % 2:
            fail(f"path {path['id']} has an odd number of {'/'.join(side_group)} pins")
        for driver, load in zip(pins[0::2], pins[1::2]):
            if driver["direction"] == "input" and "/" in driver["pin"]:
                fail(f"path {path['id']} pairs the input {driver['pin']} as a driver")
            result.append({"driver": driver, "load": load, "common": load["common"],
                           "nets": list(dict.fromkeys([driver["net"], load["net"]]))})
    return result


def split_net(net, blocks):
    head, _, rest = net.partition("/")
    if rest and head in blocks:
        return head, rest
    return "top", net


# Parasitics

class Spef:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        start = self.text.find("*NAME_MAP")
        first_net = self.text.find("\n*D_NET")
        if start < 0 or first_net < 0:
            fail(f"{path} has no name map or no nets")
        self.header = self.text[:start]
        unit = re.search(r"^\*C_UNIT ([\d.eE+-]+) (\w+)", self.header, re.M)
        if not unit:
            fail(f"{path} has no capacitance unit")
        self.farads_per_unit = float(unit.group(1)) * {"PF": 1e-12, "FF": 1e-15}[unit.group(2).upper()]
        ports = self.text.find("*PORTS", start, first_net)
        map_end = ports if ports >= 0 else first_net
        self.names = dict(re.findall(r"^\*(\d+) (\S+)$", self.text[start:map_end], re.M))
        self.ports = {}
        if ports >= 0:
            for line in self.text[ports:first_net].splitlines()[1:]:
                if line.strip():
                    self.ports[line.split()[0]] = line
        self.index = {}
        for key, name in self.names.items():
            self.index.setdefault(plain(name), []).append(key)
        self.blocks = {}
        for found in re.finditer(r"^\*D_NET (\S+) ", self.text, re.M):
            self.blocks[found.group(1)] = found.start()

    def block(self, net):
        keys = [key for key in self.index.get(plain(net), []) if "*" + key in self.blocks]
        if len(keys) != 1:
            fail(f"{self.path} has {len(keys)} entries for {net}")
        start = self.blocks.get("*" + keys[0])
        if start is None:
            fail(f"{self.path} has no parasitics for {net}")
        end = self.text.index("*END\n", start) + 5
        return self.text[start:end]

    def bumped(self, net, plane_ff, edge_ff, sink=None, other=None):
        return self.bump_body(self.block(net), plane_ff, edge_ff, sink, other)

    def bump_body(self, body, plane_ff, edge_ff, sink=None, other=None):
        # Spread the extra capacitance over the nodes as the extracted one is
        lines = body.split("\n")
        key = lines[0].split()[1]
        members = {fields[1] for fields in (line.split() for line in lines) if fields[:1] in (["*I"], ["*P"])}
        weights = {}
        caps = []
        for line in lines:
            fields = line.split()
            if not re.match(r"^\d+$", fields[0] if fields else "") or len(fields) not in (3, 4):
                continue
            caps.append(int(fields[0]))
            for node in fields[1:-1]:
                if node in members or node.startswith(key + ":"):
                    weights[node] = weights.get(node, 0.0) + float(fields[-1])
                    break
        total = sum(weights.values())
        if total <= 0:
            fail(f"{self.path}: {lines[0]} has no capacitance to spread the bound over")
        # Past the split toward one sink, keep that part's share and all of the edge part
        extra_ff = plane_ff + edge_ff
        if sink is not None:
            part = self.beyond(lines, self.pin_node(lines, other), self.pin_node(lines, sink))
            weights = {node: weight for node, weight in weights.items() if node in part}
            extra_ff = plane_ff * sum(weights.values()) / total + edge_ff
            total = sum(weights.values())
            if total <= 0:
                weights = {self.pin_node(lines, sink): 1.0}
                total = 1.0
        # Scale the bound up with the corner's capacitance, never down
        extra = extra_ff * 1e-15 * max(1.0, self.farads_per_unit / 1e-12) / self.farads_per_unit
        added = [f"{max(caps, default=0) + index + 1} {node} {extra * weight / total:.6g}"
                 for index, (node, weight) in enumerate(sorted(weights.items()))]
        lines[0] = f"*D_NET {key} {float(lines[0].split()[2]) + extra:.6g}"
        at = lines.index("*RES") if "*RES" in lines else lines.index("*END")
        lines[at:at] = added
        return "\n".join(lines), extra * self.farads_per_unit * 1e15

    def beyond(self, lines, other, sink):
        driver = None
        neighbours = {}
        section = False
        for line in lines:
            fields = line.split()
            if fields[:1] == ["*I"] and fields[2] == "O" or fields[:1] == ["*P"] and fields[2] in ("I", "B"):
                driver = driver or fields[1]
            if line == "*RES":
                section = True
            elif section and len(fields) == 4:
                neighbours.setdefault(fields[1], []).append(fields[2])
                neighbours.setdefault(fields[2], []).append(fields[1])
        if driver is None:
            fail(f"{self.path}: no driver on {lines[0]}")
        # Walk the resistor tree from the driver
        parent = {driver: None}
        order = [driver]
        for node in order:
            for neighbour in neighbours.get(node, []):
                if neighbour not in parent:
                    parent[neighbour] = node
                    order.append(neighbour)
        for pin in (other, sink):
            if pin not in parent:
                fail(f"{self.path}: {pin} is not joined to the driver of {lines[0]}")

        def to_driver(node):
            chain = []
            while node is not None:
                chain.append(node)
                node = parent[node]
            return chain

        # Keep the subtree that leaves the sink's path after the other sink's path has left it
        shared = set(to_driver(other))
        chain = to_driver(sink)
        split = next(index for index, node in enumerate(chain) if node in shared)
        if split == 0:
            return set()
        first = chain[split - 1]
        part = {first}
        for node in order:
            if parent[node] in part:
                part.add(node)
        return part

    def pin_node(self, lines, pin):
        instance, _, terminal = pin.rpartition("/")
        for line in lines:
            fields = line.split()
            if fields[:1] == ["*P"] and not instance and plain(self.names.get(fields[1].lstrip("*"), fields[1])) == plain(pin):
                return fields[1]
            if fields[:1] == ["*I"] and instance:
                owner, _, name = fields[1].rpartition(":")
                if name == terminal and plain(self.names.get(owner.lstrip("*"), owner)) == plain(instance):
                    return fields[1]
        fail(f"{self.path}: pin {pin} is not on {lines[0]}")

    def write(self, path, blocks):
        used = set()
        for body in blocks:
            used.update(re.findall(r"\*(\d+)", body))
        with open(path, "w") as handle:
            handle.write(self.header)
            handle.write("*NAME_MAP\n")
            for key in sorted(used, key=int):
                if key in self.names:
                    handle.write(f"*{key} {self.names[key]}\n")
            connected = set()
            for body in blocks:
                connected.update(re.findall(r"^\*P (\S+)", body, re.M))
            ports = [line for name, line in self.ports.items() if name in connected]
            if ports:
                handle.write("\n*PORTS\n" + "\n".join(ports) + "\n")
            handle.write("\n" + "\n".join(blocks) + "\n")


# Capacitance that the flat figures leave out

class Bound:
    def __init__(self, arguments):
        self.distance = arguments.distance
        self.conductors, self.ceiling, self.permittivity, self.below = read_stack(arguments.stack, arguments.ceiling)
        self.lateral = read_rules(arguments.rules, range(1, 6))
        self.plane = {}
        for name, conductor in self.conductors.items():
            if conductor["bottom"] < self.ceiling and name.startswith(("Metal", "TopMetal")):
                self.plane[name] = plane_capacitance(conductor, conductor["width"], self.ceiling, self.permittivity,
                                                     self.below)
        self.end_allowance = max(per_length * height for per_length, height in self.plane.values()) / 2.0
        self.placements = read_placements(arguments.top_def, arguments.master)
        self.die, self.pins, self.shapes, _ = read_shapes(arguments.shapes)
        self.runs = read_edges(arguments.edges)

    def describe(self):
        lines = [f"layer stack: plane at {self.ceiling:.2f} um, relative permittivity {self.permittivity:.2f}"]
        for name, (per_length, height) in sorted(self.plane.items(), key=lambda item: -item[1][1]):
            lines.append(f"layer {name}: {per_length:.4f} fF/um to the plane {height:.2f} um above its centre")
        lines.append(f"end allowance {self.end_allowance:.3f} fF a pin, lateral coupling {self.lateral:.4f} fF/um")
        return lines

    def to_top(self, instance, edge, low, high):
        x, y, orientation = self.placements[instance]
        width = self.die[2] - self.die[0]
        height = self.die[3] - self.die[1]
        mirror_x = orientation in ("FN", "S")
        mirror_y = orientation in ("FS", "S")
        if edge in ("west", "east"):
            if mirror_x:
                edge = {"west": "east", "east": "west"}[edge]
            span = (height - high, height - low) if mirror_y else (low, high)
            return edge, y + span[0], y + span[1]
        if mirror_y:
            edge = {"north": "south", "south": "north"}[edge]
        span = (width - high, width - low) if mirror_x else (low, high)
        return edge, x + span[0], x + span[1]

    def beside(self, instance, edge, kind, skip):
        spans = sorted((low, high) for name, side, run_kind, net, layer, low, high, gap in self.runs
                       if name == instance and side == edge and run_kind == kind and net not in skip and high > low)
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        return merged

    def partition_net(self, instance, local, skip):
        if local not in self.shapes:
            fail(f"no shapes for {instance}/{local}")
        per_layer = {}
        plane = self.end_allowance * self.pins[local]
        edge = 0.0
        x0, y0, x1, y1 = self.die
        for layer, kind, sx0, sy0, sx1, sy1 in self.shapes[local]:
            if kind != "ROUTING":
                continue
            length = max(sx1 - sx0, sy1 - sy0)
            width = min(sx1 - sx0, sy1 - sy0)
            per_layer[layer] = per_layer.get(layer, 0.0) + length
            if layer not in self.conductors:
                fail(f"layer {layer} is not in the layer stack")
            plane += plane_capacitance(self.conductors[layer], width, self.ceiling, self.permittivity,
                                       self.below)[0] * length
            for side, gap, low, high in (("west", sx0 - x0, sy0, sy1), ("east", x1 - sx1, sy0, sy1),
                                         ("south", sy0 - y0, sx0, sx1), ("north", y1 - sy1, sx0, sx1)):
                if gap > self.distance:
                    continue
                top_edge, top_low, top_high = self.to_top(instance, side, low, high)
                for kind_name, miller in (("signal", 2.0), ("supply", 1.0)):
                    for run_low, run_high in self.beside(instance, top_edge, kind_name, skip):
                        shared = min(top_high, run_high) - max(top_low, run_low)
                        if shared > 0:
                            edge += shared * self.lateral * miller
        return per_layer, plane, edge

    def top_net(self, net):
        plane = 0.0
        edge = 0.0
        per_layer = {}
        for name, side, kind, run_net, layer, low, high, gap in self.runs:
            if run_net != plain(net) or kind != "signal":
                continue
            per_layer[layer] = per_layer.get(layer, 0.0) + (high - low)
            edge += (high - low) * self.lateral * 2.0
            if layer in self.plane:
                plane += (high - low) * self.plane[layer][0]
        return per_layer, plane, edge


def hurting_sides(check):
    return [("launch", "data")] if check == "max" else [("capture",)]


def helping_sides(check):
    return [("capture",)] if check == "max" else [("launch", "data")]


def plan_paths(arguments, blocks, top_spef, block_spef, net_bound, columns, second_whole):
    # Raise the nets on the hurting side of each path: net_bound(level, net, skip)
    # gives the lengths by layer and the two parts of the bound in fF
    os.makedirs(arguments.out, exist_ok=True)
    first_name, second_name = (name for name, phrase in columns)
    plan = []
    details = []
    for path in read_paths(arguments.paths):
        hurting = stages(path, hurting_sides(path["check"]))
        helping_all = stages(path, helping_sides(path["check"]))
        helping = [stage for stage in helping_all if not stage["driver"]["common"]]
        helping_nets = {net for stage in helping for net in stage["nets"]}
        bumps = {}
        totals = {first_name: 0.0, second_name: 0.0, "added": 0.0}
        for stage in hurting:
            overlap = helping_nets.intersection(stage["nets"])
            if overlap:
                fail(f"path {path['id']} has {', '.join(sorted(overlap))} on both sides")
            skip = {plain(split_net(net, blocks)[1]) for net in stage["nets"]}

            # On a net that both sides share, only its wire past the split toward the hurting side counts
            branch = stage["driver"]["common"] and not stage["common"]
            other = None
            if branch and len(stage["nets"]) > 1:
                fail(f"path {path['id']}: the shared net of {stage['driver']['pin']} crosses a partition edge")
            if branch:
                other = next((item["load"]["pin"] for item in helping_all
                              if item["driver"]["pin"] == stage["driver"]["pin"]), None)
                if other is None:
                    fail(f"path {path['id']}: no other sink of {stage['driver']['pin']}")
            for net in stage["nets"]:
                level, local = split_net(net, blocks)
                per_layer, first, second = net_bound(level, local, skip)
                spef = top_spef if level == "top" else block_spef
                sink = None
                if branch and net == stage["load"]["net"]:
                    sink = split_net(stage["load"]["pin"], blocks)[1]
                spread, whole = (first, second) if second_whole else (first + second, 0.0)
                if spread + whole > 0:
                    body, applied = spef.bumped(local, spread, whole, sink, other and split_net(other, blocks)[1])
                    bumps.setdefault(level, []).append((local, body))
                else:
                    applied = 0.0
                totals[first_name] += first
                totals[second_name] += second
                totals["added"] += applied
                layers = " ".join(f"{layer}:{length:.1f}" for layer, length in sorted(per_layer.items()))
                details.append(f"{path['id']}\t{stage['driver']['side']}\t{net}\t"
                               f"{'branch' if branch else 'common' if stage['common'] else 'own'}\t"
                               f"{first:.3f}\t{second:.3f}\t{applied:.3f}\t{layers}")
        files = []
        for level, entries in sorted(bumps.items()):
            spef = top_spef if level == "top" else block_spef
            stem = os.path.join(arguments.out, f"path{path['id']}_{level}")
            spef.write(stem + "_bumped.spef", [body for local, body in entries])
            spef.write(stem + "_flat.spef", [spef.block(local) for local, body in entries])
            files.append(f"{level}:{stem}_bumped.spef:{stem}_flat.spef")
        plan.append("\t".join([str(path["id"]), path["check"], f"{path['slack']:.4f}", path["start"],
                               str(int(path["start_port"])), path["end"], str(int(path["end_port"])),
                               f"{totals[first_name]:.3f}", f"{totals[second_name]:.3f}", f"{totals['added']:.3f}",
                               " ".join(files)]))
        print(f"{CHECK}: path {path['id']} {path['check']} slack {path['slack']:.3f} ns, "
              f"{columns[0][1]} {totals[first_name]:.1f} fF, {columns[1][1]} {totals[second_name]:.1f} fF, "
              f"{totals['added']:.1f} fF added")
    with open(arguments.plan, "w") as handle:
        handle.write("\n".join(plan) + "\n")
    with open(arguments.details, "w") as handle:
        handle.write(f"path\tside\tnet\tshare\t{first_name}_fF\t{second_name}_fF\tadded_fF\tlengths_um\n"
                     + "\n".join(details) + "\n")


def prepare(arguments):
    bound = Bound(arguments)
    for line in bound.describe():
        print(f"coupling: {line}")

    def net_bound(level, local, skip):
        if level == "top":
            return bound.top_net(local)
        return bound.partition_net(level, local, skip)

    plan_paths(arguments, set(arguments.blocks.split()), Spef(arguments.top_spef), Spef(arguments.block_spef),
               net_bound, (("plane", "to the plane"), ("edge", "at the edge")), True)


def nets(arguments):
    blocks = set(arguments.blocks.split())
    wanted = set()
    for path_file in arguments.paths:
        for path in read_paths(path_file):
            for pin in path["pins"]:
                level, local = split_net(pin["net"], blocks)
                if level != "top":
                    wanted.add(local)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(sorted(wanted)) + "\n")
    print(f"coupling: {len(wanted)} partition nets on the worst paths")


def bound_rows(arguments):
    # Join each path's plan to its slacks as timed, with the bound and as timed again
    rows = []
    for run, plan_file, slack_file in zip(arguments.runs, arguments.plans, arguments.slacks):
        measured = {}
        for line in open(slack_file):
            fields = line.split()
            if len(fields) != 4:
                fail(f"{slack_file}: unparsed line {line.strip()}")
            measured[int(fields[0])] = tuple(float(value) for value in fields[1:])
        for line in open(plan_file):
            fields = line.rstrip("\n").split("\t")
            path_id = int(fields[0])
            if path_id not in measured:
                fail(f"{slack_file} has no slack for path {path_id}")
            before, bumped, restored = measured[path_id]
            slack = float(fields[2])
            if abs(before - slack) > 5e-4 or abs(restored - slack) > 5e-4:
                fail(f"{run} path {path_id}: slack {slack:.4f} read back as {before:.4f} and {restored:.4f}")
            rows.append((run, path_id, fields[1], fields[5], slack * 1000.0, float(fields[7]), float(fields[8]),
                         float(fields[9]), max(0.0, before - bumped) * 1000.0))
    return rows


def bound_table(rows, columns):
    width = max([11] + [len(row[0]) for row in rows])
    first, second = (f"{name} fF" for name in columns)
    lines = [f"{'run':<{width}} {'path':>4} {'check':<5} {'slack ps':>9} {first:>9} {second:>8} {'added fF':>9} "
             f"{'bound ps':>9} {'left ps':>8}  endpoint"]
    worst = None
    for run, path_id, check, end, slack, plane, edge, added, total in rows:
        left = slack - total
        lines.append(f"{run:<{width}} {path_id:>4} {check:<5} {slack:9.1f} {plane:9.1f} {edge:8.1f} {added:9.1f} "
                     f"{total:9.1f} {left:8.1f}  {end}")
        if worst is None or left < worst[0]:
            worst = (left, run, path_id, end, total, slack)
    return lines, worst


def report(arguments):
    rows = bound_rows(arguments)
    lines, worst = bound_table(rows, ("plane", "edge"))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"coupling: {line}")
    left, run, path_id, end, total, slack = worst
    if left < 0:
        fail(f"{run} path {path_id} to {end}: bound {total:.1f} ps exceeds its slack {slack:.1f} ps")
    largest = max(rows, key=lambda row: row[8])
    print(f"coupling: PASS {len(rows)} paths, largest bound {largest[8]:.1f} ps ({largest[0]} path {largest[1]}), "
          f"least slack left {left:.1f} ps ({run} path {path_id})")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(required=True)

    command = commands.add_parser("nets")
    command.add_argument("--blocks", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("paths", nargs="+")
    command.set_defaults(run=nets)

    command = commands.add_parser("prepare")
    for option in ("stack", "rules", "top-def", "shapes", "edges", "paths", "top-spef", "block-spef", "blocks", "out",
                   "plan", "details", "master", "ceiling"):
        command.add_argument("--" + option, required=True)
    command.add_argument("--distance", type=float, required=True)
    command.set_defaults(run=prepare)

    command = commands.add_parser("report")
    command.add_argument("--runs", nargs="+", required=True)
    command.add_argument("--plans", nargs="+", required=True)
    command.add_argument("--slacks", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=report)

    arguments = parser.parse_args()
    arguments.run(arguments)
