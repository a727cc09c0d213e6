# Top level (inari_trg): limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "trig_out"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_trigger_latency"
max = 48

[[goal]]
figure = "bench_readout_cycles"
max = 3072

# Outline fixed at RTL freeze: 2,566.00 x 1,603.75 um
[[goal]]
figure = "die_area_um2"
max = 4115300
