# Activ, GatPoly and Metal1 to Metal5 fill, after the kit's seal ring and metal fill

import time

import klayout.db as db

start = time.time()

try:
    source_gds = input_file
    target_gds = output_file
except NameError:
    raise RuntimeError("density_fill.py: give -rd input_file=... -rd output_file=...")

layout = db.Layout()
layout.read(source_gds)
dbu = layout.dbu
top = layout.top_cell()


def um(value):
    return int(round(value / dbu))


def shapes_below(number, datatype, skipped_cells=()):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    if skipped_cells:
        shapes.unselect_cells(list(skipped_cells))
    return db.Region(shapes)


def fill(area, unit_shapes, footprint, row_step, column_step, origin):
    """Place the unit where its footprint fits into area, and return its shapes flat."""
    unit = layout.create_cell("DENSITY_FILL_UNIT")
    for (number, datatype), box in unit_shapes:
        unit.shapes(layout.layer(number, datatype)).insert(box)
    placed = layout.create_cell("DENSITY_FILL_PLACED")
    placed.fill_region(area, unit.cell_index(), footprint, row_step, column_step, origin)
    # Flattening with pruning deletes the unit cell as well.
    placed.flatten(True)
    result = {}
    for (number, datatype), _ in unit_shapes:
        result[(number, datatype)] = db.Region(placed.shapes(layout.layer(number, datatype)))
    layout.delete_cell(placed.cell_index())
    return result


# Layers
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
DEVICE_LAYERS = [(1, 0), (1, 20), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0)]
PWELL_BLOCK = (46, 21)
FRONT_NO_FILL = [(1, 23), (5, 23)]
NO_METAL_FILL = (160, 0)

# Metal layer numbers and preferred directions
METALS = [(8, "horizontal"), (10, "vertical"), (30, "horizontal"), (50, "vertical"), (67, "horizontal")]

# Metal, via, text and boundary layers, which leave a cell open to Activ fill
ROUTING_LAYERS = {8, 10, 19, 29, 30, 49, 50, 63, 66, 67, 125, 126, 133, 134, 189}

# Keep-out distances in um
# Activ and GatPoly fill keeps 1.1 um from drawn Activ, GatPoly, Cont, pSD,
# nSD:block, SalBlock, NWell, nBuLay and TRANS (AFil.c to AFil.e, GFil.d to
# GFil.f) and 1.5 um from PWell:block (AFil.i). Cells are kept out by their
# outline grown by the larger value, and the seal ring by 4.9 um (Seal.b).
# Metal fill keeps 0.42 um from the metal and fill of its layer and 1.0 um
# from TRANS (MFil.b to MFil.d).
DEVICE_SPACING = 1.1
PWELL_BLOCK_SPACING = 1.5
CELL_SPACING = 1.5
SEAL_SPACING = 4.9
METAL_SPACING = 0.42
METAL_TRANS_SPACING = 1.0

# Macros, pads, bond pads and pad-ring fillers are taller than this. The
# kit's metal fill covers them, and the metal passes below are meant for the
# standard-cell area, where the kit's squares fit badly between the rails and
# the routes.
MACRO_HEIGHT = 10.0

# Seal ring
seal_ring = shapes_below(*EDGE_SEAL).merged()
if seal_ring.is_empty():
    raise RuntimeError("density_fill.py: no EdgeSeal (39/0) in %s, add the seal ring first" % source_gds)
inside_seal = seal_ring.holes()

# Cells
# The seal ring cell spans the die, so only its own shapes count.
seal_cells = set()
device_cells = set()
macro_cells = set()
for child_index in top.each_child_cell():
    child = layout.cell(child_index)
    layers = [layout.get_info(index) for index in layout.layer_indexes() if not child.bbox(index).empty()]
    if any((info.layer, info.datatype) == EDGE_SEAL for info in layers):
        seal_cells.add(child_index)
        continue
    if any(info.layer not in ROUTING_LAYERS for info in layers):
        device_cells.add(child_index)
    if child.dbbox().height() > MACRO_HEIGHT:
        macro_cells.add(child_index)

device_outlines = db.Region()
macro_outlines = db.Region()
for instance in top.each_inst():
    if instance.cell_index in device_cells or instance.cell_index in macro_cells:
        outline = instance.cell.bbox()
        for transform in instance.cell_inst.each_cplx_trans():
            box = outline.transformed(transform)
            if instance.cell_index in device_cells:
                device_outlines.insert(box)
            if instance.cell_index in macro_cells:
                macro_outlines.insert(box)

# Activ and GatPoly
# The unit is the kit's: a 3.4 um Activ square under a 5.0 x 1.4 um GatPoly
# bar, which overhangs it by 0.8 um on both sides (GFil.j asks for 0.18).
# Units sit in 5.0 um columns, 5.0 um apart along a column and shifted by
# 2.5 um from one column to the next, so squares are 1.6 um apart (AFil.b
# 0.42) and bars 3.6 um along a column and 1.1 um across (GFil.c 0.8).
front_area = inside_seal.sized(-um(SEAL_SPACING)) - device_outlines.sized(um(CELL_SPACING))

for number, datatype in DEVICE_LAYERS:
    index = layout.find_layer(number, datatype)
    if index is not None:
        front_area -= db.Region(top.shapes(index)).sized(um(DEVICE_SPACING))

index = layout.find_layer(*PWELL_BLOCK)
if index is not None:
    front_area -= db.Region(top.shapes(index)).sized(um(PWELL_BLOCK_SPACING))

for number, datatype in FRONT_NO_FILL:
    front_area -= shapes_below(number, datatype)

front_fill = fill(front_area,
                  [(ACTIV_FILL, db.Box(um(0.8), 0, um(4.2), um(3.4))),
                   (GATPOLY_FILL, db.Box(0, um(1.0), um(5.0), um(2.4)))],
                  db.Box(0, 0, um(5.0), um(3.4)),
                  db.Vector(um(5.0), um(2.5)), db.Vector(0, um(5.0)), db.Point(0, 0))

# Metal1 to Metal5
# Bars of 1.0 x 4.0 um along the preferred direction, 0.42 um apart, fill
# what the kit's squares leave. Each region polygon gets its own alignment,
# so that the 2.5 um track between two Metal1 rails takes two rows of bars.
# Bars from neighbouring polygons can come closer than 0.42 um, or touch,
# where two polygons meet at a corner, and those bars are dropped.
trans_keep_out = shapes_below(*TRANS).sized(um(METAL_TRANS_SPACING))
metal_fill = {}
dropped = 0
for number, direction in METALS:
    metal = macro_outlines.dup()
    for datatype in (0, 2, 22):
        metal += shapes_below(number, datatype, macro_cells)
    area = inside_seal - metal.sized(um(METAL_SPACING)) - trans_keep_out
    for blocked in [(number, 23), (number, 24), NO_METAL_FILL]:
        area -= shapes_below(*blocked)

    if direction == "horizontal":
        bar = db.Box(0, 0, um(4.0), um(1.0))
    else:
        bar = db.Box(0, 0, um(1.0), um(4.0))
    row_step = db.Vector(bar.width() + um(METAL_SPACING), 0)
    column_step = db.Vector(0, bar.height() + um(METAL_SPACING))
    bars = fill(area, [((number, 22), bar)], bar, row_step, column_step, None)[(number, 22)].merged()

    too_close = bars.space_check(um(METAL_SPACING)).polygons()
    rejected = bars.with_bbox_max(um(5.0) + 1, None) + bars.interacting(too_close)
    metal_fill[(number, 22)] = bars - rejected
    dropped += rejected.count()

# Output
for layer, region in list(front_fill.items()) + list(metal_fill.items()):
    top.shapes(layout.layer(*layer)).insert(region)
layout.write(target_gds)

print("density_fill.py: %d Activ squares, %d GatPoly bars, metal bars %s (%d dropped), %.0f s"
      % (front_fill[ACTIV_FILL].count(), front_fill[GATPOLY_FILL].count(),
         " ".join("%d/22: %d" % (layer[0], region.count()) for layer, region in metal_fill.items()),
         dropped, time.time() - start))
