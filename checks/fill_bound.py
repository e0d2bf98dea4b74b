#!/usr/bin/env python3
# Metal fill bound from the drawn fill

import argparse
import bisect
import math
import multiprocessing
import re
import time

import numpy

import coupling_bound
from coupling_bound import EPSILON_0, Spef, bound_rows, fail, layer_stack, plan_paths, plain

coupling_bound.CHECK = "fill-bound"
LOWER_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
WIDTH_STEPS = (1.0, 1.5, 4.0)
SIDES = ("beside", "above", "below")

# Distances of the solved cross sections, in um: beside, past the spacing to
# metal, and over or under, the lateral gap between fill and wire. Each side
# is solved alone at every distance, and all sides together at fewer.
BESIDE_STEPS = (0.0, 0.25, 0.5, 1.0, 2.0, 4.0)
GAP_STEPS = (0.0, 0.25, 0.5, 1.0, 2.0, 4.0, 8.0)
BESIDE_JOINT = (0.0, 1.0, 4.0)
GAP_JOINT = (0.0, 1.0, 2.0, 8.0)
JOINT_WIDTHS = WIDTH_STEPS[:2]


STARTED = time.monotonic()


def say(text):
    print(f"fill-bound: {text}", flush=True)


def elapsed():
    return f"{time.monotonic() - STARTED:.0f} s"


# Cross sections

def grid_axis(breaks, fine_low, fine_high, step, low, high):
    # Place points on every break
    breaks = sorted({low, high, *(value for value in breaks if low < value < high)})
    points = [breaks[0]]
    for start, end in zip(breaks, breaks[1:]):
        position = start

        # Space the rest finely near the wire, coarser away from it
        while position < end - 1e-9:
            distance = max(0.0, fine_low - position, position - fine_high)
            local = min(step + 0.25 * distance, 40 * step)
            count = max(1, math.ceil((end - position) / local - 1e-9))
            position = end if count == 1 else position + (end - position) / count
            points.append(position)
        points[-1] = end
    return numpy.array(points)


class CrossSection:
    def __init__(self, stack, half_width=20.0, step=0.02):
        self.conductors, self.dielectrics = stack
        self.half_width = half_width
        self.step = step
        self.height = max(top for bottom, top, permittivity in self.dielectrics)

    def box(self, layer, low, high):
        conductor = self.conductors[layer]
        return low, conductor["bottom"], high, conductor["bottom"] + conductor["thickness"]

    def capacitance(self, layer, width, grounds):
        # Solve the wire at 1 V over the substrate and grounds at 0 V, in fF/um.
        # The outer edges pass no flux, which lowers the lone wire's figure
        # slightly and so raises what the fill adds.
        wire = self.box(layer, -width / 2, width / 2)
        boxes = [(*box, 0.0) for box in grounds] + [(*wire, 1.0)]
        xs = grid_axis([value for box in boxes for value in (box[0], box[2])], wire[0] - 1.0, wire[2] + 1.0,
                       self.step, -self.half_width, self.half_width)
        ys = grid_axis([value for box in boxes for value in (box[1], box[3])]
                       + [value for layer_range in self.dielectrics for value in layer_range[:2]],
                       wire[1] - 1.0, wire[3] + 1.0, self.step, 0.0, self.height)
        columns, rows = len(xs), len(ys)
        dx = numpy.diff(xs)
        dy = numpy.diff(ys)
        centres = (ys[:-1] + ys[1:]) / 2
        permittivity = numpy.ones(rows - 1)
        for bottom, top, value in self.dielectrics:
            permittivity[(centres >= bottom) & (centres < top)] = value

        # Fix the conductors
        fixed = numpy.zeros((rows, columns), bool)
        potential = numpy.zeros((rows, columns))
        fixed[0, :] = True
        inside = {}
        for x0, y0, x1, y1, value in boxes:
            mask = numpy.ix_((ys >= y0 - 1e-9) & (ys <= y1 + 1e-9), (xs >= x0 - 1e-9) & (xs <= x1 + 1e-9))
            fixed[mask] = True
            potential[mask] = value
            inside[value] = mask
        on_wire = numpy.zeros((rows, columns), bool)
        on_wire[inside[1.0]] = True

        # Couple neighbouring nodes
        share_y = numpy.zeros(rows)
        share_y[:-1] += permittivity * dy / 2
        share_y[1:] += permittivity * dy / 2
        across = share_y[:, None] / dx[None, :]
        share_x = numpy.zeros(columns)
        share_x[:-1] += dx / 2
        share_x[1:] += dx / 2
        upward = (permittivity / dy)[:, None] * share_x[None, :]
        diagonal = numpy.zeros((rows, columns))
        diagonal[:, :-1] += across
        diagonal[:, 1:] += across
        diagonal[:-1, :] += upward
        diagonal[1:, :] += upward

        # Eliminate row by row
        carried = [None] * rows
        offset = [None] * rows
        for row in range(rows):
            block = numpy.diag(diagonal[row]) - numpy.diag(across[row], 1) - numpy.diag(across[row], -1)
            lower = upward[row - 1].copy() if row > 0 else numpy.zeros(columns)
            upper = upward[row].copy() if row < rows - 1 else numpy.zeros(columns)
            known = fixed[row]
            block[known, :] = 0.0
            block[known, known] = 1.0
            right = numpy.where(known, potential[row], 0.0)
            lower[known] = 0.0
            upper[known] = 0.0
            if row > 0:
                block -= lower[:, None] * carried[row - 1]
                right = right + lower * offset[row - 1]
            solved = numpy.linalg.solve(block, numpy.column_stack([numpy.diag(upper), right]))
            carried[row] = solved[:, :columns]
            offset[row] = solved[:, columns]

        # Substitute back
        field = numpy.zeros((rows, columns))
        field[-1] = offset[-1]
        for row in range(rows - 2, -1, -1):
            field[row] = offset[row] + carried[row] @ field[row + 1]

        # Sum the flux out of the wire
        charge = 0.0
        for coupling, here, there, wire_here, wire_there in (
                (across, field[:, :-1], field[:, 1:], on_wire[:, :-1], on_wire[:, 1:]),
                (upward, field[:-1, :], field[1:, :], on_wire[:-1, :], on_wire[1:, :])):
            leaving = wire_here & ~wire_there
            entering = wire_there & ~wire_here
            charge += numpy.sum(coupling[leaving] * (here[leaving] - there[leaving]))
            charge += numpy.sum(coupling[entering] * (there[entering] - here[entering]))
        return charge * EPSILON_0

    def slab(self, layer, low):
        # Fill everywhere on one side of the wire, from low outwards
        return [self.box(layer, low, self.half_width)]

    def holed(self, layer, width, gap):
        # Fill everywhere on a layer but within gap of the wire's edges
        if gap <= 0:
            return [self.box(layer, -self.half_width, self.half_width)]
        return [self.box(layer, width / 2 + gap, self.half_width), self.box(layer, -self.half_width, -width / 2 - gap)]


# Solutions run in a pool of processes, each with the section it forked
# from. A cache of earlier solutions of the same stack can be given, so that
# a second table with one rule changed solves only what the rule changes.
SECTION = None
CACHE = {}


def solve(job):
    layer, width, grounds = job
    return SECTION.capacitance(layer, width, list(grounds))


def job_key(job):
    layer, width, grounds = job
    return f"{layer}|{width:.6g}|" + ";".join(",".join(f"{value:.6f}" for value in box) for box in grounds)


def solve_all(jobs, threads):
    unique = [job for job in dict.fromkeys(jobs) if job_key(job) not in CACHE]
    if unique:
        with multiprocessing.Pool(threads) as pool:
            for job, value in zip(unique, pool.map(solve, unique, chunksize=1)):
                CACHE[job_key(job)] = value
    return {job: CACHE[job_key(job)] for job in jobs}


def read_cache(path, stamp):
    import os

    if not path or not os.path.exists(path):
        return 0
    with open(path) as handle:
        if handle.readline().rstrip("\n") != stamp:
            return 0
        for line in handle:
            key, value = line.rstrip("\n").split("\t")
            CACHE[key] = float(value)
    return len(CACHE)


def write_cache(path, stamp):
    with open(path, "w") as handle:
        handle.write(stamp + "\n" + "".join(f"{key}\t{float(value)!r}\n" for key, value in CACHE.items()))


# Extraction rules

def read_patterns(path):
    tables = {}
    key = None
    for line in open(path):
        found = re.match(r"^Metal (\d+) (?:OVER (\d+)(?: UNDER (\d+))?|UNDER (\d+))\s*$", line)
        if found:
            layer, over, under, under_only = found.groups()
            under = under or under_only
            key = (int(layer), int(over) if over else None, int(under) if under else None)
            tables[key] = {"width": None, "rows": []}
            continue
        found = re.match(r"^DIST count \d+ width ([\d.]+)", line)
        if found and key:
            tables[key]["width"] = float(found.group(1))
        elif line.startswith("END DIST"):
            key = None
        elif key:
            fields = line.split()
            if len(fields) == 4:
                tables[key]["rows"].append(tuple(float(field) for field in fields))
    if not tables:
        fail(f"{path} has no pattern tables")
    return tables


def calibrate(section, metals, patterns, threads):
    # Solve the kit's own patterns, a wire between two like neighbours over
    # and under full planes. Their tables give coupling and fringe of one
    # side, and the solution is scaled up to the largest ratio of its layer.
    cases = []
    for index, name in enumerate(metals, start=1):
        if name not in LOWER_LAYERS:
            continue
        contexts = [(0, None), (None, index + 1)] + ([(index - 1, None), (index - 1, index + 1)] if index > 1 else [])
        for over, under in contexts:
            table = patterns.get((index, over, under))
            if table is None or not table["rows"]:
                continue
            width = table["width"]
            rows = table["rows"]
            for spacing, coupling, fringe, _ in (rows[0], rows[len(rows) // 3], rows[-1]):
                grounds = [section.box(name, width / 2 + spacing, width / 2 + spacing + width),
                           section.box(name, -width / 2 - spacing - width, -width / 2 - spacing)]
                for plane in (over, under):
                    if plane:
                        grounds += section.holed(metals[plane - 1], width, 0.0)
                cases.append((name, 2000.0 * (coupling + fringe), (name, width, tuple(grounds))))
    solved = solve_all([job for name, rule, job in cases], threads)

    # Scale each layer by its largest ratio of rules to solution
    factors = {}
    lines = []
    for name in LOWER_LAYERS:
        ratios = [rule / solved[job] for layer, rule, job in cases if layer == name]
        if not ratios:
            fail(f"the extraction rules have no pattern of {name}")
        if min(ratios) < 0.75 or max(ratios) > 1.25:
            fail(f"the field solution of {name} is {min(ratios):.3f} to {max(ratios):.3f} of the extraction rules")
        factors[name] = max(1.0, max(ratios))
        lines.append(f"calibration {name}: {len(ratios)} patterns, rules over solution {min(ratios):.3f} to "
                     f"{max(ratios):.3f}, scale {factors[name]:.3f}")
    return factors, lines


# Fill in the layout

def read_map(path):
    fill = {}
    drawn = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 4:
            continue
        purposes = fields[1].split(",")
        if "FILL" in purposes:
            fill[fields[0]] = (int(fields[2]), int(fields[3]))
        if "NET" in purposes:
            drawn[fields[0]] = (int(fields[2]), int(fields[3]))
    return fill, drawn


def read_rules(path, fill_map):
    import json

    with open(path) as handle:
        settings = json.load(handle)
    rules = {}
    for name, rule in settings["layers"].items():
        if name not in LOWER_LAYERS:
            continue
        if (rule["layer"], rule["fill_datatype"]) != fill_map.get(name):
            fail(f"{path}: {name} fill on {rule['layer']}/{rule['fill_datatype']}, the map has {fill_map.get(name)}")
        rules[name] = rule
    return settings, rules


def inspect_gds(path, settings, rules, fill_map):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    lines = [f"layout {path}, top cell {top.name}"]
    macros = [layout.cell(name).cell_index() for name in settings["macros"] if layout.cell(name)]
    macro_area = db.Region()
    for instance in top.each_inst():
        if instance.cell.name in settings["macros"]:
            macro_area.insert(instance.bbox())
    die_area = top.bbox().area() * layout.dbu ** 2
    drawn = []
    for name in LOWER_LAYERS:
        if name not in fill_map:
            fail(f"the layer map gives no fill layer for {name}")
        index = layout.find_layer(*fill_map[name])
        own = db.Region(top.shapes(index)) if index is not None else db.Region()
        nested = db.Region()
        if index is not None:
            iterator = top.begin_shapes_rec(index)
            iterator.min_depth = 1
            nested.insert(iterator)
        if own.is_empty():
            lines.append(f"{name}: no fill in the top cell, {nested.count()} fill shapes inside its cells")
            if name in rules:
                fail(f"{path} has no {name} fill, which {name} rules ask for")
            continue
        if name not in rules:
            fail(f"{path} has {own.count()} {name} fill shapes, which no rule bounds")
        rule = rules[name]

        # Measure the fill against the metal
        metal = db.Region()
        for datatype in rule["datatypes"]:
            metal_index = layout.find_layer(rule["layer"], datatype)
            if metal_index is None:
                continue
            iterator = top.begin_shapes_rec(metal_index)
            if not rule["over_macros"]:
                iterator.unselect_cells(macros)
            if datatype == rule["fill_datatype"]:
                iterator.min_depth = 1
            metal.insert(iterator)
        if not rule["over_macros"]:
            metal += macro_area
        space = round(rule["space_to_metal"] / layout.dbu)
        close = own.separation_check(metal, space).count() + (own & metal).count()
        largest = max(max(shape.bbox().width(), shape.bbox().height()) for shape in own.each()) * layout.dbu
        density = own.area() * layout.dbu ** 2 / die_area
        lines.append(f"{name}: {own.count()} fill shapes, {100 * density:.1f}% of the die, largest {largest:.2f} um, "
                     f"{close} places closer than {rule['space_to_metal']:g} um to metal, {nested.count()} fill "
                     f"shapes inside its cells")
        if close:
            fail(f"{path}: {name} fill lies closer than {rule['space_to_metal']:g} um to metal in {close} places")
        if largest > rule["tile"] + 1e-6:
            fail(f"{path}: a {name} fill shape of {largest:.2f} um exceeds the tile of {rule['tile']:g} um")
        drawn.append(name)
    return drawn, lines


# Capacitance that fill can add per length

def neighbours(filled, name):
    # Nearest filled layers over and under a wire, and the next ones beyond
    position = LOWER_LAYERS.index(name)
    up = [layer for layer in LOWER_LAYERS[position + 1:] if layer in filled]
    down = [layer for layer in reversed(LOWER_LAYERS[:position]) if layer in filled]
    return (up + [None, None])[:2], (down + [None, None])[:2]


def cases(section, rules, name, width, joint):
    # Grounds of each side and distance, and of all sides together
    wire = section.conductors[name]
    (above, beyond_above), (below, beyond_below) = neighbours(rules, name)
    grounds = {}
    if name in rules:
        space = rules[name]["space_to_metal"]
        grounds["beside"] = {space + step: section.slab(name, width / 2 + space + step) for step in BESIDE_STEPS}
    for side, layer, beyond in (("above", above, beyond_above), ("below", below, beyond_below)):
        if layer is None:
            continue

        # Take the next filled layer beyond as a full plane, which the nearer
        # fill screens only where it is drawn
        extra = section.holed(beyond, width, 0.0) if beyond else []
        grounds[side] = {gap: section.holed(layer, width, gap) + extra for gap in GAP_STEPS}
    found = {(side, distance): boxes for side, items in grounds.items() for distance, boxes in items.items()}

    # Put both beside slabs and the planes of the other sides together
    combined = {}
    if joint and len(grounds) > 1:
        choices = []
        for side in SIDES:
            if side not in grounds:
                choices.append([None])
            elif side == "beside":
                choices.append([rules[name]["space_to_metal"] + step for step in BESIDE_JOINT])
            else:
                choices.append(list(GAP_JOINT))
        for beside in choices[0]:
            for gap_above in choices[1]:
                for gap_below in choices[2]:
                    boxes = []
                    if beside is not None:
                        boxes += section.slab(name, width / 2 + beside)
                        boxes.append(section.box(name, -section.half_width, -width / 2 - beside))
                    if gap_above is not None:
                        boxes += grounds["above"][gap_above]
                    if gap_below is not None:
                        boxes += grounds["below"][gap_below]
                    combined[(beside, gap_above, gap_below)] = boxes
    reach = {}
    if above:
        reach["above"] = (above, section.conductors[above]["bottom"] - wire["bottom"] - wire["thickness"])
    if below:
        lower = section.conductors[below]
        reach["below"] = (below, wire["bottom"] - lower["bottom"] - lower["thickness"])
    return found, combined, reach


def write_tables(arguments):
    global SECTION
    stack = layer_stack(arguments.stack)
    metals = [name for name, conductor in sorted(stack[0].items(), key=lambda item: item[1]["bottom"])
              if name.startswith(("Metal", "TopMetal"))]
    if metals[:len(LOWER_LAYERS)] != list(LOWER_LAYERS):
        fail(f"{arguments.stack} stacks {' '.join(metals)}")
    fill_map, drawn_map = read_map(arguments.map)

    # Check each level's fill against its rules
    levels = []
    for name, gds, rules_path, out in arguments.level:
        settings, rules = read_rules(rules_path, fill_map)
        say(f"checking the fill of {gds} against {rules_path}")
        drawn, lines = inspect_gds(gds, settings, rules, fill_map)
        for line in lines:
            say(line)
        say(f"{name}: fill drawn on {', '.join(drawn)}")
        levels.append((name, rules, out))

    SECTION = CrossSection(stack)
    import hashlib

    stamp = "stack " + hashlib.sha1(open(arguments.stack, "rb").read()).hexdigest()
    if arguments.cache:
        say(f"{read_cache(arguments.cache, stamp)} solutions of the same stack in {arguments.cache}")
    say(f"solving the kit's patterns from {arguments.patterns} in {arguments.threads} processes")
    factors, lines = calibrate(SECTION, metals, read_patterns(arguments.patterns), arguments.threads)
    for line in lines:
        say(line)

    # Solve every cross section that some level needs, each once
    plans = {}
    jobs = []
    for name, rules, out in levels:
        for layer in LOWER_LAYERS:
            for step in WIDTH_STEPS:
                width = round(SECTION.conductors[layer]["width"] * step, 4)
                found, combined, reach = cases(SECTION, rules, layer, width, step in JOINT_WIDTHS)
                plans[(name, layer, width)] = (found, combined, reach)
                jobs.append((layer, width, ()))
                jobs += [(layer, width, tuple(boxes)) for boxes in list(found.values()) + list(combined.values())]
    known = sum(1 for job in set(jobs) if job_key(job) in CACHE)
    say(f"solving {len(set(jobs)) - known} cross sections, {known} known")
    solved = solve_all(jobs, arguments.threads)
    if arguments.cache:
        write_cache(arguments.cache, stamp)

    # Write each level's table of what fill adds per length
    for name, rules, out in levels:
        lines = [f"filled\t{' '.join(layer for layer in LOWER_LAYERS if layer in rules)}"]
        for layer in LOWER_LAYERS:
            if layer in rules:
                lines.append(f"space\t{layer}\t{rules[layer]['space_to_metal']:g}")
            for step in WIDTH_STEPS:
                width = round(SECTION.conductors[layer]["width"] * step, 4)
                found, combined, reach = plans[(name, layer, width)]
                lone = solved[(layer, width, ())]

                def added(boxes):
                    return (solved[(layer, width, tuple(boxes))] - lone) * factors[layer]

                if step == WIDTH_STEPS[0]:
                    for side, (fill_layer, height) in reach.items():
                        lines.append(f"reach\t{layer}\t{side}\t{fill_layer}\t{height:.4f}")
                for (side, distance), boxes in found.items():
                    lines.append(f"value\t{layer}\t{width:g}\t{side}\t{distance:g}\t{added(boxes):.6f}")
                for key, boxes in combined.items():
                    distances = "\t".join("-" if value is None else f"{value:g}" for value in key)
                    lines.append(f"joint\t{layer}\t{width:g}\t{distances}\t{added(boxes):.6f}")
                if step != WIDTH_STEPS[0]:
                    continue

                # Report the nearest and farthest of each side, and all sides at their nearest
                parts = []
                for side in SIDES:
                    values = [(distance, added(boxes)) for (kind, distance), boxes in found.items() if kind == side]
                    if values:
                        parts.append(f"{side} {values[0][1]:.4f} at {values[0][0]:g} um to {values[-1][1]:.4f} "
                                     f"at {values[-1][0]:g} um")
                if combined:
                    nearest = min(combined, key=lambda key: tuple(value or 0.0 for value in key))
                    parts.append(f"all sides at once {added(combined[nearest]):.4f}")
                say(f"{name} {layer} {width:g} um wide: alone {lone:.4f} fF/um, fill adds "
                    f"{', '.join(parts) or 'nothing'} fF/um")
        with open(out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        say(f"{name}: table written to {out} after {elapsed()}")


class Table:
    def __init__(self, path):
        self.filled = None
        self.space = {}
        self.reach = {}
        values = {}
        self.joint = {}
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "filled" and len(fields) == 2:
                self.filled = fields[1].split()
            elif fields[0] == "space" and len(fields) == 3:
                self.space[fields[1]] = float(fields[2])
            elif fields[0] == "reach" and len(fields) == 5:
                self.reach[(fields[1], fields[2])] = (fields[3], float(fields[4]))
            elif fields[0] == "value" and len(fields) == 6:
                key = (fields[1], fields[3])
                values.setdefault(key, {}).setdefault(float(fields[2]), []).append(
                    (float(fields[4]), float(fields[5])))
            elif fields[0] == "joint" and len(fields) == 7:
                key = tuple(None if value == "-" else float(value) for value in fields[3:6])
                self.joint.setdefault((fields[1], float(fields[2])), {})[key] = float(fields[6])
            else:
                fail(f"{path}: unparsed line {line.strip()}")
        if self.filled is None:
            fail(f"{path} names no filled layer")

        # Sort each side's values by distance, nearest first, for every width
        self.values = {}
        for key, widths in values.items():
            self.values[key] = sorted((width, sorted(rows)) for width, rows in widths.items())
        for (layer, side), widths in self.values.items():
            for width, rows in widths:
                if any(later[1] > earlier[1] + 1e-9 for earlier, later in zip(rows, rows[1:])):
                    fail(f"{path}: fill {side} a {layer} wire of {width:g} um adds more from farther away")

    def sides(self, layer):
        return [side for side in SIDES if (layer, side) in self.values]

    def steps(self, layer, side, width):
        # Take the next wider solution, or scale the widest up
        widths = self.values[(layer, side)]
        for solved_width, rows in widths:
            if width <= solved_width + 1e-6:
                return rows
        solved_width, rows = widths[-1]
        return [(distance, added * width / solved_width) for distance, added in rows]

    def together(self, layer, width):
        # Joint solutions of the next wider width, by distance of each side
        for (name, solved_width), values in sorted(self.joint.items()):
            if name == layer and width <= solved_width + 1e-6:
                return values
        return None


# Bound of each net from the fill beside, over and under its wires

def classes(by_class, low, high):
    # Cut a wire into stretches, each at the nearest class of fill that reaches it
    far = len(by_class)
    cuts = {low, high}
    for spans in by_class:
        for start, end in spans:
            cuts.update((start, end))
    cuts = sorted(cuts)
    pieces = []
    for start, end in zip(cuts, cuts[1:]):
        middle = (start + end) / 2
        found = next((index for index, spans in enumerate(by_class)
                      if any(span_start <= middle <= span_end for span_start, span_end in spans)), far)
        if pieces and pieces[-1][2] == found:
            pieces[-1][1] = end
        else:
            pieces.append([start, end, found])
    return pieces


class DrawnFill:
    def __init__(self, gds, rules_path, map_path, table, outer_path):
        import klayout.db as db

        self.db = db
        fill_map, drawn_map = read_map(map_path)
        settings, rules = read_rules(rules_path, fill_map)
        self.table = table
        if sorted(rules) != sorted(table.filled):
            fail(f"{rules_path} fills {' '.join(sorted(rules))}, the table {' '.join(sorted(table.filled))}")
        layout = db.Layout()
        layout.read(gds)
        top = layout.top_cell()
        self.dbu = layout.dbu
        self.die = top.bbox()

        # Flatten the fill of the top cell and the cells below it into one
        # container a layer, cut into boxes, because a fill shape with a notch
        # around metal has a bounding box that reaches the metal
        scratch = db.Layout()
        scratch.dbu = layout.dbu
        holder = scratch.create_cell("fill")
        self.fill = {}
        self.metal = {}
        self.counts = {}
        for name in table.filled:
            target = scratch.layer(*fill_map[name])
            index = layout.find_layer(*fill_map[name])
            if index is None:
                fail(f"{gds} has no {name} fill")
            region = db.Region(top.begin_shapes_rec(index))
            pieces = region.decompose_trapezoids_to_region()
            if any(not polygon.is_box() for polygon in pieces.each()):
                fail(f"{gds} has {name} fill that is not cut into boxes")
            holder.shapes(target).insert(pieces)
            self.fill[name] = holder.shapes(target)
            self.counts[name] = (region.count(), pieces.count())
        for name in LOWER_LAYERS:
            self.metal[name] = layout.find_layer(*drawn_map[name])

        # Count the fill of the level around a partition as reaching the
        # partition's outline but for its own spacing to metal
        self.outer = {}
        if outer_path:
            outer_settings, outer_rules = read_rules(outer_path, fill_map)
            far = round(1000.0 / self.dbu)
            for name in table.filled:
                rule = outer_rules.get(name)
                if rule is None:
                    continue
                if rule["over_macros"]:
                    fail(f"{outer_path} draws {name} fill over the partitions, which this bound does not count")
                box = self.die.enlarged(round(rule["space_to_metal"] / self.dbu))
                ring = [db.Box(box.left - far, box.bottom - far, box.left, box.top + far),
                        db.Box(box.right, box.bottom - far, box.right + far, box.top + far),
                        db.Box(box.left, box.bottom - far, box.right, box.bottom),
                        db.Box(box.left, box.top, box.right, box.top + far)]
                for part in ring:
                    self.fill[name].insert(part)
                self.outer[name] = rule["space_to_metal"]
        self.layout = layout
        self.scratch = scratch
        self.closer = []

    def strays(self, boxes):
        # Find the wires of the DEF whose centre lies on no metal shape in the
        # top cell of the GDS. Via pads, which lie in cells of their own, are
        # left out.
        found = []
        top = self.layout.top_cell()
        for layer, items in boxes.items():
            index = self.metal.get(layer)
            wires = [item for item in items if max(item.width(), item.height()) * self.dbu > 1.0]
            if index is None:
                found += [(layer, item) for item in wires]
                continue
            centres = self.db.Region([self.db.Box(item.center(), item.center()).enlarged(1) for item in wires])
            metal = self.db.Region(top.shapes(index))
            centres.merged_semantics = False
            metal.merged_semantics = False
            found += [(layer, polygon.bbox()) for polygon in centres.not_inside(metal).each()]
        return found

    def wire(self, layer, box, width):
        # Bound one wire shape: fF added on each side and length with fill at the closest
        dbu = self.dbu
        horizontal = box.width() >= box.height()
        if horizontal:
            low, high, edge_low, edge_high = box.left, box.right, box.bottom, box.top
        else:
            low, high, edge_low, edge_high = box.bottom, box.top, box.left, box.right
        total = (high - low) * dbu
        functions = {}
        values = {}
        for side in self.table.sides(layer):
            rows = self.table.steps(layer, side, width)
            distances = [distance for distance, value in rows]
            if side == "beside":
                fill_layer, height = layer, 0.0
            else:
                fill_layer, height = self.table.reach[(layer, side)]
            lateral = round(distances[-1] / dbu)
            along = round((distances[-1] + height) / dbu)
            if horizontal:
                query = self.db.Box(low - along, edge_low - lateral, high + along, edge_high + lateral)
            else:
                query = self.db.Box(edge_low - lateral, low - along, edge_high + lateral, high + along)

            # Sort the fill by class of distance, each side of the wire apart
            # where the fill lies beside it
            count = len(distances) - 1
            parts = ("low", "high") if side == "beside" else ("low",)
            groups = {part: [[] for index in range(count)] for part in parts}
            for shape in self.fill[fill_layer].each_touching(query):
                other = shape.bbox()
                if horizontal:
                    start, end, lateral_low, lateral_high = other.left, other.right, other.bottom, other.top
                else:
                    start, end, lateral_low, lateral_high = other.bottom, other.top, other.left, other.right
                if lateral_high <= edge_low:
                    gap, part = (edge_low - lateral_high) * dbu, "low"
                elif lateral_low >= edge_high:
                    gap, part = (lateral_low - edge_high) * dbu, "high"
                elif side == "beside":
                    # Fill straight ahead of a wire's end is not beside it
                    continue
                else:
                    gap, part = 0.0, "low"
                if side != "beside":
                    part = "low"
                elif gap < distances[0] - 1e-6 and start < high and end > low:
                    self.closer.append((layer, box, gap))

                # Fill off the wire's end and nearer than the rule sideways
                # keeps the rule's distance diagonally, so it takes the nearest class
                index = max(0, bisect.bisect_right(distances, gap + 1e-6) - 1)
                if index >= count:
                    continue

                # Count the fill as reaching along the wire as far as it lies from it
                spread = round((gap + height) / dbu)
                span = (max(low, start - spread), min(high, end + spread))
                if span[1] > span[0]:
                    groups[part][index].append(span)
            for part in parts:
                functions[(side, part)] = classes(groups[part], low, high)
            values[side] = rows

        # Charge each stretch the lesser of the sides' sum and their joint figure
        together = self.table.together(layer, width)
        keys = list(functions)
        cuts = sorted({cut for pieces in functions.values() for piece in pieces for cut in piece[:2]})
        pointers = {key: 0 for key in keys}
        added = {side: 0.0 for side in values}
        closest = {side: 0.0 for side in values}
        for start, end in zip(cuts, cuts[1:]):
            length = (end - start) * dbu
            found = {}
            for key in keys:
                pieces = functions[key]
                while pieces[pointers[key]][1] <= start:
                    pointers[key] += 1
                found[key] = pieces[pointers[key]][2]
            parts = {key: values[key[0]][index][1] for key, index in found.items()}
            separate = sum(parts.values())
            share = 1.0
            if together is not None:
                chosen = []
                for side in SIDES:
                    if side not in values:
                        chosen.append(None)
                        continue
                    steps = BESIDE_JOINT if side == "beside" else GAP_JOINT
                    base = self.table.space[layer] if side == "beside" else 0.0
                    nearest = min(values[side][found[key]][0] for key in keys if key[0] == side)
                    chosen.append(base + max(step for step in steps if base + step <= nearest + 1e-6))
                joint = together[tuple(chosen)]
                if joint < separate:
                    share = joint / separate
            for key, value in parts.items():
                added[key[0]] += value * share * length
                if found[key] == 0:
                    closest[key[0]] += length / (2.0 if key[0] == "beside" else 1.0)
        return total, added, closest


DRAWN = None
SHAPES = None


def bound_nets(names):
    # Bound every wire shape of the given nets
    drawn, (pins, shapes, pin_allowance) = DRAWN, SHAPES
    db = drawn.db
    unit = drawn.dbu
    rows = []
    for net in names:
        sums = {side: 0.0 for side in SIDES}
        lengths = {}
        closest = {}
        for layer, kind, x0, y0, x1, y1 in shapes[net]:
            if kind != "ROUTING":
                continue
            box = db.Box(round(x0 / unit), round(y0 / unit), round(x1 / unit), round(y1 / unit))
            length, added, near = drawn.wire(layer, box, min(x1 - x0, y1 - y0))
            for side, value in added.items():
                sums[side] += value
            lengths[layer] = lengths.get(layer, 0.0) + length
            for side, value in near.items():
                closest[(layer, side)] = closest.get((layer, side), 0.0) + value
        wires = sum(sums.values())
        pins_ff = pin_allowance * pins[net]
        layers = " ".join(f"{layer}:{length:.1f}" for layer, length in sorted(lengths.items()))
        shares = " ".join(f"{layer}:{side}:{value / lengths[layer]:.3f}" for (layer, side), value
                          in sorted(closest.items()) if lengths[layer] > 0)
        rows.append(f"{net}\t{pins[net]}\t{wires + pins_ff:.3f}\t{wires:.3f}\t{pins_ff:.3f}\t"
                    + "\t".join(f"{sums[side]:.3f}" for side in SIDES) + f"\t{layers}\t{shares}")
    return rows, drawn.closer


def measure(arguments):
    global DRAWN, SHAPES
    table = Table(arguments.table)
    say(f"{arguments.name}: reading the fill of {arguments.gds}")
    drawn = DrawnFill(arguments.gds, arguments.rules, arguments.map, table, arguments.outer)
    say(f"{arguments.name}: fill shapes and boxes " + ", ".join(f"{name} {shapes} in {boxes}" for name, (shapes, boxes)
                                                              in drawn.counts.items()))
    for name, space in drawn.outer.items():
        say(f"{arguments.name}: {name} fill of the level above taken as everywhere from {space:g} um outside "
            f"the outline")
    die, pins, shapes, row = coupling_bound.read_shapes(arguments.shapes)
    unit = drawn.dbu

    # Stop where a wire of the DEF is not drawn in the GDS
    boxes = {}
    for net, items in shapes.items():
        for layer, kind, x0, y0, x1, y1 in items:
            if kind != "ROUTING":
                continue
            if layer not in LOWER_LAYERS:
                fail(f"{net} has a wire on {layer}, which the bound does not cover")
            boxes.setdefault(layer, []).append(
                drawn.db.Box(round(x0 / unit), round(y0 / unit), round(x1 / unit), round(y1 / unit)))
    strays = drawn.strays(boxes)
    say(f"{arguments.name}: {sum(len(items) for items in boxes.values())} wire shapes of {len(shapes)} nets, "
        f"{len(strays)} wires longer than 1 um not on the metal of the GDS")
    if strays:
        layer, box = strays[0]
        fail(f"{arguments.name}: {len(strays)} wire shapes of the DEF lie on no {layer} metal of {arguments.gds}, "
             f"the first at ({box.left * unit:.2f}, {box.bottom * unit:.2f})")

    # Allow each pin the Metal1 figure with fill over it along one row
    pin_allowance = table.steps("Metal1", "above", 0.0)[0][1] * row
    say(f"{arguments.name}: {pin_allowance:.3f} fF a pin, fill over {row:g} um of Metal1")

    # Share the nets out among the processes
    DRAWN = drawn
    SHAPES = (pins, shapes, pin_allowance)
    names = list(shapes)
    size = max(1, -(-len(names) // (8 * arguments.threads)))
    chunks = [names[start:start + size] for start in range(0, len(names), size)]
    nets = []
    closer = []
    with multiprocessing.Pool(arguments.threads) as pool:
        for number, (rows, near) in enumerate(pool.imap(bound_nets, chunks), start=1):
            nets += rows
            closer += near
            if number % (2 * arguments.threads) == 0 or number == len(chunks):
                say(f"{arguments.name}: {len(nets)} of {len(names)} nets bound")

    # Stop where fill lies nearer to a wire than its rule
    if closer:
        layer, box, gap = min(closer, key=lambda item: item[2])
        fail(f"{arguments.name}: fill lies {gap:.3f} um beside a {layer} wire at ({box.left * unit:.2f}, "
             f"{box.bottom * unit:.2f}), nearer than {table.space.get(layer, 0.0):g} um, in {len(closer)} places")
    with open(arguments.out, "w") as handle:
        handle.write("net\tpins\tadded_fF\twires_fF\tpins_fF\t" + "\t".join(f"{side}_fF" for side in SIDES)
                     + "\tlengths_um\tclosest_share\n" + "\n".join(nets) + "\n")
    say(f"{arguments.name}: {len(nets)} nets bound, written to {arguments.out} after {elapsed()}")


def read_bound(path):
    nets = {}
    with open(path) as handle:
        if not handle.readline().startswith("net\tpins\tadded_fF"):
            fail(f"{path} has an unknown header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10:
                fail(f"{path}: unparsed line {line.strip()}")
            lengths = {item.split(":")[0]: float(item.split(":")[1]) for item in fields[8].split()}
            nets[fields[0]] = {"added": float(fields[2]), "wires": float(fields[3]), "pins": float(fields[4]),
                               "sides": dict(zip(SIDES, (float(value) for value in fields[5:8]))),
                               "lengths": lengths, "shares": fields[9]}
    if not nets:
        fail(f"{path} holds no net")
    return nets


# Parasitics with every net raised

def raise_spef(arguments):
    nets = read_bound(arguments.bound)
    spef = Spef(arguments.spef)
    text = spef.text
    starts = sorted(spef.blocks.values())
    pieces = [text[:starts[0]]]
    missing = []
    total = 0.0
    for index, start in enumerate(starts):
        end = text.index("*END\n", start) + 5
        body = text[start:end]
        key = body.split(None, 2)[1]
        name = plain(spef.names.get(key.lstrip("*"), key))
        bound = nets.get(name)
        if bound is None:
            missing.append(name)
        elif bound["added"] > 0:
            body, applied = spef.bump_body(body, bound["added"], 0.0)
            total += applied
        following = starts[index + 1] if index + 1 < len(starts) else len(text)
        pieces.append(body + text[end:following])
    if missing:
        fail(f"{len(missing)} nets of {arguments.spef} have no bound, the first {missing[0]}")
    with open(arguments.out, "w") as handle:
        handle.write("".join(pieces))
    say(f"{len(starts)} nets of {arguments.spef} raised by {total / 1000.0:.2f} pF in all, written to "
        f"{arguments.out}")


# Plan of the chosen paths

def prepare(arguments):
    blocks = set(arguments.blocks.split())
    bounds = {"top": read_bound(arguments.top_bound)}
    block_spef = None
    if blocks:
        bounds["block"] = read_bound(arguments.block_bound)
        block_spef = Spef(arguments.block_spef)

    def net_bound(level, local, skip):
        nets = bounds["top" if level == "top" else "block"]
        if local not in nets:
            fail(f"no bound for {local}")
        found = nets[local]
        return found["lengths"], found["wires"], found["pins"]

    plan_paths(arguments, blocks, Spef(arguments.top_spef), block_spef, net_bound,
               (("wires", "along the wires"), ("pins", "at the pins")), False)


def read_details(runs, files):
    # Read what each net of a path adds, and its two longest layers
    nets = {}
    for run, path in zip(runs, files):
        with open(path) as handle:
            if not handle.readline().startswith("path\tside\tnet"):
                fail(f"{path} has an unknown header")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 8:
                    fail(f"{path}: unparsed line {line.strip()}")
                lengths = sorted((item.split(":") for item in fields[7].split()), key=lambda item: -float(item[1]))
                layers = " ".join(f"{layer} {float(length):.0f} um" for layer, length in lengths[:2])
                nets.setdefault((run, int(fields[0])), {})[fields[2]] = (float(fields[6]), layers)
    return nets


def read_screen(path):
    # Worst slack of each endpoint as timed and with the late side raised, in ps
    ends = {}
    with open(path) as handle:
        if handle.readline().split() != ["endpoint", "check", "clock", "slack", "raised_slack", "raised_start"]:
            fail(f"{path} has an unknown header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: unparsed line {line.strip()}")
            slack, left = (float(value) * 1000.0 for value in fields[3:5])
            found = ends.get(fields[0])
            if found is None or left < found[2]:
                ends[fields[0]] = (fields[1], slack, left, fields[5])
    if not ends:
        fail(f"{path} holds no endpoint")
    return ends


def report(arguments):
    # Summarize each run by its endpoints and by its chosen paths
    lines = [f"{'run':<24} {'ends':>6} {'slack ps':>9} {'raised':>8} {'short':>5} {'paths':>5} {'left ps':>8}  "
             f"least left at"]
    rows = bound_rows(arguments)
    nets = read_details(arguments.runs, arguments.details)
    failures = []
    cleared = 0
    counts = 0
    least = None
    for run, screen_file in zip(arguments.runs, arguments.screens):
        ends = read_screen(screen_file)
        counts += len(ends)
        own = {row[3]: row for row in rows if row[0] == run}

        # Take each endpoint's least slack left: from its own path where that
        # was timed, otherwise with every net on the late side raised
        kept = {}
        for end, (check, slack, raised, start) in ends.items():
            if end in own:
                kept[end] = (own[end][4] - own[end][8], "own path", slack, start)
            else:
                kept[end] = (raised, "all nets", slack, start)
        short = [end for end, values in ends.items() if values[2] < 0]
        cleared += sum(1 for end in short if kept[end][0] >= 0)
        failures += [(run, end, *kept[end]) for end in kept if kept[end][0] < 0]
        worst = min(kept, key=lambda end: kept[end][0])
        lines.append(f"{run:<24} {len(ends):>6} {min(values[1] for values in ends.values()):9.1f} "
                     f"{min(values[2] for values in ends.values()):8.1f} {len(short):>5} {len(own):>5} "
                     f"{kept[worst][0]:8.1f}  {worst} ({kept[worst][1]})")
        if least is None or kept[worst][0] < least[2][0]:
            least = (run, worst, kept[worst])

    # Table the chosen paths, each timed with its own nets raised
    width = max(len(row[0]) for row in rows)
    paths = [f"{'run':<{width}} {'path':>4} {'check':<5} {'slack ps':>9} {'wires fF':>9} {'pins fF':>8} "
             f"{'added fF':>9} {'bound ps':>9} {'left ps':>8}  endpoint"]
    for run, path_id, check, end, slack, wires, pins, added, bound in rows:
        paths.append(f"{run:<{width}} {path_id:>4} {check:<5} {slack:9.1f} {wires:9.1f} {pins:8.1f} {added:9.1f} "
                     f"{bound:9.1f} {slack - bound:8.1f}  {end}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines + [""] + paths) + "\n")
    for line in lines:
        say(line)

    # Name the nets that add most on the chosen paths that keep the least
    for run, path_id, check, end, slack, wires, pins, added, bound in sorted(rows, key=lambda row: row[4] - row[8])[:5]:
        most = sorted(nets.get((run, path_id), {}).items(), key=lambda item: -item[1][0])[:3]
        causes = ", ".join(f"{net} {net_added:.1f} fF ({layers})" for net, (net_added, layers) in most)
        say(f"{run} path {path_id} to {end}: slack {slack:.1f} ps, bound {bound:.1f} ps, left {slack - bound:.1f} "
            f"ps, most added on {causes}")
    say(f"{cleared} endpoints short with every net raised keep their slack on their own path")
    for run, end, left, kind, slack, start in sorted(failures, key=lambda row: row[2])[:10]:
        say(f"FAIL {run} {end} from {start}: slack {slack:.1f} ps, {left:.1f} ps left ({kind})")
    if failures:
        fail(f"{len(failures)} of {counts} endpoints would lose all their slack, least left {least[2][0]:.1f} ps "
             f"({least[0]} {least[1]})")
    run, end, (left, kind, slack, start) = least
    say(f"PASS {counts} endpoints in {len(arguments.runs)} runs, least slack left {left:.1f} ps ({run} {end}, "
        f"{kind}, {slack:.1f} ps before)")


def compare(arguments):
    # Show that the planted fill raises some net's bound and some endpoint's loss
    before, after = read_bound(arguments.before_bound), read_bound(arguments.after_bound)
    if set(before) != set(after):
        fail(f"{arguments.before_bound} and {arguments.after_bound} bound different nets")
    net = max(before, key=lambda name: after[name]["added"] - before[name]["added"])
    raised = sum(1 for name in before if after[name]["added"] > before[name]["added"] + 0.05)
    say(f"{net}: {before[net]['added']:.1f} fF added, {after[net]['added']:.1f} fF with the planted fill "
        f"(beside {before[net]['sides']['beside']:.1f} and {after[net]['sides']['beside']:.1f} fF)")
    moved = []
    for run, before_file, after_file in zip(arguments.runs, arguments.before_screens, arguments.after_screens):
        ends_before, ends_after = read_screen(before_file), read_screen(after_file)
        if set(ends_before) != set(ends_after):
            fail(f"{before_file} and {after_file} time different endpoints")
        moved += [(ends_before[end][2] - ends_after[end][2], run, end, ends_before[end][2], ends_after[end][2])
                  for end in ends_before]
    lost, run, end, left, planted = max(moved)
    say(f"{run} {end}: {left:.1f} ps left, {planted:.1f} ps with the planted fill")
    if after[net]["added"] < before[net]["added"] + arguments.least_ff or lost < arguments.least_ps:
        fail(f"the planted fill raised no net by {arguments.least_ff:g} fF and no endpoint's loss by "
             f"{arguments.least_ps:g} ps")
    say(f"planted fill raises the bound of {raised} of {len(before)} nets, by up to "
        f"{after[net]['added'] - before[net]['added']:.1f} fF ({net}), and takes up to {lost:.1f} ps more "
        f"({run} {end})")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(required=True)

    command = commands.add_parser("tables")
    for option in ("stack", "patterns", "map"):
        command.add_argument("--" + option, required=True)
    command.add_argument("--threads", type=int, default=1)
    command.add_argument("--cache")
    command.add_argument("--level", nargs=4, action="append", required=True,
                         metavar=("NAME", "GDS", "RULES", "OUT"))
    command.set_defaults(run=write_tables)

    command = commands.add_parser("measure")
    for option in ("name", "table", "gds", "rules", "map", "shapes", "out"):
        command.add_argument("--" + option, required=True)
    command.add_argument("--outer")
    command.add_argument("--threads", type=int, default=1)
    command.set_defaults(run=measure)

    command = commands.add_parser("raise")
    for option in ("bound", "spef", "out"):
        command.add_argument("--" + option, required=True)
    command.set_defaults(run=raise_spef)

    command = commands.add_parser("prepare")
    for option in ("paths", "top-spef", "top-bound", "out", "plan", "details"):
        command.add_argument("--" + option, required=True)
    for option in ("block-spef", "block-bound"):
        command.add_argument("--" + option)
    command.add_argument("--blocks", default="")
    command.set_defaults(run=prepare)

    command = commands.add_parser("report")
    for option in ("runs", "screens", "plans", "slacks", "details"):
        command.add_argument("--" + option, nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=report)

    command = commands.add_parser("compare")
    for option in ("before-bound", "after-bound"):
        command.add_argument("--" + option, required=True)
    for option in ("runs", "before-screens", "after-screens"):
        command.add_argument("--" + option, nargs="+", required=True)
    command.add_argument("--least-ff", type=float, default=1.0)
    command.add_argument("--least-ps", type=float, default=1.0)
    command.set_defaults(run=compare)

    arguments = parser.parse_args()
    arguments.run(arguments)
