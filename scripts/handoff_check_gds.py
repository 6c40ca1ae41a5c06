# Hand-off check, layout of one level: klayout -b -r handoff_check_gds.py -rd level=... -rd folder=...
#   -rd cells="CELL:COUNT ..." -rd lef=LEF -rd references="GDS ..."
# Findings are PASS or FAIL lines, and the run ends with a DONE line.

import os
import re
import sys

import pya

tag = f"{level} layout"
failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL {tag}: {text}")


def finish():
    print(f"DONE {tag}: {failures} failed")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


gds = os.path.join(folder, f"{level}.gds")
if not os.path.isfile(gds):
    fail(f"missing {level}.gds")
    finish()

layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    fail(f"{level}.gds does not read: {error}")
    finish()

# Top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    fail(f"top cells are {tops}, {level} expected")
    finish()
top = layout.cell(level)
print(f"PASS {tag}: top cell {level}, {layout.cells()} cells")

# Outline against the abstract
# Every layer must lie within the abstract's outline, to the database unit, except the wells and
# implants of the cells in the rows along the edge (NWell 31/0, pSD 14/0), which the kit's cells
# draw beyond their own boundary. Their overhang is reported.
with open(lef) as stream:
    size = re.search(rf"MACRO {level}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read(), re.S)
if not size:
    fail(f"{os.path.basename(lef)} gives no size for {level}")
    finish()
outline = pya.DBox(0, 0, float(size[1]), float(size[2])).enlarged(layout.dbu, layout.dbu)
overhang = {}
outside = []
for index in layout.layer_indexes():
    extent = top.dbbox_per_layer(index)
    if extent.empty() or outline.contains(extent.p1) and outline.contains(extent.p2):
        continue
    info = layout.get_info(index)
    if (info.layer, info.datatype) in ((31, 0), (14, 0)):
        overhang[str(info)] = max(-extent.left, -extent.bottom, extent.right - float(size[1]), extent.top - float(size[2]))
    else:
        outside.append(f"{info} {extent}")
if outside:
    fail(f"layers beyond the {size[1]} x {size[2]} um outline: {', '.join(outside[:5])}")
else:
    text = ", ".join(f"{name} by {value:.2f} um" for name, value in sorted(overhang.items()))
    print(f"PASS {tag}: every layer within the {size[1]} x {size[2]} um outline" + (f", but for edge cells' {text}" if text else ""))

# Macros
# Each cell must be there with its layout drawn, and placed as often as expected in the whole tree.
counted = {}


def placements(parent, target):
    key = (parent.cell_index(), target)
    if key not in counted:
        total = 0
        for instance in parent.each_inst():
            child = instance.cell_index
            total += instance.size() * (1 if child == target else placements(layout.cell(child), target))
        counted[key] = total
    return counted[key]


for entry in cells.split():
    name, expected = entry.split(":")
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name}")
        continue
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    placed = placements(top, cell.cell_index())
    if cell.is_empty() or (shapes == 0 and cell.child_cells() == 0):
        fail(f"cell {name} is empty")
    elif placed != int(expected):
        fail(f"cell {name} is placed {placed} times, {expected} expected")
    else:
        print(f"PASS {tag}: cell {name} placed {placed} times, {shapes} shapes of its own")



# Cells against their sources
# A cell that also stands in one of the kit's layouts (or, in the top, in the lane's) must hold the
# same shapes on every layer as there. A cell that reached the merge from two layouts holds them twice.
def shape_counts(source, cell):
    return {str(source.get_info(index)): cell.shapes(index).size() for index in source.layer_indexes() if cell.shapes(index).size()}


differing = []
compared = 0
seen = set()
for path in references.split():
    if not os.path.isfile(path):
        fail(f"missing reference layout {path}")
        continue
    source = pya.Layout()
    source.read(path)
    for cell in source.each_cell():
        own = layout.cell(cell.name)
        if own is None or cell.name == level or cell.name in seen:
            continue
        seen.add(cell.name)
        compared += 1
        theirs = shape_counts(source, cell)
        ours = shape_counts(layout, own)
        if ours != theirs:
            doubled = all(ours.get(name, 0) == 2 * count for name, count in theirs.items())
            differing.append(f"{cell.name}{' (each shape twice)' if doubled else ''}")
if differing:
    twice = sum(name.endswith("(each shape twice)") for name in differing)
    fail(f"{len(differing)} of {compared} cells differ from their source layouts, {twice} of them with each shape twice: {', '.join(sorted(differing)[:3])}")
else:
    print(f"PASS {tag}: {compared} cells equal to their source layouts")

finish()
