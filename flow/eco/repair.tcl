# Functional ECO, third stage: repair rounds on the extracted layout while a
# slack is under its margin or a pin breaks a limit. Released cells keep
# their place and size. The result is saved as the flow's 5_3_eco, so that
# the flow's own final stage takes it.

source flow/common.tcl
source flow/scripts/report.tcl
source flow/eco/common.tcl
set corners {slow fast}
read_views
read_db $build_dir/7_2_route.odb
set clock_tree_built 1
read_sdc $sdc_file
set_platform_dont_use
set_wire_values
set_layers
set_propagated_clock [all_clocks]
read_guides $build_dir/7_1_patch.guide

set block [ord::get_db_block]
open_figures 7_3_repair "eco repair"
read_released

# Repair on the extraction while a slack is negative or a pin breaks a limit
extract $build_dir/7_3_repair.round0
lassign [state] setup hold electrical
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/7_3_repair.electrical0.rpt
count round0 [format "setup %.3f hold %.3f electrical %d" $setup $hold $electrical]
for {set round 1} {$round <= 2 && ($setup < 0.05 || $hold < 0.02 || $electrical > 0)} {incr round} {
  set before [snapshot]
  remove_fillers
  set held [hold_released]
  global_route -start_incremental
  set ids_before [lmap inst [$block getInsts] { $inst getId }]
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  rename_reused $ids_before
  release_held $held
  legalize_new
  count repair_nets_rerouted_$round [unwire_changed $before]
  global_route -end_incremental -congestion_report_file $build_dir/7_3_repair.congestion.rpt
  route 7_3_repair repair$round
  extract $build_dir/7_3_repair.round$round
  lassign [state] setup hold electrical
  count round$round [format "setup %.3f hold %.3f electrical %d" $setup $hold $electrical]
}
close $figures

report_stage 7_3_repair
save_stage 5_3_eco
