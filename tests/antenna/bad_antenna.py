# Writes a GDS that must fail the strict antenna check: one transistor gate
# whose poly joins, through a contact, a 2 mm Metal1 wire with no diode.
# Run: klayout -b -r tests/antenna/bad_antenna.py -rd out=FILE.gds
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad_antenna")

def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(pya.DBox(x0, y0, x1, y1))

# Transistor: poly across active, gate of 0.13 x 1 um
box(1, 0.0, 0.0, 1.0, 1.0)
box(5, 0.435, -0.3, 0.565, 2.0)

# Poly pad with a contact, then the long wire
box(5, 0.3, 2.0, 0.7, 2.4)
box(6, 0.41, 2.11, 0.57, 2.27)
box(8, 0.3, 2.0, 2000.0, 2.4)

layout.write(out)
