# Hand-off GDS check

import re
import sys

import pya

faults = []


def fault(text):
    faults.append(text)
    print(f"gds check: FAIL {text}")


def shape_counts(cell):
    counts = {}
    for index in cell.layout().layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = cell.layout().get_info(index)
            counts[f"{info.layer}/{info.datatype}"] = count
    return counts


def placements(layout, top_cell):
    count = {top_cell.cell_index(): 1}
    for index in top_cell.called_cells():
        count.setdefault(index, 0)
    for index in layout.each_cell_top_down():
        if index not in count:
            continue
        for instance in layout.cell(index).each_inst():
            count[instance.cell_index] = count.get(instance.cell_index, 0) + count[index] * instance.size()
    return {layout.cell(index).name: number for index, number in count.items()}


# Read the layout and the kit's empty cells: input, top and kit (the kit's GDS files)
layout = pya.Layout()
layout.read(input)
if not layout.has_cell(top):
    fault(f"no cell {top} in {input}")
    sys.exit(1)
top_cell = layout.cell(top)
others = [cell.name for cell in layout.top_cells() if cell.name != top]
if others:
    fault(f"{len(others)} cells lie outside {top}, such as {', '.join(others[:3])}")
kit_empty = set()
kit_names = set()
for name in kit.split():
    kit_layout = pya.Layout()
    kit_layout.read(name)
    kit_names |= {cell.name for cell in kit_layout.each_cell()}
    kit_empty |= {cell.name for cell in kit_layout.each_cell() if cell.is_empty()}
box = top_cell.dbbox()
print(f"gds check: {input}, top cell {top}, {layout.cells()} cells, box {box}")
lines = [f"top {top} box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} cells {layout.cells()}"]

# Check that every cell in use has content, as its kit copy has, and count a macro
used = placements(layout, top_cell)
for name, count in sorted(used.items()):
    cell = layout.cell(name)
    if count and cell.is_empty() and name not in kit_empty:
        fault(f"cell {name} is placed {count} times but holds nothing")
kit_used = sum(1 for name in used if name in kit_names)
lines.append(f"cells in use {len(used)}, from the kit {kit_used}, empty as in the kit {len(kit_empty & set(used))}")
if globals().get("macro"):
    if not used.get(macro):
        fault(f"no placement of {macro}")
    lines.append(f"{macro} placed {used.get(macro, 0)} times")

# Check the die outline against the DEF (def_file)
if globals().get("def_file"):
    with open(def_file) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    if [round(value, 3) for value in (box.left, box.bottom, box.right, box.top)] != die:
        fault(f"box {box} is not the DEF's die {die}")

# Hold each partition to its own GDS (block) and its placement in the DEF
if globals().get("block") and not globals().get("def_file"):
    fault("a partition GDS is given without the DEF that places it")
elif globals().get("block"):
    block_layout = pya.Layout()
    block_layout.read(block)
    block_top = block_layout.top_cell()
    name = block_top.name
    if not layout.has_cell(name):
        fault(f"no cell {name} in {input}")
    else:
        merged = layout.cell(name)
        own = shape_counts(block_top)
        if shape_counts(merged) != own:
            fault(f"cell {name} holds other shapes than {block}")
        own_children = sorted(block_layout.cell(index).name for index in block_top.each_child_cell())
        merged_children = sorted(layout.cell(index).name for index in merged.each_child_cell())
        if own_children != merged_children:
            fault(f"cell {name} calls other cells than in {block}")
        block_used = placements(block_layout, block_top)
        for child, count in block_used.items():
            if used.get(child, 0) < count * used.get(name, 0):
                fault(f"cell {child} is placed {used.get(child, 0)} times, expected {count * used.get(name, 0)}")
        lines.append(f"{name} placed {used.get(name, 0)} times, {sum(own.values())} own shapes, "
                     f"{len(own_children)} cells called")

        # Read the DEF's placements of the partition, with KLayout's codes of the orientations
        orients = {"N": 0, "S": 2, "FS": 4, "FN": 6}
        expected = {}
        for match in re.finditer(rf"^\s*- (\S+) {name} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
            expected[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units, match.group(4))
        found = []
        for instance in top_cell.each_inst():
            if instance.cell.name == name:
                found.append((instance.dbbox().left, instance.dbbox().bottom, instance.trans.rot))
        for instance, (x, y, orient) in sorted(expected.items()):
            match = [place for place in found if abs(place[0] - x) < 1e-6 and abs(place[1] - y) < 1e-6]
            if not match or orient not in orients or match[0][2] != orients[orient]:
                fault(f"{instance} at {x} {y} {orient} in the DEF has no such placement in the GDS")
            else:
                lines.append(f"{instance} at {x:.3f} {y:.3f} {orient} in the DEF and the GDS")
        if len(found) != len(expected):
            fault(f"{len(found)} placements of {name} in the GDS, {len(expected)} in the DEF")

# Write the report
for line in lines:
    print(f"gds check: {line}")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + f"\nfaults {len(faults)}\n")
    for entry in faults:
        handle.write(entry + "\n")
if faults:
    print(f"gds check: {len(faults)} faults")
    sys.exit(1)
print("gds check: passed")
