"""Writes a top GDS with one cell placed in the northeast keep-out."""
import os
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("inari_trg")
cell = layout.create_cell("sg13g2_fill_2")
cell.shapes(layout.layer(31, 0)).insert(db.Box(-240, -310, 1200, 4170))
top.insert(db.CellInstArray(cell.cell_index(), db.Trans(2500000, 1500000)))
os.makedirs("build/checks/floorplan_cases", exist_ok=True)
layout.write("build/checks/floorplan_cases/gds_cell.gds")
