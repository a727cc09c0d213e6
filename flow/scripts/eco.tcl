# ECO stage on the routed database: electrical and timing repair on the
# extracted parasitics, then the router mends only the nets whose pins
# changed. With nothing to repair the routed database passes through.

source flow/common.tcl
source flow/scripts/report.tcl
set corners {slow fast}
load_stage 5_2_route
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_guides $build_dir/5_1_groute.guide

# Slew and capacitance margins in percent, setup margin in ns
foreach {name value} {eco_slew_margin 20 eco_cap_margin 20 eco_setup_margin 0.15} {
  if {![info exists $name]} {
    set $name $value
  }
}

run_hook eco_pre

set block [ord::get_db_block]

proc extract {base} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_corner_spefs $base
  read_corner_spefs $base
}

# Worst slacks and the pins over a slew or capacitance limit
proc eco_state {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set misses [regexp -all -line {\(VIOLATED\)} $text]
  return [list [sta::worst_slack -max] [sta::worst_slack -min] $misses]
}

extract $build_dir/5_3_eco.before
lassign [eco_state] setup hold electrical
puts [format "eco before: setup %.3f ns, hold %.3f ns, %d electrical misses" $setup $hold $electrical]
set log [open $build_dir/5_3_eco.summary.txt w]
puts $log [format "before_setup_ns %.3f" $setup]
puts $log [format "before_hold_ns %.3f" $hold]
puts $log [format "before_electrical %d" $electrical]

# Each instance's master and location, and each net's pins, before repair
proc snapshot {} {
  set insts [dict create]
  foreach inst [$::block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# One round: repair, legalize the new and resized cells, reroute the nets
# that they touch
proc eco_round {round} {
  global block build_dir hold_margin fill_cells min_routing_layer max_routing_layer
  global eco_slew_margin eco_cap_margin eco_setup_margin
  lassign [snapshot] insts_before nets_before

  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # Hold buffers are weak, and one on a long wire can break the slew limit
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

  # Only new and resized cells move: the others are locked while the
  # legalizer runs
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name]} continue
    if {[lindex [dict get $insts_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $name
    }
  }
  adopt_region_cells
  detailed_placement
  foreach name $locked {
    [$block findInst $name] setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed, or that touch a cell that is new, resized or
  # moved, lose their wires and are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  lassign [snapshot] insts_after nets_after
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set added 0
  foreach name [dict keys $insts_after] {
    if {![dict exists $insts_before $name]} {
      incr added
    }
  }
  puts "eco round $round: $added new cells, [dict size $touched] nets rerouted"

  global_route -end_incremental -congestion_report_file $build_dir/5_3_eco.congestion.rpt
  filler_placement $fill_cells
  clear_keepout_fill
  global_connect
  check_placement -verbose
  detailed_route -output_drc $build_dir/5_3_eco.drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -verbose 1
  return [list $added [dict size $touched]]
}

# Rounds until setup keeps its margin and no pin breaks a limit. Each round
# is judged on the extraction of its own routes, since an incremental route
# can detour round a crowded spot where the estimate saw a straight wire.
set eco_rounds 3
set round 0
while {($setup < $eco_setup_margin || $electrical > 0) && $round < $eco_rounds} {
  incr round
  lassign [eco_round $round] added rerouted
  puts $log "round_${round}_new_instances $added"
  puts $log "round_${round}_rerouted_nets $rerouted"
  extract $build_dir/5_3_eco.round$round
  lassign [eco_state] setup hold electrical
  puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d electrical misses" $round $setup $hold $electrical]
}
puts $log "rounds $round"
puts $log [format "after_setup_ns %.3f" $setup]
puts $log [format "after_hold_ns %.3f" $hold]
puts $log [format "after_electrical %d" $electrical]
close $log

run_hook eco_post

save_stage 5_3_eco
