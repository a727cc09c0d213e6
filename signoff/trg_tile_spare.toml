# Release 1.2 tile: the released tile with spare-cell groups on its free
# sites, judged against the released tile's sources
include = ["signoff/trg_tile.limits.toml", "signoff/trg_tile_spare.except.toml"]
design = "designs/trg_tile.json"

[files]
synth = "build/trg_tile/1_synth.v"
def = "build/trg_tile_spare/6_final.def"
gds = "build/trg_tile_spare/6_final.gds"

# The spares go onto the released routed tile: its pins, outline, cells,
# logic and clock tree stay as they are
[frozen]
start = "build/trg_tile/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
reason = "release 1.2 adds only spare cells on sites freed of fill, with their tie nets; the spare flops listed in the included file are unclocked registers with every input tied, which the logic and clock-tree comparisons count as added"

# Cells added, against the plan's count (build/trg_tile_spare/spare_groups.txt)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
min = 462
max = 462

# The top's testbench exercises the tile where it stands, beside the SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/trg_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_tile/shift.sdc"]

# Boundary budgets: the top owns 60% of the period on each side
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [1.5, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous assert, released through the tile's two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
