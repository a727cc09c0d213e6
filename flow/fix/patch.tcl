# Release 1.4, first stage: the patch's few cells go into the routed 1.3 top.
# Released cells stay where they are, the new flops join a clock leaf of the
# register block and a scan chain, and the touched nets get global routes.
# The ECO's route and repair stages follow.

source flow/common.tcl
source flow/scripts/report.tcl
source flow/eco/common.tcl
set corners {slow fast}
read_views
read_db $::env(ECO_START)
set clock_tree_built 1
read_sdc $sdc_file
foreach file [lsort [glob constraints/inari_trg_fix/*.sdc]] {
  read_sdc $file
}
set_platform_dont_use
set_wire_values
set_layers
set_propagated_clock [all_clocks]
read_guides $::env(ECO_START_GUIDES)
source $build_dir/eco_patch.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
open_figures 7_1_patch "fix patch"

# Released state, which the route and repair stages read
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set out [open $build_dir/7_1_patch.released.txt w]
dict for {name state} $released {
  lassign $state master location
  puts $out [list $name $master {*}$location]
}
close $out
set out [open $build_dir/7_1_patch.clock_wires.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  puts $out [list [$net getName] [llength [$net getITerms]] [[$net getWire] getLength]]
}
close $out

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

remove_fillers
global_route -start_incremental

# The 1.1 ECO's cells and nets hold the eco_ names, so this patch's take
# fix_. A cell and a net of one name would clash in the Verilog netlist.
proc new_inst {master name} {
  if {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"} {
    error "fix patch: a cell or net named $name exists"
  }
  odb::dbInst_create $::block [$::db findMaster $master] $name
}
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
    error "fix patch: a net or cell named $name exists"
  }
  odb::dbNet_create $::block $name
}

# References: a released output pin, a tie or a net of the patch
set new_nets [dict create]
set tie_count 0
proc resolve {refs} {
  foreach ref $refs {
    lassign $ref kind name pin
    switch $kind {
      pin {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          return $net
        }
      }
      tie {
        set inst [new_inst $name fix_tie_[incr ::tie_count]]
        set net [new_net fix_tie_net_$::tie_count]
        [$inst findITerm [expr {$name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
        dict set ::new_insts [$inst getName] $inst
        return $net
      }
      new {
        return [dict get $::new_nets $name]
      }
    }
  }
  error "fix patch: no net for $refs"
}

# New cells: registers keep the synthesis names and become scan flops
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set new_insts [dict create]
set new_flops {}
foreach {name master pins} $eco_cells {
  if {[dict exists $scan_twins $master]} {
    set inst [new_inst [dict get $scan_twins $master] $name]
    lappend new_flops $inst
  } else {
    set inst [new_inst $master fix_$name]
  }
  dict set new_insts $name $inst
  dict for {pin refs} $pins {
    lassign [lindex $refs 0] kind net
    if {$kind eq "out"} {
      set handle [new_net fix_$net]
      [$inst findITerm $pin] connect $handle
      dict set new_nets $net $handle
    }
  }
}
foreach {name master pins} $eco_cells {
  set inst [dict get $new_insts $name]
  dict for {pin refs} $pins {
    lassign [lindex $refs 0] kind
    if {$kind eq "out"} continue
    set net [resolve $refs]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}
count cells_added_gates [expr {[llength $eco_cells] / 3 - [llength $new_flops]}]
count cells_added_registers [llength $new_flops]
count ties_added $tie_count

# Released pins whose logic changed
foreach {name pin refs} $eco_rewired {
  set inst [$block findInst $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [resolve $refs]
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held
}
count pins_reconnected [expr {[llength $eco_rewired] / 3}]

# First places: the mean of the placed cells on each new cell's nets, in a
# few passes so that cells fed only by new cells follow them. Nets of more
# than 40 pins (resets, scan enable) do not pull.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  dict for {name inst} $new_insts {
    set sum_x 0
    set sum_y 0
    set pulls 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[$peer isPlaced] || [dict exists $placed [$peer getName]]} {
          lassign [centre $peer] x y
          incr sum_x $x
          incr sum_y $y
          incr pulls
        }
      }
    }
    if {$pulls} {
      $inst setLocation [expr {$sum_x / $pulls}] [expr {$sum_y / $pulls}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
dict for {name inst} $new_insts {
  if {![$inst isPlaced]} {
    error "fix patch: $name has no placed neighbour"
  }
}
legalize_new

# Clock: the new flops join the leaf that the patch names, as its other sinks
set leaf_loads 0
foreach inst $new_flops {
  set net [[$inst findITerm CLK] getNet]
  if {[$net getSigType] ne "CLOCK"} {
    error "fix patch: [$inst getName] is clocked by [$net getName], which is no clock net"
  }
  set leaf_loads [llength [$net getITerms]]
}
count clock_leaf_pins $leaf_loads

# Scan: the new flops go into the chain ahead of the nearest released scan
# flop of the same leaf, in a nearest-neighbour path
set leaf [[[lindex $new_flops 0] findITerm CLK] getNet]
set anchor NULL
set anchor_distance inf
lassign [centre [lindex $new_flops 0]] cx cy
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![dict exists $released [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
  lassign [centre $inst] x y
  set d [expr {abs($x - $cx) + abs($y - $cy)}]
  if {$d < $anchor_distance} {
    set anchor_distance $d
    set anchor $inst
  }
}
if {$anchor eq "NULL"} {
  error "fix patch: no released scan flop on [$leaf getName]"
}
set scd [$anchor findITerm SCD]
set previous [$scd getNet]
touch $previous
$scd disconnect
foreach inst $new_flops {
  [$inst findITerm SCD] connect $previous
  set previous [[$inst findITerm Q] getNet]
  touch $previous
}
$scd connect $previous
count scan_insertion "[llength $new_flops] flops ahead of [$anchor getName]"

# Scan enable from the branch that feeds the anchor
set enable [[$anchor findITerm SCE] getNet]
foreach inst $new_flops {
  [$inst findITerm SCE] connect $enable
}
touch $enable

# Repair on placement estimates: released cells keep their size, so only
# the new cells and nets take buffers and sizes
set ids_before [lmap inst [$block getInsts] { $inst getId }]
set held [hold_released]
estimate_parasitics -placement
report_stage 7_1_patch.before
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
rename_reused $ids_before
moved_count "after repair"
release_held $held
legalize_new

# Nets whose pins changed, or that touch a new or moved cell, lose their
# wires and get new global routes
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] && [dict get $released $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
count nets_rerouted $rerouted
global_route -end_incremental -congestion_report_file $build_dir/7_1_patch.congestion.rpt
write_guides $build_dir/7_1_patch.guide

set moved 0
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} {
    incr added
    continue
  }
  lassign [dict get $released $name] master location
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation]} { incr moved }
}
count cells_moved $moved
count cells_resized $resized
count cells_added $added
close $figures

estimate_parasitics -global_routing
report_stage 7_1_patch
save_stage 7_1_patch
