# Fill shapes of a filled GDS as a list of boxes for the router's database
# (klayout -zz -r, with -rd gds, level, out): one line per box, layer name and
# corners in um

import pya

FILL_LAYERS = {
    8: "Metal1",
    10: "Metal2",
    30: "Metal3",
    50: "Metal4",
    67: "Metal5",
    126: "TopMetal1",
    134: "TopMetal2",
}
FILL_DATATYPE = 22

layout = pya.Layout()
layout.read(gds)
top = layout.cell(level)
dbu = layout.dbu

count = 0
with open(out, "w") as stream:
    for layer, name in FILL_LAYERS.items():
        index = layout.find_layer(layer, FILL_DATATYPE)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            stream.write(f"{name} {box.left * dbu:.3f} {box.bottom * dbu:.3f} "
                         f"{box.right * dbu:.3f} {box.top * dbu:.3f}\n")
            count += 1
            shapes.next()

print(f"fill shapes: {count} boxes in {out}")
