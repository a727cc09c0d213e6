# Procedures of the ECO stages, sourced after flow/common.tcl

# Figures of the stage: the log and the stage's .eco.txt
proc open_figures {stage tag} {
  set ::figures [open $::build_dir/$stage.eco.txt w]
  set ::figures_tag $tag
}
proc count {what value} {
  puts $::figures "$what $value"
  puts "$::figures_tag: $what $value"
}

# Released cells, name to master and place, as the patch stage found them
proc read_released {} {
  set ::released [dict create]
  set in [open $::build_dir/7_1_patch.released.txt]
  foreach line [split [string trim [read $in]] "\n"] {
    lassign $line name master x y
    dict set ::released $name [list $master [list $x $y]]
  }
  close $in
}

proc moved_count {where} {
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::released $name] && [lindex [dict get $::released $name] 1] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "eco: released cells moved $where: $moved"
  return $moved
}

# Repair numbers its cells on, and can take the name of a released cell
# that the patch removed: such a cell is renamed, so that no new cell passes
# for a released one
proc rename_reused {ids_before} {
  set known [dict create]
  foreach id $ids_before {
    dict set known $id 1
  }
  set renamed 0
  foreach inst [$::block getInsts] {
    if {[dict exists $known [$inst getId]]} continue
    set name [$inst getName]
    if {[dict exists $::released $name]} {
      $inst rename eco_$name
      incr renamed
    }
  }
  if {$renamed} {
    puts "eco: $renamed new cells renamed off released names"
  }
}

# Released cells keep place and size while repair runs: repair would
# otherwise move some of them
proc hold_released {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::released [$inst getName]] && ![$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setDoNotTouch 1
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}
proc release_held {held} {
  foreach inst $held {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
}

# Legalize the new cells only
proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  adopt_region_cells
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  moved_count "after legalizing"
}

# Nets on cells that are new since the snapshot, or whose pins changed,
# lose their wires
proc snapshot {} {
  set insts [dict create]
  foreach inst [$::block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  }
  list $insts $nets
}
proc unwire_changed {before} {
  lassign $before insts nets
  lassign [snapshot] insts_now nets_now
  set changed [dict create]
  dict for {name now} $insts_now {
    if {[dict exists $insts $name] && [dict get $insts $name] eq $now} continue
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  dict for {name pins} $nets_now {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      dict set changed $name 1
    }
  }
  foreach name [dict keys $changed] {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $changed]
}

# Fill and the router
proc route {stage tag} {
  filler_placement $::fill_cells
  clear_keepout_fill
  global_connect
  check_placement -verbose
  detailed_route -output_drc $::build_dir/$stage.$tag.drc.rpt \
    -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
    -verbose 1
}

proc extract {base} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_corner_spefs $base
  read_corner_spefs $base
}

# Worst setup and hold, and the pins over a slew or capacitance limit
proc state {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  list [sta::worst_slack -max] [sta::worst_slack -min] [regexp -all -line {\(VIOLATED\)} $text]
}
