# Spare cells, second stage: fill, detailed routing of the tie nets, and
# antenna repair. Released cells keep their place. The result is saved as
# the flow's 5_3_eco, so that the flow's own final stage takes it.

source flow/common.tcl
source flow/scripts/report.tcl
source flow/eco/common.tcl
set corners {slow fast}
read_views
read_db $build_dir/8_1_spare.odb
set clock_tree_built 1
read_sdc $sdc_file
set_platform_dont_use
set_wire_values
set_layers
set_propagated_clock [all_clocks]
read_guides $build_dir/8_1_spare.guide

set block [ord::get_db_block]
open_figures 8_2_route "spare route"
set released [dict create]
set in [open $build_dir/8_1_spare.released.txt]
foreach line [split [string trim [read $in]] "\n"] {
  lassign $line name master x y
  dict set released $name [list $master [list $x $y]]
}
close $in

route 8_2_route first

# Antenna repair: diodes on the nets that break the rule, then those nets
# again
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $build_dir/8_2_route.antenna$round.rpt]
  count antenna_violations_$round $violations
  if {$violations == 0} break
  set before [snapshot]
  remove_fillers
  global_route -start_incremental
  set ids_before [lmap inst [$block getInsts] { $inst getId }]
  repair_antennas $antenna_diode
  rename_reused $ids_before
  legalize_new
  count antenna_nets_rerouted_$round [unwire_changed $before]
  global_route -end_incremental -congestion_report_file $build_dir/8_2_route.congestion.rpt
  route 8_2_route antenna$round
}

# Released clock nets that came out longer, with their pins unchanged, are
# wired again once the tie nets have settled. The spares have no clock, so a
# clock net has no reason to grow: at the top a leaf of 592 um that grew to
# 652 um broke the clock slew limit at the typical corner.
set start_wires [dict create]
set in [open $build_dir/8_1_spare.clock_wires.txt]
foreach line [split [string trim [read $in]] "\n"] {
  lassign $line name pins length
  dict set start_wires $name [list $pins $length]
}
close $in
set dbu [$block getDbUnitsPerMicron]
proc grown_clock_nets {} {
  set grown {}
  dict for {name state} $::start_wires {
    lassign $state pins length
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [llength [$net getITerms]] != $pins} continue
    if {[[$net getWire] getLength] > 1.02 * $length + 2 * $::dbu} {
      lappend grown $net
    }
  }
  return $grown
}
set grown [grown_clock_nets]
count clock_nets_grown [llength $grown]
for {set round 1} {$round <= 2 && [llength $grown]} {incr round} {
  remove_fillers
  global_route -start_incremental
  foreach net $grown {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file $build_dir/8_2_route.congestion.rpt
  route 8_2_route clocks$round
  set grown [grown_clock_nets]
  count clock_nets_grown_$round [llength $grown]
}
foreach net $grown {
  lassign [dict get $start_wires [$net getName]] pins length
  puts [format "spare route: %s %.1f um, released %.1f um" [$net getName] \
    [expr {[[$net getWire] getLength] / double($dbu)}] [expr {$length / double($dbu)}]]
}

close $figures

report_stage 8_2_route
save_stage 5_3_eco
