import fnmatch
import math
import os
import sys
import time

import pya

# INPUTS
# klayout -zz -r flow/metal_fill.py -rd input=... -rd top=... -rd output=... [-rd blocks="..."]
# [-rd min_density=...] [-rd threads=...]
arguments = {name: globals().get(name, "") for name in ("input", "top", "output")}
missing = [name for name, value in arguments.items() if not value]
if missing:
    print(f"metal_fill: missing arguments {missing}")
    sys.exit(2)
if not os.path.isfile(arguments["input"]):
    print(f"metal_fill: {arguments['input']} is missing")
    sys.exit(2)
block_patterns = globals().get("blocks", "").split()
threads = int(globals().get("threads", "") or 2)
start = time.time()

layout = pya.Layout()
layout.read(arguments["input"])
top = layout.cell(arguments["top"])
if top is None:
    print(f"metal_fill: no cell {arguments['top']} in {arguments['input']}")
    sys.exit(1)
dbu = layout.dbu

# KIT RULES
# Lengths in um. Fill keeps 0.42 um from other metal on Metal1 to Metal5 (the kit's minimum),
# because a wider gap to signal wires leaves Metal2 and Metal3 of the partition below 35%.
# Metal1 to Metal5 are always filled, for an even density in every 800 um window. The top
# metals have a global rule only and are filled only when below it.
FILL_DATATYPE = 22
TRANS = (26, 0)
METAL_PATTERNS = [(5.0, 0.6), (4.0, 1.2), (3.0, 2.0)]  # cell and gap, densest first
TOP_PATTERNS = [(10.0, 3.0)]
layers = [
    # name, GDS layer, patterns, space to metal, minimum width, space to TRANS, density range, always
    ("Metal1", 8, METAL_PATTERNS, 0.42, 1.0, 1.0, (0.35, 0.60), True),
    ("Metal2", 10, METAL_PATTERNS, 0.42, 1.0, 1.0, (0.35, 0.60), True),
    ("Metal3", 30, METAL_PATTERNS, 0.42, 1.0, 1.0, (0.35, 0.60), True),
    ("Metal4", 50, METAL_PATTERNS, 0.42, 1.0, 1.0, (0.35, 0.60), True),
    ("Metal5", 67, METAL_PATTERNS, 0.42, 1.0, 1.0, (0.35, 0.60), True),
    ("TopMetal1", 126, TOP_PATTERNS, 3.0, 5.0, 4.9, (0.25, 0.70), False),
    ("TopMetal2", 134, TOP_PATTERNS, 3.0, 5.0, 4.9, (0.25, 0.70), False),
]
# A layer takes the densest pattern that leaves it this far below its maximum, so a layout
# with wide empty channels (the top level) is not filled to the limit.
CEILING_MARGIN = 0.05
if globals().get("min_density", ""):
    floor = float(globals()["min_density"])
    layers = [entry[:6] + ((floor, entry[6][1]), entry[7]) for entry in layers]

# DIE
# The top cell's own boundary, else its bounding box. Density is taken over the bounding box,
# as the kit's density deck does for a layout without a prBoundary on 189/0.
die_shapes = pya.Region()
for datatype in (0, 4):
    index = layout.find_layer(189, datatype)
    if index is not None:
        die_shapes.insert(top.shapes(index))
die = die_shapes.bbox() if not die_shapes.is_empty() else top.bbox()
extent = top.bbox()
extent_area = extent.area() * dbu * dbu
print(f"metal_fill: die {die.to_dtype(dbu)}, extent {extent.to_dtype(dbu)}")


def layer_indexes(number):
    return [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]


# The tiling processor reads a region input in place, so every region given to it is held in
# a variable until the run ends.
nothing = pya.Region()
die_region = pya.Region(die)


def shapes_of(indexes):
    if not indexes:
        return nothing
    return pya.RecursiveShapeIterator(layout, top, indexes)


# BLOCKS
# Fill stays out of a placed block (SRAM, hardened partition) on every layer that the block
# draws on, so its own fill and the parasitics it was timed with stay as they are. The block's
# whole outline is kept free, and the top-level fill ends the metal spacing away from it.
block_cells = {cell.cell_index(): cell for cell in layout.each_cell()
               if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in block_patterns)}
for pattern in block_patterns:
    if not any(fnmatch.fnmatchcase(cell.name, pattern) for cell in block_cells.values()):
        print(f"metal_fill: no block matches {pattern}")
placements = []
if block_cells:
    iterator = pya.RecursiveInstanceIterator(layout, top)
    iterator.targets = list(block_cells)
    while not iterator.at_end():
        element = iterator.current_inst_element()
        inside_block = any(above.inst().cell_index in block_cells for above in iterator.path())
        if element.inst().cell_index in block_cells and not inside_block:
            placements.append((element.inst().cell_index, iterator.trans() * element.specific_cplx_trans()))
        iterator.next()
print(f"metal_fill: {len(placements)} block placements")

trans_index = layout.find_layer(*TRANS)
trans_shapes = pya.Region()
if trans_index is not None:
    trans_shapes = pya.Region(top.begin_shapes_rec(trans_index))


# FILL
# Each layer is filled in tiles. The free area is the die less every shape of the layer on
# any datatype (pins, fill, slits and no-fill marks too), each grown by its spacing. A grid of
# gap stripes cuts it into cells no larger than the kit's maximum fill width, and an opening
# by half the minimum width drops the slivers. The opening can still leave two pieces of one
# cell touching at a corner or a few tens of nm apart, so every piece that fails the kit's fill
# width or fill space (equal to the space to metal on every layer) is dropped. Tiles are a
# whole number of grid pitches and start in a gap, so no fill shape is cut by a tile edge.


class Total(pya.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.value += obj


def fill_layer(indexes, keep, cell, gap, space, width, trans_space):
    counted = [index for index in indexes if layout.get_info(index).datatype in (0, FILL_DATATYPE)]
    slits = [index for index in indexes if layout.get_info(index).datatype == 24]
    gap_dbu = int(round(gap / dbu))
    step = int(round((cell + gap) / dbu))

    stripes = pya.Region()
    start_x = die.left - gap_dbu
    start_y = die.bottom - gap_dbu
    for position in range(start_x, die.right + step, step):
        stripes.insert(pya.Box(position, die.bottom, position + gap_dbu, die.top))
    for position in range(start_y, die.top + step, step):
        stripes.insert(pya.Box(die.left, position, die.right, position + gap_dbu))

    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.frame = extent.to_dtype(dbu)
    pitch = step * dbu
    tile = 40 * pitch
    origin_x = (start_x + gap_dbu // 2) * dbu
    origin_y = (start_y + gap_dbu // 2) * dbu
    while origin_x > extent.left * dbu:
        origin_x -= pitch
    while origin_y > extent.bottom * dbu:
        origin_y -= pitch
    processor.tile_origin(origin_x, origin_y)
    processor.tile_size(tile, tile)
    processor.tiles(math.ceil((extent.right * dbu - origin_x) / tile), math.ceil((extent.top * dbu - origin_y) / tile))
    processor.tile_border(trans_space + 1.0, trans_space + 1.0)
    processor.input("metal", shapes_of(indexes))
    processor.input("counted", shapes_of(counted))
    processor.input("slit", shapes_of(slits))
    processor.input("keep", keep)
    processor.input("trans", trans_shapes)
    processor.input("stripes", stripes)
    processor.input("die", die_region)
    fill = pya.Region()
    before = Total()
    added = Total()
    processor.output("fill", fill)
    processor.output("before", before)
    processor.output("added", added)
    processor.var("space", int(round(space / dbu)))
    processor.var("trans_space", int(round(trans_space / dbu)))
    processor.var("half", int(round(width / 2 / dbu)))
    processor.queue("""
        var blocked = metal.sized(space) + keep.sized(space) + trans.sized(trans_space) + stripes;
        var free = (die.sized(-space) & _tile) - blocked;
        var opened = free.sized(-half).sized(half).merged;
        var faults = opened.width_check(2 * half).polygons(1) + opened.space_check(space).polygons(1);
        var shapes = opened.not_interacting(faults);
        _output(fill, shapes, false);
        _output(before, ((counted - slit) & _tile).area);
        _output(added, shapes.area);
    """)
    processor.execute("Fill")
    return fill, before.value * dbu * dbu / extent_area, added.value * dbu * dbu / extent_area


failures = []
print(f"{'layer':10} {'before':>8} {'after':>8} {'range':>12} {'pattern':>10} {'shapes':>8}")
for name, number, patterns, space, width, trans_space, (low, high), always in layers:
    indexes = layer_indexes(number)
    keep = pya.Region()
    for cell_index, transformation in placements:
        block = layout.cell(cell_index)
        if any(not block.bbox_per_layer(index).empty() for index in indexes):
            keep.insert(block.bbox().transformed(transformation))
    keep.merge()

    for cell, gap in patterns:
        fill, density_before, density_fill = fill_layer(indexes, keep, cell, gap, space, width, trans_space)
        if density_before + density_fill <= high - CEILING_MARGIN:
            break
    if density_before >= low and not always:
        density_after = density_before
        pattern = "none"
        fill = pya.Region()
    else:
        density_after = density_before + density_fill
        pattern = f"{cell:g}/{gap:g}"
        top.shapes(layout.layer(number, FILL_DATATYPE)).insert(fill)
    print(f"{name:10} {100 * density_before:7.2f}% {100 * density_after:7.2f}% "
          f"{100 * low:5.1f}-{100 * high:4.1f}% {pattern:>10} {fill.count():8d}")
    if not low <= density_after <= high:
        failures.append(name)

# OUTPUT
if failures:
    print(f"metal_fill: density out of range on {' '.join(failures)}")
    sys.exit(1)
layout.write(arguments["output"])
print(f"metal_fill: wrote {arguments['output']} in {time.time() - start:.0f} s")
