# inari_trg from release 1.4, read after the level's own SDC

# Core reset into clk_cfg
# u_cfg_core_reset takes the core's reset into clk_cfg as a reset
# synchronizer. Like the crossings of the level's SDC, its clears are bounded
# to one clk_core period and have no removal check, since the two clocks
# have no fixed relation. The gate on cfg_ack takes the core's reset only
# through the clears of u_cfg_core_reset and core_ready, so it adds no path
# to the port, whose fall on a core reset is asynchronous by design.
set core_reset_clears [get_pins {u_cfg_core_reset.stage*/RESET_B}]
set_max_delay [get_property [get_clocks clk_core] period] -ignore_clock_latency \
  -from [get_clocks clk_core] -to $core_reset_clears
set_false_path -hold -from [get_clocks clk_core] -to $core_reset_clears
