# Constraints shared by every mode of inari_trg. The mode's file sets
# core_period, cfg_period and scan_state (0, 1, or empty for free).

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tiles have slow and fast views, but they are extracted timing models,
# which sign-off counts as typical-only views. They take the 10% derate for
# such instances.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */trg_tile]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */trg_tile]

# Mode
# scan_en and test_mode are static within a mode: both low in normal
# operation, both high while the chains shift.
if {$scan_state ne ""} {
  set_case_analysis $scan_state [get_ports scan_en]
  set_case_analysis $scan_state [get_ports test_mode]
}

# Drivers and loads
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# SRAM read data
# The flow platform's copy of the SRAM Liberty limits A_DOUT to 6.4e-14 pF,
# which no wire meets, and the layout reads it without that line. This sets
# the kit's own figure of 0.064 pF from its reference view in its place.
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist" *]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set_max_capacitance 0.064 $sram_outputs

# Budgets count from the mean clock arrival at the registers
# Flat timing with the tiles' netlists names the reference pins that the top
# chose on its own, because the tiles' registers would move the mean.
source /opt/signoff/sdc.tcl
if {[info exists flat_reference]} {
  set core_outside [list -clock clk_core -reference_pin [get_pins [dict get $flat_reference clk_core]]]
  set cfg_outside [list -clock clk_cfg -reference_pin [get_pins [dict get $flat_reference clk_cfg]]]
} else {
  set core_outside [at_mean_arrival clk_core]
  set cfg_outside [at_mean_arrival clk_cfg]
}

# Samples from the digitizer
set_input_delay {*}$core_outside -max 2.7 [get_ports {smp_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {smp_data[*]}]

# Readout stream and trigger
set_input_delay {*}$core_outside -max 3.0 [get_ports rd_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rd_ready]
set core_outputs [get_ports {rd_data[*] rd_valid rd_first trig_out}]
set_output_delay {*}$core_outside -max 3.3 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Register port
set cfg_share [expr {0.4 * $cfg_period}]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max $cfg_share $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $cfg_share $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# Scan ports
# Every chain starts in a tile and ends on a clk_core flop. In shift the
# outputs are held to both clocks as well, which run from one tester clock
# there.
set scan_share [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $scan_share [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_share [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
if {$scan_state eq "1"} {
  set_output_delay {*}$cfg_outside -max $scan_share -add_delay [get_ports {scan_out[*]}]
  set_output_delay {*}$cfg_outside -min 0.0 -add_delay [get_ports {scan_out[*]}]
}

# Resets
# Both resets are asserted asynchronously and released through a synchronizer
# in their own domain, so the ports have no clock. Their wires are bounded,
# rst_core_n to one clk_core period and rst_cfg_n to half a clk_cfg period,
# to the synchronizers and, in shift where test_mode bypasses those, to every
# flop of the domain. A hold check on them has no meaning.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay [expr {0.5 * $cfg_period}] -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

# Clock-domain crossings
# clk_core and clk_cfg are asynchronous in normal operation, and every path
# between them runs between the register block and the core control.
# Requests and acknowledges go through two-flop synchronizers. Shadow values
# and the status snapshot are held by the handshake from before the request
# until after the acknowledge, and are loaded on the synchronized request or
# acknowledge, two or more destination edges after they settled.
# Each crossing is bounded to one clk_core period, well inside that margin,
# and has no hold check, since the two edges have no fixed relation. The
# bounds end on D pins, so the scan paths into the same flops stay timed.
set crossing_bound $core_period

# Flop pins by their RTL path. The flat netlist of the layout joins the levels
# with dots, while synthesis still sees the hierarchy.
proc flop_pins {path pin} {
  set flat [get_pins -quiet "[string map {/ .} $path]/$pin"]
  if {[llength $flat]} {
    return $flat
  }
  return [get_pins $path/$pin]
}

# Commit and status requests
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cfg] \
  -to [flop_pins u_core_ctrl/u_request_sync/meta* D]
set_false_path -hold -from [get_clocks clk_cfg] -to [flop_pins u_core_ctrl/u_request_sync/meta* D]

# Shadow values into the staging registers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cfg] \
  -to [flop_pins u_core_ctrl/staged_* D]
set_false_path -hold -from [get_clocks clk_cfg] -to [flop_pins u_core_ctrl/staged_* D]

# Commit and status acknowledges
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] \
  -to [flop_pins u_regs/u_acknowledge_sync/meta* D]
set_false_path -hold -from [get_clocks clk_core] -to [flop_pins u_regs/u_acknowledge_sync/meta* D]

# Status snapshot into the read data register
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] \
  -to [flop_pins u_regs/cfg_rdata* D]
set_false_path -hold -from [get_clocks clk_core] -to [flop_pins u_regs/cfg_rdata* D]

# Scan lockups
# Where a chain changes clock, a lockup latch of the launching clock hands the
# bit on: scan_lockup_<k>_0 (clk_core) into clk_cfg flops, scan_lockup_<k>_1
# (clk_cfg) into a clk_core flop. Outside shift the two clocks are
# asynchronous and scan_en holds every flop on its D pin, so these paths are
# bounded like the crossings above and have no hold check. In shift both
# clocks come from one tester clock and the paths are timed in full. The
# latches exist from scan stitching on.
if {$scan_state ne "1"} {
  foreach {latches to} {scan_lockup_*_0 clk_cfg scan_lockup_*_1 clk_core} {
    set lockups [get_cells -quiet $latches]
    if {![llength $lockups]} continue
    set_max_delay $crossing_bound -ignore_clock_latency -from $lockups -to [get_clocks $to]
    set_false_path -hold -from $lockups -to [get_clocks $to]
  }
}
