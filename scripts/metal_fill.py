"""Metal fill in tiles, drawn into the design's own top cell of a copy of its GDS."""
import argparse
import fnmatch
import time

import klayout.db as db

# Tiles for each layer: layer number, width, height, space between tiles and distance to drawn
# shapes, in um. Metal1 to Metal5 take 1 to 5 um of width and 0.42 um of space (MFil.a1, a2, b, c);
# a distance of 0.6 to 0.8 um to the wires, above the 0.42 um of the rule, keeps the coupling that
# fill adds to the signed-off nets small.
# The top metals take 5 to 10 um at 3 um of space (TM1Fil, TM2Fil). A second pass of small
# squares fills what the large tiles leave.
TILES = {
    "Metal1": (8, 5.0, 1.6, 0.6, 0.6),
    "Metal2": (10, 2.0, 5.0, 0.6, 0.8),
    "Metal3": (30, 5.0, 2.0, 0.6, 0.8),
    "Metal4": (50, 2.0, 5.0, 0.6, 0.8),
    "Metal5": (67, 5.0, 2.0, 0.6, 0.8),
    "TopMetal1": (126, 10.0, 10.0, 3.0, 3.0),
    "TopMetal2": (134, 10.0, 10.0, 3.0, 3.0),
}
SMALL = {"Metal1": 1.2, "Metal2": 1.2, "Metal3": 1.2, "Metal4": 1.2, "Metal5": 1.2, "TopMetal1": 5.0,
         "TopMetal2": 5.0}
FILLER = 22
NOFILL = 23

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--layers", default="Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1")
parser.add_argument("--hard", action="append", default=[],
                    help="cells kept free of fill on every layer that they draw on")
parser.add_argument("--replace", action="append", default=[],
                    help="CELL=GDS: take that cell from another GDS first, such as a filled partition")
args = parser.parse_args()

start = time.time()
layout = db.Layout()
layout.read(args.input)
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"metal fill: no cell {args.top} in {args.input}")

# Filled partitions
# The other file's cells overwrite those of the same name, so the partition's own fill comes along.
for replacement in args.replace:
    name, path = replacement.split("=", 1)
    if layout.cell(name) is None:
        raise SystemExit(f"metal fill: no cell {name} to replace in {args.input}")
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, options)
    top = layout.cell(args.top)

dbu = layout.dbu
die = top.bbox()
hard_cells = {cell.cell_index() for cell in layout.each_cell()
              if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.hard)}


def layer_indexes(number, datatypes):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number and layout.get_info(index).datatype in datatypes]


def drawn_shapes(number):
    """Every shape on the layer outside the fill and no-fill datatypes, hard cells left out."""
    region = db.Region()
    datatypes = {layout.get_info(index).datatype for index in layout.layer_indexes()
                 if layout.get_info(index).layer == number} - {FILLER, NOFILL}
    for index in layer_indexes(number, datatypes):
        shapes = top.begin_shapes_rec(index)
        if hard_cells:
            shapes.unselect_cells(sorted(hard_cells))
        region.insert(shapes)
    return region, datatypes


scratch_layer = layout.layer(db.LayerInfo("metal_fill_scratch"))
hard_instances = [(instance.cell_index, instance.bbox()) for instance in top.each_inst()
                  if instance.cell_index in hard_cells]


def hard_outlines(number, datatypes):
    """Outlines of the hard cells placed in the top cell that draw on the layer."""
    outlines = db.Region()
    indexes = layer_indexes(number, datatypes)
    for cell_index, bbox in hard_instances:
        cell = layout.cell(cell_index)
        if any(not cell.bbox_per_layer(index).empty() for index in indexes):
            outlines.insert(bbox)
    return outlines


def tiles_in(region, width, height, space):
    """Tiles that lie wholly inside the region, each polygon with its own best pattern origin."""
    size_x = int(round(width / dbu))
    size_y = int(round(height / dbu))
    gap = int(round(space / dbu))
    tile = layout.create_cell("metal_fill_tile")
    tile.shapes(scratch_layer).insert(db.Box(0, 0, size_x, size_y))
    holder = layout.create_cell("metal_fill_holder")
    holder.fill_region(region, tile.cell_index(), db.Box(0, 0, size_x, size_y),
                       db.Vector(size_x + gap, 0), db.Vector(0, size_y + gap), None, None,
                       db.Vector(0, 0), None)
    # Flattening also drops the tile cell, which nothing else uses
    holder.flatten(True)
    tiles = db.Region(holder.shapes(scratch_layer))
    layout.delete_cell(holder.cell_index())
    return tiles


# Fill by layer
total = 0
for name in args.layers.split(","):
    number, width, height, space, distance = TILES[name]
    drawn, datatypes = drawn_shapes(number)
    keep_out = drawn.sized(int(round(distance / dbu)))
    keep_out += hard_outlines(number, datatypes).sized(int(round(distance / dbu)))
    for index in layer_indexes(number, {NOFILL}):
        keep_out.insert(top.begin_shapes_rec(index))
    for index in layer_indexes(number, {FILLER}):
        keep_out += db.Region(top.begin_shapes_rec(index)).sized(int(round(space / dbu)))
    area = db.Region(die.enlarged(-int(round(distance / dbu)), -int(round(distance / dbu))))
    free = (area - keep_out).merged()
    tiles = tiles_in(free, width, height, space)
    rest = (free - tiles.sized(int(round(space / dbu)))).merged()
    tiles += tiles_in(rest, SMALL[name], SMALL[name], space)
    layout.clear_layer(scratch_layer)
    top.shapes(layout.layer(number, FILLER)).insert(tiles)
    covered = tiles.area() * dbu * dbu
    print(f"metal fill {args.top} {name}: {tiles.count()} tiles, {covered / (die.area() * dbu * dbu) * 100:.1f}% "
          f"of the die added, after {time.time() - start:.0f} s", flush=True)
    total += tiles.count()

layout.delete_layer(scratch_layer)
layout.write(args.output)
print(f"metal fill {args.top}: {total} tiles into {args.output} in {time.time() - start:.0f} s")
