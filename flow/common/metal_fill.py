# Metal fill in the GDS

import json
import re
import sys

import pya

# Read the layout and the fill rules
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
with open(rules) as handle:
    settings = json.load(handle)

# Take the rules that these extend, with these in place of theirs
if "base" in settings:
    with open(settings["base"]) as handle:
        extended = json.load(handle)
    extended.update({key: value for key, value in settings.items() if key != "base"})
    settings = extended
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


# Variables of a makefile
def make_variables(path):
    variables = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                variables[match.group(1)] = match.group(2)
    return variables


# Options of the one stripe command on a layer of a grid script
def stripe_options(path, layer_name):
    found = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["add_pdn_stripe"] and "-layer" in words and words[words.index("-layer") + 1] == layer_name:
                found.append(words[1:])
    if len(found) != 1:
        fail(f"{path} has {len(found)} {layer_name} stripe commands, not one")
    options = {}
    words = found[0]
    position = 0
    while position < len(words):
        if position + 1 < len(words) and not words[position + 1].startswith("-"):
            options[words[position]] = words[position + 1]
            position += 2
        else:
            options[words[position]] = True
            position += 1
    return options


# Lanes of the top's straps over the partition, in its own coordinates
def strap_lanes(straps, box):
    config = make_variables(straps["config"])
    options = stripe_options(straps["grid"], straps["layer_name"])

    # Only width, pitch and offset are understood; any other option (a
    # spacing, a strap count) would move the straps, so the lanes are not
    # guessed then
    known = {"-grid", "-layer", "-width", "-pitch", "-offset", "-starts_with", "-extend_to_boundary"}
    unknown = set(options) - known
    if unknown:
        fail(f"cannot derive the {straps['layer_name']} straps with {' '.join(sorted(unknown))}")
    # Take the strap width as given, or as the grid script sets it by default
    width = options["-width"]
    try:
        width = float(strap_width)
    except NameError:
        if width.startswith("$"):
            defaults = re.findall(r"^\s*set\s+" + re.escape(width[1:]) + r"\s+([0-9.]+)\s*$",
                                  open(straps["grid"]).read(), re.M)
            if len(defaults) != 1:
                fail(f"cannot read the default of {width} in {straps['grid']}")
            width = defaults[0]
        width = float(width)
    pitch = float(options["-pitch"])
    offset = float(options["-offset"])

    # Place the rows as partition_place.tcl does: the south pair over the
    # strip, the north pair over the channel
    try:
        core = [float(value) for value in config["CORE_AREA"].split()]
        strip_rows = int(config["SOUTH_STRIP_ROWS"])
        channel_rows = int(config["CHANNEL_ROWS"])
    except (KeyError, ValueError) as error:
        fail(f"cannot read the rows from {straps['config']}: {error}")
    row = straps["row_height"]
    height = box.height() * dbu
    south = core[1] + strip_rows * row
    north = south + height + channel_rows * row

    # The grid centres its first strap at the core's lower edge plus the
    # offset and spaces the supplies evenly over the pitch: the top's
    # floorplan has straps centred every 37.8 um from y = 37.8 with the pitch
    # of 75.6 um, and every 41.58 um from 37.8 with 83.16 um
    step = pitch / straps["supplies"]
    centres = []
    centre = core[1] + offset
    while centre - width / 2 < core[3]:
        centres.append(centre)
        centre += step
    print(f"metal fill: {straps['layer_name']} straps of the top {width:g} um wide every {step:g} um, "
          f"partition rows at y {south:.2f} and {north:.2f}, {north - south:.2f} um or "
          f"{(north - south) / step:.3f} steps apart")

    lanes = pya.Region()
    for row_y in (south, north):
        for centre in centres:
            low = centre - row_y - width / 2 - straps["space"]
            high = centre - row_y + width / 2 + straps["space"]
            if high > 0 and low < height:
                lanes.insert(pya.Box(box.left, box.bottom + um(low), box.right, box.bottom + um(high)))
    return lanes.merged()


# Gaps that split each band between lanes into equal rows
def row_cuts(box, lanes, tile, gap, min_width):
    cuts = pya.Region()
    bands = pya.Region(box) - lanes
    for band in bands.each():
        low = band.bbox().bottom
        high = band.bbox().top
        span = high - low
        count = max(1, -(-(span + um(gap)) // um(tile + gap)))
        height = (span - (count - 1) * um(gap)) // count
        if height < um(min_width) and count > 1:
            count -= 1
            height = um(tile)
        position = low + height
        for row in range(count - 1):
            cuts.insert(pya.Box(box.left, position, box.right, position + um(gap)))
            position += um(gap) + height
        if position < high:
            cuts.insert(pya.Box(box.left, position, box.right, high))
    return cuts


# Find the macros, which keep every layer that they use to themselves
macro_area = pya.Region()
for instance in top.each_inst():
    if instance.cell.name in settings["macros"]:
        macro_area.insert(instance.bbox())
print(f"metal fill: {macro_area.count()} macros")

# Hold the top's own supply metal clear of the fill inside the macros, which
# is drawn at the macro's level without the top's spurs in view
clearance = settings.get("macro_fill_clearance")
if clearance:
    own = pya.Region()
    for datatype in clearance["datatypes"]:
        index = layout.find_layer(clearance["layer"], datatype)
        if index is not None:
            own += pya.Region(top.shapes(index))
    index = layout.find_layer(clearance["layer"], clearance["fill_datatype"])
    macro_fill = pya.Region(top.begin_shapes_rec(index)) if index is not None else pya.Region()
    if own.is_empty() or macro_fill.is_empty():
        fail(f"layer {clearance['layer']} has no top metal or no macro fill to hold apart")
    near = macro_fill.interacting(own.sized(um(clearance["space"]) - 1))
    print(f"metal fill: layer {clearance['layer']} macro fill within {clearance['space']:g} um of the top's metal: {near.count()}")
    if not near.is_empty():
        box = near.bbox()
        fail(f"macro fill lies within {clearance['space']:g} um of the top's metal near "
             f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f})")

# Read the wires of the nets that fill keeps away from, in the level's own
# coordinates, by layer
STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
net_wires = {name: pya.Region() for name in STACK}
net_keep_out = settings.get("net_keep_out")
if net_keep_out:
    try:
        shapes_file = net_shapes
    except NameError:
        fail("the rules keep fill away from nets, but no net_shapes file is given")
    # Take the list of nets from the rules, or the one given for this layout
    try:
        nets_file = keep_out_nets
    except NameError:
        nets_file = net_keep_out["nets"]
    with open(nets_file) as handle:
        wanted = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    found = set()
    with open(shapes_file) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "shape" and fields[1] in wanted and fields[2] in net_wires:
                found.add(fields[1])
                x1, y1, x2, y2 = (um(float(value)) for value in fields[4:8])
                net_wires[fields[2]].insert(pya.Box(x1, y1, x2, y2))
    missing = sorted(wanted - found)
    if missing:
        fail(f"{len(missing)} nets of {nets_file} have no wire in {shapes_file}: {', '.join(missing[:5])}")
    print(f"metal fill: keeps {net_keep_out['distance']:g} um away from {len(found)} nets of {nets_file}")

for name, rule in settings["layers"].items():
    # Keep fill inside the die by the edge margin
    die = pya.Region(top.bbox()).sized(-um(rule.get("edge_margin", settings["edge_margin"])))

    layer = rule["layer"]
    metal = shapes_on(layer, rule["datatypes"])
    free = die - metal.sized(um(rule["space_to_metal"]))
    if not rule["over_macros"]:
        free -= macro_area.sized(um(rule["space_to_metal"]))

    # Keep out of the boxes where a supply spur of the top crosses
    keep_out = pya.Region()
    for x1, y1, x2, y2 in rule.get("keep_out", []):
        keep_out.insert(pya.Box(um(x1), um(y1), um(x2), um(y2)))
    free -= keep_out

    # Keep away from the listed nets' wires on this layer and the layers
    # next to it, whose fill would load them most
    if net_keep_out and name in STACK:
        index = STACK.index(name)
        near = pya.Region()
        for other in STACK[max(0, index - 1):index + 2]:
            near += net_wires[other]
        near = near.sized(um(net_keep_out["distance"]))
        print(f"metal fill: {name} keeps {near.area() * dbu * dbu:.0f} um2 clear along the listed nets")
        free -= near
        keep_out += near

    # Keep out of every lane where a strap of the top can cross the
    # partition in either row
    lanes = pya.Region()
    if "top_straps" in rule:
        lanes = strap_lanes(rule["top_straps"], top.bbox())
        free -= lanes
        share = 100 * free.area() / die.area()
        print(f"metal fill: {name} keeps out of {lanes.count()} lanes, {share:.1f}% of the die left free")

    # Cut the free area into tiles by a grid of gaps, open it by the least
    # width and close the notches narrower than the least space. Between
    # lanes the rows follow the bands instead of the grid.
    tile = rule["tile"]
    gap = rule["gap"]
    box = die.bbox()
    cuts = pya.Region()
    position = box.left + um(tile)
    while position < box.right:
        cuts.insert(pya.Box(position, box.bottom, position + um(gap), box.top))
        position += um(tile + gap)
    if "top_straps" in rule:
        cuts += row_cuts(box, lanes, tile, gap, rule["min_width"])
    else:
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
    if "top_straps" in rule and not (fill & lanes).is_empty():
        fail(f"{name} fill reaches into a lane of the top's straps")
    if not (fill & keep_out).is_empty():
        fail(f"{name} fill reaches into a keep-out box")

    target = layout.layer(layer, rule["fill_datatype"])
    top.shapes(target).insert(fill)
    area = (metal.area() + fill.area()) * dbu * dbu
    die_area = top.bbox().area() * dbu * dbu
    print(f"metal fill: {name} {fill.count()} shapes, density {100 * area / die_area:.1f}%")
    if area / die_area < rule["min_density"]:
        fail(f"{name} stays under its least density of {100 * rule['min_density']:.0f}%")
    if "max_density" in rule and area / die_area > rule["max_density"]:
        fail(f"{name} passes its greatest density of {100 * rule['max_density']:.0f}%")

# Write zero timestamps, so that a rebuild gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"metal fill: wrote {output}")
