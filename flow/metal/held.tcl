# Metal-only fix, second stage with held wires. A session read from DEF, in
# which the nets that must not move keep their wiring as fixed special wires
# of the same shapes: every clock net, and every net with wiring above the
# highest layer that the fix may change (HELD_TOP). The changed nets are
# routed globally up to HELD_TOP and then in detail; other nets keep their
# global routes and wiring, and the router may move them only on the layers
# up to HELD_TOP. After routing each held net gets its own wire back, and
# the result is saved as the flow's 5_3_eco, so that the flow's final stage
# takes it.
#
# HELD_DEF      the connect stage's DEF with the changed nets' kept wiring
#               (scripts/metal_held.py)
# HELD_NETS     the changed nets, one a line (scripts/metal_held.py)
# HELD_GUIDES   the connect stage's global routes
# HELD_CELLS    every cell with master and place at the start
# HELD_TOP      highest layer that may change

source flow/common.tcl
source flow/scripts/report.tcl
source flow/eco/common.tcl
source tools/metal_steps.tcl
set level_top $max_routing_layer
set max_routing_layer $::env(HELD_TOP)
set corners {slow fast}
read_views
read_platform_lefs
read_def $::env(HELD_DEF)
set clock_tree_built 1
read_sdc $sdc_file
set_platform_dont_use
set_wire_values
set_layers
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
open_figures 9_2_held "metal held route"

# Changed nets, from the table
set changed [dict create]
set in [open $::env(HELD_NETS)]
foreach line [split [string trim [read $in]] "\n"] {
  if {[string match "#*" $line] || [lindex $line 0] eq "bare"} continue
  lassign $line name kind pins
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "metal held: no regular net $name"
  }
  dict set changed [$net getName] $kind
}
close $in

# Cells as at the start
set start [dict create]
set in [open $::env(HELD_CELLS)]
foreach line [split [string trim [read $in]] "\n"] {
  lassign $line name master x y orient
  dict set start $name [list $master $x $y $orient]
}
close $in
proc check_cells {where} {
  set changed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start $name] || [dict get $::start $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      puts "metal held: $name changed $where"
      incr changed
    }
  }
  if {$changed || [llength [$::block getInsts]] != [dict size $::start]} {
    error "metal held: cells changed $where ($changed, [llength [$::block getInsts]] of [dict size $::start])"
  }
}
check_cells "at the start"

# Layers above HELD_TOP, which no wire of the fix may touch
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {$top_level == 0} {
  error "metal held: $max_routing_layer is not a routing layer"
}
proc above_top {layer} {
  if {[$layer getType] eq "CUT"} {
    set layer [$layer getUpperLayer]
  }
  expr {[$layer getRoutingLevel] > $::top_level}
}

# Hold: a clock net, or a net with wiring above HELD_TOP. Its wire becomes
# special wires of the same shapes and is set aside until routing ends.
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
proc shape_layer {} {
  if {[odb::dbShape_isVia $::shape]} {
    set via [odb::dbShape_getTechVia $::shape]
    if {$via eq "NULL"} {
      return [[odb::dbShape_getVia $::shape] getTopLayer]
    }
    return [$via getTopLayer]
  }
  odb::dbShape_getTechLayer $::shape
}
proc must_hold {net wire} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  odb::dbWireShapeItr_begin $::itr $wire
  while {[odb::dbWireShapeItr_next $::itr $::shape]} {
    if {[above_top [shape_layer]]} {
      return 1
    }
  }
  return 0
}
set held {}
set free_length [dict create]
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {![must_hold $net $wire]} {
    dict set free_length [$net getName] [$wire getLength]
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $itr $wire
  while {[odb::dbWireShapeItr_next $itr $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      lassign [odb::dbShape_getViaXY $shape] x y
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] \
        [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
        [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
    }
    incr shapes
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
}
count nets_held [llength $held]
count shapes_held $shapes
count nets_free [dict size $free_length]
count nets_changed [dict size $changed]

# Kept wires of changed nets: whole for nets that only gained pins, less the
# branch to the lost pin for cut nets, none for new and rewired nets. Their
# shapes above HELD_TOP must come out of routing as they went in.
proc shapes_above {wire} {
  set found {}
  if {$wire eq "NULL"} {
    return $found
  }
  odb::dbWireShapeItr_begin $::itr $wire
  while {[odb::dbWireShapeItr_next $::itr $::shape]} {
    set layer [shape_layer]
    if {[above_top $layer]} {
      lappend found [list [$layer getName] [odb::dbShape_xMin $::shape] [odb::dbShape_yMin $::shape] \
        [odb::dbShape_xMax $::shape] [odb::dbShape_yMax $::shape]]
    }
  }
  lsort $found
}
set kept [dict create]
set kept_above [dict create]
dict for {name kind} $changed {
  set wire [[$block findNet $name] getWire]
  if {$kind in {gained cut}} {
    if {$wire eq "NULL"} {
      error "metal held: $name lost its start wiring"
    }
    dict set kept $name [$wire getLength]
  } elseif {$wire ne "NULL"} {
    error "metal held: $name is $kind and has wiring"
  }
  dict set kept_above $name [shapes_above $wire]
}

# Global routes: those of the connect stage for free nets, less what lies
# above HELD_TOP; the changed nets' are made again up to HELD_TOP
set in [open $::env(HELD_GUIDES)]
set out [open $build_dir/9_2_held.in.guide w]
set skip 0
set guides 0
set dropped 0
foreach line [split [read $in] "\n"] {
  if {$line eq "" } continue
  if {![string match "(*" $line] && ![string match ")*" $line] && [llength $line] == 1} {
    set name $line
    set skip [expr {![dict exists $free_length $name]}]
    if {!$skip} {
      incr guides
    }
  }
  if {$skip} continue
  if {[llength $line] == 5} {
    set layer [$tech findLayer [lindex $line 4]]
    if {$layer eq "NULL"} {
      error "metal held: guide on an unknown layer: $line"
    }
    if {[above_top $layer]} {
      incr dropped
      continue
    }
  }
  puts $out $line
}
close $in
close $out
count guides_dropped_above_top $dropped
read_guides $build_dir/9_2_held.in.guide
count nets_with_start_guides $guides
global_route -start_incremental
dict for {name kind} $changed {
  # A pin taken off and put back marks the net for the incremental route
  set net [$block findNet $name]
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -congestion_report_file $build_dir/9_2_held.congestion.rpt

# The kept wiring of changed nets stays inside their guides: each of its
# shapes gets a guide of the global-route cells that it crosses
set gcell 7200
set added 0
dict for {name kind} $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWireShapeItr_begin $itr $wire
  while {[odb::dbWireShapeItr_next $itr $shape]} {
    set x1 [expr {([odb::dbShape_xMin $shape] / $gcell) * $gcell}]
    set y1 [expr {([odb::dbShape_yMin $shape] / $gcell) * $gcell}]
    set x2 [expr {(([odb::dbShape_xMax $shape] + $gcell - 1) / $gcell) * $gcell}]
    set y2 [expr {(([odb::dbShape_yMax $shape] + $gcell - 1) / $gcell) * $gcell}]
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
      }
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
    } else {
      set layers [list [odb::dbShape_getTechLayer $shape]]
    }
    foreach layer $layers {
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
      incr added
    }
  }
}
count guides_added_for_kept_wiring $added

# Detailed routing on the level's layers: the guides bound the changed nets
set max_routing_layer $level_top
route_metal_only $build_dir/9_2_held.drc.rpt

set max_routing_layer $::env(HELD_TOP)
check_cells "after routing"

# Every changed net routed, with its wire length
dict for {name kind} $changed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "metal held: $name is not routed"
  }
  if {[shapes_above [$net getWire]] ne [dict get $kept_above $name]} {
    error "metal held: $name changed above $max_routing_layer"
  }
  if {[dict exists $kept $name]} {
    puts [format "metal held: %s %s wire %.2f um, %.2f um kept" $name $kind \
      [expr {[[$net getWire] getLength] / 1000.0}] [expr {[dict get $kept $name] / 1000.0}]]
  } else {
    puts [format "metal held: %s %s wire %.2f um" $name $kind [expr {[[$net getWire] getLength] / 1000.0}]]
  }
}

# Free nets: none may now reach above HELD_TOP; count those whose length
# changed
set free_changed 0
dict for {name length} $free_length {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "metal held: free net $name lost its wiring"
  }
  if {[must_hold $net $wire] && [$net getSigType] ne "CLOCK"} {
    error "metal held: free net $name was routed above $max_routing_layer"
  }
  if {[$wire getLength] != $length} {
    incr free_changed
  }
}
count free_nets_length_changed $free_changed

# Give back the held wires
foreach pair $held {
  lassign $pair net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getSWires]]} {
    error "metal held: [$net getName] keeps special wires"
  }
}

set violations [check_antennas -report_file $build_dir/9_2_held.antenna.rpt]
count antenna_violations $violations
if {$violations} {
  error "metal held: $violations antenna violations"
}
count cells_changed 0
close $figures

report_stage 9_2_held
save_stage 5_3_eco
