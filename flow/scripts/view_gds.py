# Check a level's final stream before hand-off, with the partitions' own streams if it holds any
# Run with klayout -zz -rd gds=FILE -rd top=NAME -rd partitions="NAME=FILE ..." -r flow/scripts/view_gds.py
import collections
import re
import sys

import pya


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def shapes(layout, cell):
    found = collections.Counter()
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each():
            found[(str(layout.get_info(layer)), str(shape))] += 1
    return found


def children(cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        found[instance.cell.name] += instance.size()
    return found


errors = []
layout = load(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    errors.append(f"top cells {tops}, expected {top}")

# Empty cells
# The memories are the kit's abstracts and have no layout.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not re.match("fake", cell.name)]
if empty:
    errors.append(f"{len(empty)} empty cells, e.g. {empty[:5]}")

# Partitions as their own streams have them
# Every cell that the partition's stream also holds must carry the same set of shapes and the same instances
repeats = 0
for entry in partitions.split():
    name, path = entry.split("=")
    own = load(path)
    if [cell.name for cell in own.top_cells()] != [name]:
        errors.append(f"{path} is not the stream of {name}")
        continue
    if not layout.has_cell(name):
        errors.append(f"{name} is not in the stream")
        continue
    placements = sum(1 for instance in layout.cell(top).each_inst() if instance.cell.name == name)
    differ = []
    for cell in own.each_cell():
        if not layout.has_cell(cell.name):
            differ.append(cell.name)
            continue
        merged = layout.cell(cell.name)
        if set(shapes(layout, merged)) != set(shapes(own, cell)) or children(merged) != children(cell):
            differ.append(cell.name)
    if differ:
        errors.append(f"{name}: {len(differ)} cells differ from its own stream, e.g. {differ[:5]}")
    print(f"view gds: {name} placed {placements} times, {own.cells()} cells checked against {path}")

for cell in layout.each_cell():
    repeats += sum(count - 1 for count in shapes(layout, cell).values())
print(f"view gds: {top}, {layout.cells()} cells, {repeats} repeated shapes")
if repeats:
    errors.append(f"{repeats} shapes repeated within their cells")

for error in errors:
    print(f"view gds: FAIL {error}")
sys.exit(1 if errors else 0)
