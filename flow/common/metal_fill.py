# Metal fill in the GDS

import json
import sys

import pya

# Read the layout and the fill rules
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
with open(rules) as handle:
    settings = json.load(handle)
print(f"metal fill: {input}, top cell {top.name}")


def fail(text):
    print(f"metal fill: {text}")
    sys.exit(1)


def um(value):
    return int(round(value / dbu))


def shapes_on(layer, datatypes):
    region = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += pya.Region(top.begin_shapes_rec(index))
    return region.merged()


# Keep fill inside the die by the edge margin
die = pya.Region(top.bbox()).sized(-um(settings["edge_margin"]))

# Find the macros, which keep every layer that they use to themselves
macro_area = pya.Region()
for instance in top.each_inst():
    if instance.cell.name in settings["macros"]:
        macro_area.insert(instance.bbox())
print(f"metal fill: {macro_area.count()} macros")

for name, rule in settings["layers"].items():
    layer = rule["layer"]
    metal = shapes_on(layer, rule["datatypes"])
    free = die - metal.sized(um(rule["space_to_metal"]))
    if not rule["over_macros"]:
        free -= macro_area.sized(um(rule["space_to_metal"]))

    # Cut the free area into tiles by a grid of gaps, open it by the least
    # width and close the notches narrower than the least space
    tile = rule["tile"]
    gap = rule["gap"]
    box = die.bbox()
    cuts = pya.Region()
    position = box.left + um(tile)
    while position < box.right:
        cuts.insert(pya.Box(position, box.bottom, position + um(gap), box.top))
        position += um(tile + gap)
    position = box.bottom + um(tile)
    while position < box.top:
        cuts.insert(pya.Box(box.left, position, box.right, position + um(gap)))
        position += um(tile + gap)
    pieces = free - cuts
    half_width = um(rule["min_width"] / 2)
    half_space = um(rule["min_space"] / 2)
    fill = pieces.sized(-half_width).sized(half_width) & pieces
    fill = fill.sized(half_space).sized(-half_space) & pieces

    # Drop the few shapes that still break the width or space of fill, such
    # as steps joined at a corner
    for attempt in range(3):
        markers = fill.width_check(um(rule["min_width"])).polygons(1)
        markers += fill.space_check(um(rule["min_space"])).polygons(1)
        if markers.is_empty():
            break
        dropped = fill.interacting(markers)
        print(f"metal fill: {name} drops {dropped.count()} shapes")
        fill -= dropped
    if not markers.is_empty():
        fail(f"{name} still breaks the fill rules")

    target = layout.layer(layer, rule["fill_datatype"])
    top.shapes(target).insert(fill)
    area = (metal.area() + fill.area()) * dbu * dbu
    die_area = top.bbox().area() * dbu * dbu
    print(f"metal fill: {name} {fill.count()} shapes, density {100 * area / die_area:.1f}%")
    if area / die_area < rule["min_density"]:
        fail(f"{name} stays under its least density of {100 * rule['min_density']:.0f}%")

layout.write(output)
print(f"metal fill: wrote {output}")
