# Denser metal fill than the kit's filler, within the kit's fill rules, to
# see how much of each metal the block's gaps can take (klayout -zz -r, with
# -rd input, level, output)
#
# Rules held (kit's Metaln:filler table): width at least 1 um, at most 5 um,
# 0.42 um to drawn metal and to other fill. The kit's filler steps its squares
# on one fixed grid, which misses most gaps between routed tracks. Here every
# gap gets its own origin, and each pattern is repeated on what the previous
# pass left.

import pya

CLEARANCE_UM = 0.42
PASSES = 3

# Layer, preferred direction of its routing
METALS = {
    "Metal1": (8, "horizontal"),
    "Metal2": (10, "vertical"),
    "Metal3": (30, "horizontal"),
    "Metal4": (50, "vertical"),
    "Metal5": (67, "horizontal"),
}
FILL_DATATYPE = 22
BLOCKING_DATATYPES = (0, 2, 23, 24)

layout = pya.Layout()
layout.read(input)
top = layout.cell(level)
dbu = layout.dbu
um = lambda value: int(round(value / dbu))
clearance = um(CLEARANCE_UM)
boundary = pya.Region(top.bbox())

for name, (layer, direction) in METALS.items():
    fill_layer = layout.layer(layer, FILL_DATATYPE)
    blocked = pya.Region()
    for datatype in BLOCKING_DATATYPES:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            blocked.insert(top.begin_shapes_rec(index))
    index = layout.find_layer(layer, FILL_DATATYPE)
    if index is not None and not top.begin_shapes_rec(index).at_end():
        raise RuntimeError(f"{input} already holds {name} fill")
    room = boundary - blocked.sized(clearance)
    room_area = room.area()

    # Large squares, then bars along the tracks, then single squares
    bar = (1.0, 4.0) if direction == "vertical" else (4.0, 1.0)
    patterns = [(f"{name}_DENSE_L", (4.0, 4.0)), (f"{name}_DENSE_BAR", bar), (f"{name}_DENSE_S", (1.0, 1.0))]
    fill = pya.Region()
    for cell_name, (width, height) in patterns:
        cell = layout.create_cell(cell_name)
        box = pya.Box(0, 0, um(width), um(height))
        cell.shapes(fill_layer).insert(box)
        row_step = pya.Vector(um(width + CLEARANCE_UM), 0)
        column_step = pya.Vector(0, um(height + CLEARANCE_UM))
        for number in range(PASSES):
            if room.is_empty():
                break
            # Each pass fills a scratch cell, whose boxes are then taken flat
            # and cleared from the room for the next pass
            stage = layout.create_cell(f"{cell_name}_PASS{number}")
            left = pya.Region()
            untouched = pya.Region()
            stage.fill_region(room, cell.cell_index(), box, row_step, column_step, None, left,
                              pya.Vector(clearance, clearance), untouched)
            # A copy, since a region made from an iterator reads the cell later
            placed = pya.Region()
            placed.merged_semantics = False
            placed.insert(stage.begin_shapes_rec(fill_layer))
            fill += placed
            layout.delete_cell(stage.cell_index())
            room = (left + untouched) - placed.sized(clearance)
        layout.delete_cell(cell.cell_index())

    # The automatic origin can set rows of one gap closer than the margin, so
    # one box of each pair that is too close is dropped
    fill.merged_semantics = False
    too_close = fill.space_check(clearance).first_edges()
    dropped = fill.interacting(too_close)
    fill = fill.not_interacting(too_close)
    top.shapes(fill_layer).insert(fill)

    # Rule check of the new fill
    fill.merged_semantics = True
    fill_area = fill.area()
    counts = [fill.width_check(um(1.0)).count(), fill.space_check(clearance).count(),
              blocked.separation_check(fill, clearance).count(),
              fill.with_bbox_width(um(5.0) + 1, None).count(),
              fill.with_bbox_height(um(5.0) + 1, None).count()]
    if sum(counts):
        raise RuntimeError(f"{name}: fill rule faults (width, space, to metal, size) {counts}")
    print(f"{name}: room {100.0 * room_area / boundary.area():.2f}%, "
          f"fill {100.0 * fill_area / boundary.area():.2f}% of the level's area, "
          f"{fill.count()} boxes, {dropped.count()} dropped for spacing")

layout.write(output)
