# Release 1.4 top: the 1.3 top with the functional ECO that keeps the
# register port waiting for the core across a core reset, judged against the
# 1.4 sources
include = ["signoff/inari_trg.limits.toml"]
design = "eco/design_1_4.json"

[files]
synth = "build/inari_trg_fix/1_synth.v"
def = "build/inari_trg_fix/6_final.def"
gds = "build/inari_trg_fix/6_final.gds"

# The ECO starts from the routed 1.3 top and keeps its pins, outline and
# every cell's place
[frozen]
start = "build/inari_trg_metal/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "a functional ECO: new cells, and rewired pins of released registers and of the 1.3 fix's spare gates, so logic, netlist and clock tree change by design"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch is 7 cells (3 gates, 4 registers; eco_patch.log). Its ties, and
# the hold and fanout buffers that repair gives the new flops and the longer
# reset leaf, come on top, so the bound is on the count, not on a ratio
[[goal]]
figure = "cells_added"
max = 40

[[mode]]
name = "func"
sdc = ["constraints/inari_trg/func.sdc", "constraints/inari_trg_fix/core_reset.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/inari_trg/shift.sdc", "constraints/inari_trg_fix/core_reset.sdc"]

# Scan and shift budgets, which the specification leaves to the block
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The 1.2 tile, judged by its own run
[[macro]]
name = "trg_tile"
lef = "build/trg_tile_spare/trg_tile.lef"
gds = "build/trg_tile_spare/6_final.gds"
lib = { slow = "build/trg_tile_spare/trg_tile_slow.lib", typical = "build/trg_tile_spare/trg_tile_typ.lib", fast = "build/trg_tile_spare/trg_tile_fast.lib" }
report = "build/signoff/trg_tile_spare/report.json"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers while the chains shift"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]
modes = ["func"]
reason = "each tile releases its reset through its own two-flop synchronizer, which the tile's own crossings check verifies"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous assert, released through two-flop synchronizers in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
to = ["u_cfg_core_reset.stage1", "u_cfg_core_reset.stage2"]
modes = ["func"]
reason = "the core's synchronized reset into clk_cfg: asserted asynchronously, released through the two-flop synchronizer u_cfg_core_reset"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Scan lockup latches, where a chain passes from one clock to the other
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains hold the last bit of a segment across the change of clock"

# No register holds these bits of the write data
[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register map holds at most 24 bits in any register, so the upper write data bits are read by nothing"

# Commit and status handshakes between clk_cfg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_request", "u_regs.status_request", "u_core_ctrl.commit_acknowledge", "u_core_ctrl.status_acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.shadow_*", "u_regs.g_channel[*].thr", "u_regs.g_channel[*].g_section[*].coef"]
to = ["u_core_ctrl.staged_*"]
reason = "shadow values are held from before the commit request until after its acknowledge, and staging loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_ctrl.snapshot_*"]
to = ["u_regs.cfg_rdata"]
reason = "the snapshot is held from its load until the status request falls, and the read data loads it on the synchronized acknowledge"
