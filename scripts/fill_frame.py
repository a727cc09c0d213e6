# Scratch seal frame for the kit's filler (klayout -zz -r, with -rd mode,
# input, output)
#
# The kit's filler fills only inside the holes of EdgeSeal (39/0). Mode "add"
# draws a frame on 39/0 whose hole is exactly the top cell's bounding box, so
# the whole block is filled and nothing outside it. Mode "strip" removes the
# frame again, so that the density deck sees the block's own extent.

import pya

EDGE_SEAL = pya.LayerInfo(39, 0)
MARGIN_UM = 10.0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
edge_seal = layout.layer(EDGE_SEAL)

if mode == "add":
    if not top.begin_shapes_rec(edge_seal).at_end():
        raise RuntimeError(f"{input} already holds EdgeSeal shapes")
    bbox = top.bbox()
    margin = int(round(MARGIN_UM / layout.dbu))
    frame = pya.Polygon(bbox.enlarged(margin, margin))
    frame.insert_hole(bbox)
    top.shapes(edge_seal).insert(frame)
    print(f"frame: hole {bbox.to_dtype(layout.dbu)} um")
elif mode == "strip":
    removed = top.shapes(edge_seal).size()
    if removed != 1:
        raise RuntimeError(f"{input}: expected the one frame shape on 39/0, found {removed}")
    top.shapes(edge_seal).clear()
    print(f"frame: removed, extent {top.dbbox()} um")
else:
    raise RuntimeError(f"unknown mode {mode}")

layout.write(output)
