"""Writes a top GDS with one Metal3 wire in the northeast keep-out."""
import os
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("inari_trg")
top.shapes(layout.layer(30, 0)).insert(db.Box(100000, 100000, 101000, 1500000))
top.shapes(layout.layer(30, 0)).insert(db.Box(2400000, 1450000, 2401000, 1500000))
os.makedirs("build/checks/floorplan_cases", exist_ok=True)
layout.write("build/checks/floorplan_cases/gds_metal.gds")
