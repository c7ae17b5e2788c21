# =============================================================================
# gds_partitions.py : partition layouts merged in the top GDS
# =============================================================================

import sys

import klayout.db as db

gds, top_name, partitions = sys.argv[1], sys.argv[2], sys.argv[3:]
label = f"gds_partitions: {gds}"

layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)
if top is None:
    print(f"{label} FAIL no cell {top_name}")
    sys.exit(1)

# A partition read only as its abstract would be an empty cell, so each must
# be placed in the top and carry its own shapes and standard cells.
failures = []
for name in partitions:
    cell = layout.cell(name)
    if cell is None:
        failures.append(f"no cell {name}")
        continue
    placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    children = cell.child_instances()
    print(f"{label} {name}: {placed} placed in {top_name}, {children} cell instances, {shapes} shapes of its own")
    if placed == 0:
        failures.append(f"{name} is not placed in {top_name}")
    if shapes == 0 or children == 0:
        failures.append(f"{name} holds no layout")

for failure in failures:
    print(f"{label} FAIL {failure}")
if failures:
    sys.exit(1)
print(f"{label} PASS")
