# Spare cells, first stage: groups of spare cells on free sites of the
# released routed level, every input on a tie net of its group, and global
# routes for the tie nets. Released cells keep their place and size.

source flow/common.tcl
source flow/scripts/report.tcl
source flow/eco/common.tcl
set corners {slow fast}
read_views
read_db $::env(SPARE_START)
set clock_tree_built 1
read_sdc $sdc_file
set_platform_dont_use
set_wire_values
set_layers
set_propagated_clock [all_clocks]
read_guides $::env(SPARE_START_GUIDES)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
open_figures 8_1_spare "spare"

# Released cells, and the released clock nets' wire lengths
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set out [open $build_dir/8_1_spare.released.txt w]
dict for {name state} $released {
  lassign $state master location
  puts $out [list $name $master {*}$location]
}
close $out
set out [open $build_dir/8_1_spare.clock_wires.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  puts $out [list [$net getName] [llength [$net getITerms]] [[$net getWire] getLength]]
}
close $out

remove_fillers
global_route -start_incremental

# Spare cells on the free sites that the plan chose for them
proc create_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "spare: $name exists already"
  }
  return $inst
}
set orients {N R0 FS MX S R180 FN MY}
set planned [dict create]
set spares [dict create]
set in [open $build_dir/spare_cells.txt]
foreach line [split [read $in] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line name master x y orient
  set inst [create_cell $name $master]
  $inst setOrient [dict get $orients $orient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  dict set planned $name [$inst getLocation]
  regexp {^(spare_[a-z]+_g[0-9]+)_} $name -> group
  dict lappend spares $group $inst
}
close $in

legalize_new
set shifted 0
dict for {name location} $planned {
  if {[[$block findInst $name] getLocation] ne $location} {
    incr shifted
  }
}
count spares_moved_by_legalizer $shifted

# Tie nets: each group's low inputs, in order of place, eight to a tie cell
proc centre_of {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set tie_nets 0
dict for {name cells} $spares {
  set low {}
  set high {}
  set ties_low {}
  set ties_high {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tielo"} { lappend ties_low $inst; continue }
    if {$master eq "sg13g2_tiehi"} { lappend ties_high $inst; continue }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getName] eq "RESET_B"} {
        lappend high [list {*}[centre_of $iterm] $iterm]
      } else {
        lappend low [list {*}[centre_of $iterm] $iterm]
      }
    }
  }
  foreach {kind pins ties pin} [list lo $low $ties_low L_LO hi $high $ties_high L_HI] {
    set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
    set ties [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $ties]
    foreach tie $ties {
      set net [odb::dbNet_create $block ${name}_${kind}_[lsearch $ties $tie]]
      [$tie findITerm $pin] connect $net
      foreach entry [lrange $pins 0 7] {
        [lindex $entry 2] connect $net
      }
      set pins [lrange $pins 8 end]
      incr tie_nets
    }
    if {[llength $pins]} {
      error "spare: $name has [llength $pins] $kind inputs left over"
    }
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
}

global_route -end_incremental -congestion_report_file $build_dir/8_1_spare.congestion.rpt
write_guides $build_dir/8_1_spare.guide

# Figures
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
count groups [dict size $spares]
count cells_added $added
count tie_nets $tie_nets
count cells_moved $moved
count cells_resized $resized
close $figures

save_stage 8_1_spare
