# Metal-only fix, second stage: detailed routing of the changed nets, and
# antenna cures by metal bridges and layer jumps only. The result is saved
# as the flow's 5_3_eco, so that the flow's own final stage takes it.

source flow/common.tcl
source flow/scripts/report.tcl
source flow/eco/common.tcl
source tools/metal_steps.tcl
set corners {slow fast}
read_views
read_db $build_dir/9_1_connect.odb
set clock_tree_built 1
read_sdc $sdc_file
set_platform_dont_use
set_wire_values
set_layers
set_propagated_clock [all_clocks]
read_guides $build_dir/9_1_connect.guide

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
open_figures 9_2_route "metal route"

set start [dict create]
set in [open $build_dir/9_1_connect.released.txt]
foreach line [split [string trim [read $in]] "\n"] {
  lassign $line name master x y orient
  dict set start $name [list $master $x $y $orient]
}
close $in

# Every cell as at the start: same master, place and orientation, none added
proc check_cells {where} {
  set changed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start $name] || [dict get $::start $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      puts "metal route: $name changed $where"
      incr changed
    }
  }
  if {$changed || [llength [$::block getInsts]] != [dict size $::start]} {
    error "metal route: cells changed $where ($changed, [llength [$::block getInsts]] of [dict size $::start])"
  }
}

route_metal_only $build_dir/9_2_route.first.drc.rpt
check_cells "after the first route"

# Antennas: layer jumps on the global routes, then those nets again
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $build_dir/9_2_route.antenna$round.rpt]
  count antenna_violations_$round $violations
  if {$violations == 0} break
  set before [snapshot]
  global_route -start_incremental
  repair_antennas_metal_only
  check_cells "after antenna round $round"
  global_route -end_incremental -congestion_report_file $build_dir/9_2_route.congestion.rpt
  route_metal_only $build_dir/9_2_route.antenna$round.drc.rpt
  check_cells "after antenna round $round"
}

# Released clock nets that came out longer are wired again, since the patch
# has no clock and a longer leaf moves insertion delay
set start_wires [dict create]
set in [open $build_dir/9_1_connect.clock_wires.txt]
foreach line [split [string trim [read $in]] "\n"] {
  lassign $line name pins length
  dict set start_wires $name [list $pins $length]
}
close $in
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
  global_route -start_incremental
  foreach net $grown {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file $build_dir/9_2_route.congestion.rpt
  route_metal_only $build_dir/9_2_route.clocks$round.drc.rpt
  check_cells "after clock round $round"
  set grown [grown_clock_nets]
  count clock_nets_grown_$round [llength $grown]
}

count cells_changed 0
close $figures

report_stage 9_2_route
save_stage 5_3_eco
