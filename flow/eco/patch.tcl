# Functional ECO, first stage: the patch's gates and registers go into the
# released routed top. Released cells stay where they are (locked), the gates
# that become dead are removed, the new registers join the clock tree and the
# scan chains, and the touched nets get global routes.

source flow/common.tcl
source flow/scripts/report.tcl
source flow/eco/common.tcl
set corners {slow fast}
read_views
read_db $::env(ECO_START)
set clock_tree_built 1
read_sdc $sdc_file
set_platform_dont_use
set_wire_values
set_layers
set_propagated_clock [all_clocks]
read_guides $::env(ECO_START_GUIDES)
source $build_dir/eco_patch.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
open_figures 7_1_patch "eco patch"

# Released state, for the nets that the router must wire again
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Released clock nets' wire lengths, to catch a detour of the router later
set out [open $build_dir/7_1_patch.clock_wires.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  puts $out [list [$net getName] [llength [$net getITerms]] [[$net getWire] getLength]]
}
close $out

set out [open $build_dir/7_1_patch.released.txt w]
dict for {name state} $released {
  lassign $state master location
  puts $out [list $name $master {*}$location]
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

# References of the patch: a released pin or port, a tie, or a new net
set new_nets [dict create]
set tie_count 0
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}
proc resolve {refs} {
  foreach ref $refs {
    lassign $ref kind name pin
    switch $kind {
      pin - gate {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        return [output_net $inst $pin]
      }
      port {
        set net [[$::block findBTerm $name] getNet]
        # Inputs are buffered at the port: take the buffer's output
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] == 1} {
          set inst [[lindex $loads 0] getInst]
          if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
            return [output_net $inst X]
          }
        }
        return $net
      }
      tie {
        set master [$::db findMaster $name]
        set inst [odb::dbInst_create $::block $master "eco_tie_[incr ::tie_count]"]
        set pin [expr {$name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
        return [output_net $inst $pin]
      }
      new {
        return [dict get $::new_nets $name]
      }
    }
  }
  error "eco patch: no released net for $refs"
}

# The database keeps the brackets of flat names escaped, as the netlist
# reader leaves them, so that DEF and SPEF name a bit of a register
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# New cells: registers keep the patch's names and become scan flops, gates
# take an eco_ prefix
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set new_insts [dict create]
set new_flops {}
foreach {name master pins} $eco_cells {
  if {[dict exists $scan_twins $master]} {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] [escaped $name]]
    lappend new_flops $inst
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped eco_$name]]
  }
  dict set new_insts $name $inst
  dict for {pin refs} $pins {
    lassign [lindex $refs 0] kind net
    if {$kind eq "out"} {
      set handle [odb::dbNet_create $block [escaped eco_$net]]
      [$inst findITerm $pin] connect $handle
      dict set new_nets $net $handle
    }
  }
}

# Their inputs; clock pins wait for the tree below
set clock_roots [dict create]
foreach {name master pins} $eco_cells {
  set inst [dict get $new_insts $name]
  dict for {pin refs} $pins {
    lassign [lindex $refs 0] kind
    if {$kind eq "out"} continue
    set net [resolve $refs]
    if {$pin eq "CLK"} {
      dict set clock_roots [$inst getName] $net
      continue
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
}
count cells_added_gates [expr {[dict size $new_insts] - [llength $new_flops]}]
count cells_added_registers [llength $new_flops]
count ties_added $tie_count

# Released pins whose logic changed
set lost_loads {}
foreach {name pin refs} $eco_rewired {
  set inst [$block findInst $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  lappend lost_loads $old
  touch $old
  set net [resolve $refs]
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held
}
count pins_reconnected [expr {[llength $eco_rewired] / 3}]

# Dead logic: a released cell whose outputs reach nothing any more goes, and
# so do the antenna diodes on its nets
set removed {}
set check $lost_loads
while {[llength $check]} {
  set next {}
  foreach net $check {
    if {[catch {$net getName}]} continue
    if {[llength [$net getBTerms]]} continue
    set driver NULL
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$inst getMaster] getName] eq $antenna_diode} {
        lappend diodes $inst
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL"} continue
    set master [[$driver getMaster] getName]
    if {[regexp {dfrbp|sdfrbp|dll|slgcp|RM_IHPSG13|trg_tile} $master]} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
        lappend next $input
        touch $input
      }
    }
    foreach diode $diodes {
      lappend removed [$diode getName]
      odb::dbInst_destroy $diode
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  set check [lsort -unique $next]
}
count cells_removed [llength $removed]
set out [open $build_dir/7_1_patch.removed.txt w]
puts $out [join [lsort $removed] "\n"]
close $out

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
    set count 0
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
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
set tie_insts {}
for {set k 1} {$k <= $tie_count} {incr k} {
  lappend tie_insts [$block findInst eco_tie_$k]
}
foreach tie $tie_insts {
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $tie && [$peer isPlaced]} {
        $tie setLocation {*}[centre $peer]
        $tie setPlacementStatus PLACED
        break
      }
    }
  }
}
foreach inst [concat [dict values $new_insts] $tie_insts] {
  if {![$inst isPlaced]} {
    error "eco patch: [$inst getName] has no placed neighbour"
  }
}

# Scan enable of the new flops, until the nearest branch is chosen below
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $new_flops {
  [$inst findITerm SCE] connect $scan_enable
}

# Spread the new cells into room near their first places: bins of 10 um
# hold what the released cells leave free, and each new cell takes the
# nearest bin that has room for it at 70% use
set bin [expr {10 * $dbu}]
set core [$block getCoreArea]
set columns [expr {([$core xMax] - [$core xMin]) / $bin + 1}]
set rows [expr {([$core yMax] - [$core yMin]) / $bin + 1}]
set room [dict create]
foreach row_handle [$block getRows] {
  set box [$row_handle getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $bin} {
    set i [expr {($x - [$core xMin]) / $bin}]
    set j [expr {([$box yMin] - [$core yMin]) / $bin}]
    set width [expr {min($bin, [$box xMax] - $x)}]
    dict incr room "$i,$j" [expr {int(0.7 * $width * ([$box yMax] - [$box yMin]) / 1e4)}]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [dict exists $new_insts [$inst getName]]} continue
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] - [$core xMin]}]} {$x < [$box xMax] - [$core xMin]} {incr x $bin} {
    for {set y [expr {[$box yMin] - [$core yMin]}]} {$y < [$box yMax] - [$core yMin]} {incr y $bin} {
      set key "[expr {$x / $bin}],[expr {$y / $bin}]"
      if {[dict exists $room $key]} {
        set x1 [expr {min($x + $bin - $x % $bin, [$box xMax] - [$core xMin])}]
        set y1 [expr {min($y + $bin - $y % $bin, [$box yMax] - [$core yMin])}]
        dict incr room $key [expr {-int(($x1 - $x) * ($y1 - $y) / 1e4)}]
      }
    }
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  for {set x [expr {max(0, [$box xMin] - [$core xMin])}]} {$x < [$box xMax] - [$core xMin]} {incr x $bin} {
    for {set y [expr {max(0, [$box yMin] - [$core yMin])}]} {$y < [$box yMax] - [$core yMin]} {incr y $bin} {
      dict set room "[expr {$x / $bin}],[expr {$y / $bin}]" 0
    }
  }
}
set spread 0
dict for {name inst} $new_insts {
  set master [$inst getMaster]
  set need [expr {int([$master getWidth] * [$master getHeight] / 1e4) + 1}]
  lassign [centre $inst] x y
  set i0 [expr {($x - [$core xMin]) / $bin}]
  set j0 [expr {($y - [$core yMin]) / $bin}]
  set found ""
  for {set radius 0} {$radius < 60 && $found eq ""} {incr radius} {
    set best_d inf
    for {set i [expr {$i0 - $radius}]} {$i <= $i0 + $radius} {incr i} {
      for {set j [expr {$j0 - $radius}]} {$j <= $j0 + $radius} {incr j} {
        if {max(abs($i - $i0), abs($j - $j0)) != $radius} continue
        set key "$i,$j"
        if {![dict exists $room $key] || [dict get $room $key] < $need} continue
        set d [expr {abs($i - $i0) + abs($j - $j0)}]
        if {$d < $best_d} {
          set best_d $d
          set found $key
        }
      }
    }
  }
  if {$found eq ""} {
    error "eco patch: no room near $name"
  }
  dict incr room $found [expr {-$need}]
  lassign [split $found ,] i j
  if {$i != $i0 || $j != $j0} {
    incr spread
    $inst setLocation [expr {[$core xMin] + $i * $bin + $bin / 4}] [expr {[$core yMin] + $j * $bin + $bin / 4}]
  }
}
count cells_spread $spread

set first_places [dict create]
dict for {name inst} $new_insts {
  dict set first_places $name [$inst getLocation]
}
legalize_new
set far_moves {}
dict for {name inst} $new_insts {
  lassign [dict get $first_places $name] x0 y0
  lassign [$inst getLocation] x1 y1
  set d [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  if {$d > 50} {
    set group [$inst getGroup]
    lappend far_moves [format "%.0f um %s from %.1f %.1f to %.1f %.1f %s" $d $name [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$group eq "NULL" ? "" : [$group getName]}]]
  }
}
count cells_moved_over_50um_by_legalizer [llength $far_moves]
foreach line [lrange [lsort -decreasing -real -index 0 $far_moves] 0 20] {
  puts "eco patch: $line"
}

# Buffered nets: a new load joins the branch whose nearest load is closest,
# not the root of the buffer tree
proc branches {net} {
  set tree [list $net]
  for {set k 0} {$k < [llength $tree]} {incr k} {
    foreach iterm [[lindex $tree $k] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [lsearch -exact $tree $output] < 0} {
        lappend tree $output
      }
    }
  }
  return $tree
}
proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set rehomed 0
dict for {name inst} $new_insts {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set tree [branches $net]
    if {[llength $tree] < 2} continue
    set best $net
    set best_distance inf
    foreach branch $tree {
      foreach load [$branch getITerms] {
        if {![$load isInputSignal]} continue
        set peer [$load getInst]
        if {$peer eq $inst || [string match sg13g2_buf* [[$peer getMaster] getName]]} continue
        if {![dict exists $::released [$peer getName]]} continue
        set d [distance $inst $peer]
        if {$d < $best_distance} {
          set best_distance $d
          set best $branch
        }
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      touch $best
      incr rehomed
    }
  }
}
count loads_moved_to_branches $rehomed

# Clock: the new flops of each clock go in groups of up to eight, and each
# group gets a copy of the nearest leaf driver of that clock, on the same
# parent net, so that it sits at the same depth of the tree. A parent takes
# at most eight loads.
proc clock_leaves {root} {
  set leaves {}
  set tree [list $root]
  for {set k 0} {$k < [llength $tree]} {incr k} {
    set net [lindex $tree $k]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {sdfrbp} $master]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}
# A copy drives a net that the new flops spread along, so it takes the
# size 8 of the original's cell where that is larger
proc clock_copy_master {inst} {
  set master [$inst getMaster]
  if {[regexp {^(sg13g2_(buf|inv))_(\d+)$} [$master getName] -> base kind size] && $size < 8} {
    return [$::db findMaster ${base}_8]
  }
  return $master
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set clock_nets [dict create]
dict for {flop root} $clock_roots {
  dict lappend clock_nets [$root getName] $flop
}
set leaf_count 0
set spare_parents [dict create]
set clock_log [open $build_dir/7_1_patch.clock.txt w]
dict for {root_name flops} $clock_nets {
  set leaves [clock_leaves [$block findNet $root_name]]
  set left [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} \
    [lmap name $flops { $block findInst $name }]]
  while {[llength $left]} {
    # A group: the next eight flops from the south, since the new flops
    # lie along the narrow east band
    set group [lrange $left 0 7]
    set left [lrange $left 8 end]
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set cx [expr {$sum_x / [llength $group]}]
    set cy [expr {$sum_y / [llength $group]}]

    set best NULL
    set best_distance inf
    foreach leaf $leaves {
      set driver [driver_of $leaf]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      lassign [centre $inst] x y
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$d < $best_distance} {
        set best_distance $d
        set best $inst
      }
    }
    if {$best eq "NULL"} {
      error "eco patch: no leaf driver of $root_name"
    }

    # Where the parent is full, a copy of the parent's driver on the
    # grandparent opens a new parent of the same depth
    set parent [[lindex [lmap t [$best getITerms] { expr {[$t isInputSignal] ? $t : [continue]} }] 0] getNet]
    set parent_name [$parent getName]
    set target NULL
    foreach candidate [concat [list $parent] [expr {[dict exists $spare_parents $parent_name] ? [dict get $spare_parents $parent_name] : {}}]] {
      if {[llength [$candidate getITerms]] <= 8} {
        set target $candidate
        break
      }
    }
    if {$target eq "NULL"} {
      set upper [[driver_of $parent] getInst]
      set upper_input [lindex [lmap t [$upper getITerms] { expr {[$t isInputSignal] ? $t : [continue]} }] 0]
      set grandparent [$upper_input getNet]
      if {[llength [$grandparent getITerms]] > 8} {
        error "eco patch: no room in the tree of $root_name above [$best getName]"
      }
      set upper_copy [odb::dbInst_create $block [clock_copy_master $upper] eco_clkbuf_[incr leaf_count]]
      [$upper_copy findITerm [[$upper_input getMTerm] getName]] connect $grandparent
      touch $grandparent
      set target [odb::dbNet_create $block eco_clknet_$leaf_count]
      $target setSigType CLOCK
      foreach t [$upper getITerms] {
        if {[$t isOutputSignal]} {
          [$upper_copy findITerm [[$t getMTerm] getName]] connect $target
        }
      }
      $upper_copy setLocation {*}[$upper getLocation]
      $upper_copy setPlacementStatus PLACED
      dict set new_insts [$upper_copy getName] $upper_copy
      dict lappend spare_parents $parent_name $target
      puts $clock_log "[$upper_copy getName] copy of [$upper getName] on [$grandparent getName], a new parent beside $parent_name"
    }
    set input [lindex [lmap t [$best getITerms] { expr {[$t isInputSignal] ? $t : [continue]} }] 0]
    set output [lindex [lmap t [$best getITerms] { expr {[$t isOutputSignal] ? $t : [continue]} }] 0]
    set copy [odb::dbInst_create $block [clock_copy_master $best] eco_clkbuf_[incr leaf_count]]
    [$copy findITerm [[$input getMTerm] getName]] connect $target
    touch $target
    set net [odb::dbNet_create $block eco_clknet_$leaf_count]
    $net setSigType CLOCK
    [$copy findITerm [[$output getMTerm] getName]] connect $net
    foreach inst $group {
      [$inst findITerm CLK] connect $net
    }
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    dict set new_insts [$copy getName] $copy
    puts $clock_log [format "%s copy of %s on %s, %d flops, %.0f um from the original" \
      [$copy getName] [$best getName] [$target getName] [llength $group] [expr {$best_distance / $dbu}]]
  }
}
close $clock_log
count clock_leaf_buffers_added $leaf_count
legalize_new

# Hold on the snapshot copies: their gated clock comes about 0.7 ns after
# the hit registers' clock, and the path between them has no logic, so each
# copy's data input takes a delay cell. The path has a whole period for
# setup.
set delayed 0
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]
dict for {root_name flops} $clock_nets {
  if {$root_name eq [[[$block findBTerm clk_core] getNet] getName]} continue
  foreach name $flops {
    set inst [$block findInst $name]
    set iterm [$inst findITerm D]
    set net [$iterm getNet]
    set delay [odb::dbInst_create $block $delay_master eco_hold_[incr delayed]]
    set delayed_net [odb::dbNet_create $block eco_hold_net_$delayed]
    $iterm disconnect
    $iterm connect $delayed_net
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed_net
    $delay setLocation {*}[centre $inst]
    $delay setPlacementStatus PLACED
    dict set new_insts [$delay getName] $delay
    touch $net
  }
}
count snapshot_delay_cells $delayed
legalize_new

# Scan: the new flops of each clock net join one chain, in a path from the
# nearest released flop of the same clock, ahead of that flop
set chain_report {}
dict for {root_name flops} $clock_nets {
  set insts [lmap name $flops { $block findInst $name }]
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set cx [expr {$sum_x / [llength $insts]}]
  set cy [expr {$sum_y / [llength $insts]}]

  # A released scan flop of the same clock whose scan input comes from
  # another such flop, nearest the new ones
  set leaves [clock_leaves [$block findNet $root_name]]
  set anchor NULL
  set anchor_distance inf
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![dict exists $released [$inst getName]]} continue
      if {[$inst findITerm SCD] eq "NULL"} continue
      set source_net [[$inst findITerm SCD] getNet]
      set from NULL
      foreach other [$source_net getITerms] {
        if {[$other isOutputSignal]} {
          set from [$other getInst]
        }
      }
      if {$from eq "NULL" || [$from findITerm SCD] eq "NULL"} continue
      lassign [centre $inst] x y
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$d < $anchor_distance} {
        set anchor_distance $d
        set anchor $inst
      }
    }
  }
  if {$anchor eq "NULL"} {
    error "eco patch: no scan flop of $root_name to join"
  }

  # Nearest-neighbour path from the anchor's old source
  set scd [$anchor findITerm SCD]
  set source_net [$scd getNet]
  set here [lindex [lmap t [$source_net getITerms] { expr {[$t isOutputSignal] ? [$t getInst] : [continue]} }] 0]
  set order {}
  set left $insts
  while {[llength $left]} {
    set best 0
    set best_distance inf
    for {set k 0} {$k < [llength $left]} {incr k} {
      set d [distance $here [lindex $left $k]]
      if {$d < $best_distance} {
        set best_distance $d
        set best $k
      }
    }
    set here [lindex $left $best]
    lappend order $here
    set left [lreplace $left $best $best]
  }
  $scd disconnect
  set previous $source_net
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    touch $previous
    set previous [output_net $inst Q]
  }
  $scd connect $previous
  touch $previous
  lappend chain_report "[llength $order] flops of $root_name ahead of [$anchor getName]"
}
foreach line $chain_report {
  count scan_insertion $line
}

# Scan enable branch for the new flops, as for the other buffered nets
foreach inst $new_flops {
  set iterm [$inst findITerm SCE]
  set tree [branches $scan_enable]
  set best $scan_enable
  set best_distance inf
  foreach branch $tree {
    foreach load [$branch getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] ne "SCE"} continue
      set peer [$load getInst]
      if {![dict exists $released [$peer getName]]} continue
      set d [distance $inst $peer]
      if {$d < $best_distance} {
        set best_distance $d
        set best $branch
      }
    }
  }
  $iterm disconnect
  $iterm connect $best
  touch $best
}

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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} continue
  lassign [dict get $released $name] master location
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation]} { incr moved }
}
count cells_moved $moved
count cells_resized $resized
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} { incr added }
}
count cells_added $added
close $figures

estimate_parasitics -global_routing
report_stage 7_1_patch
save_stage 7_1_patch
