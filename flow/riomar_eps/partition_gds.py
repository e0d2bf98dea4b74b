# Partition GDS for the merge

import sys

import pya

# Read the partition and the names of the cells that the kit's own GDS files
# bring to the merge: input, output and kit (the kit's files)
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
kit_cells = set()
for name in kit.split():
    kit_layout = pya.Layout()
    kit_layout.read(name)
    kit_cells |= {cell.name for cell in kit_layout.each_cell()}
print(f"partition gds: {input}, top cell {top.name}, {len(kit_cells)} cells in the kit's files")

# Empty the partition's copies of those cells, so that the merge adds each
# kit cell once, where it would otherwise add its shapes a second time
emptied = 0
for cell in layout.each_cell():
    if cell.name in kit_cells and cell.cell_index() != top.cell_index():
        cell.clear()
        emptied += 1
if emptied == 0:
    print("partition gds: no kit cell found in the partition")
    sys.exit(1)

# Write zero timestamps, so that a rebuild gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"partition gds: {emptied} kit cells emptied, wrote {output}")
