# Channel tile (trg_tile): limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 58000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "Metal5"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Outline fixed at RTL freeze: 577.44 x 1,205.82 um
[[goal]]
figure = "die_area_um2"
max = 696300
