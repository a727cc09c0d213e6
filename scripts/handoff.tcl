# Hand-off views of one level in one mode (MODE): the SDC of the mode as the
# level above times the block, and in func the netlist with supply pins

source flow/common.tcl
set corners slow
set mode $::env(MODE)
set out $::env(HANDOFF_DIR)

read_views
read_db $build_dir/6_final.odb

# The level above drives the ports with its own cells, as in the timing views
set port_drivers 0
set clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/${level}_$mode.sdc

if {$mode eq "func"} {
  write_verilog -include_pwr_gnd $out/${level}_power.v
}
