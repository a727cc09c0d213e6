# Platform and helpers shared by the stage scripts of every level

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform  $::env(PLATFORM_DIR)
set level_dir flow/$level
set sdc_file  constraints/$level/flow.sdc
set clock_tree_built 0
source tools/router_steps.tcl

# Views
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set tile_dir build/trg_tile
set lefs [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/$sram.lef]
dict set liberty slow [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/${sram}_slow_1p08V_125C.lib]
dict set liberty typ [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/${sram}_typ_1p20V_25C.lib]
dict set liberty fast [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/${sram}_fast_1p32V_m55C.lib]
if {$level ne "trg_tile"} {
  lappend lefs $tile_dir/trg_tile.lef
  dict lappend liberty slow $tile_dir/trg_tile_slow.lib
  dict lappend liberty typ $tile_dir/trg_tile_typ.lib
  dict lappend liberty fast $tile_dir/trg_tile_fast.lib
}
set corners slow
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}

# Level settings
source $level_dir/config.tcl

proc read_views {} {
  if {[llength $::corners] > 1} {
    define_corners {*}$::corners
    foreach corner $::corners {
      foreach file [dict get $::liberty $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [dict get $::liberty [lindex $::corners 0]] {
      read_liberty $file
    }
  }
}

# The kit's extraction rules are nominal. The slow corner takes 1.12 times
# their capacitance and the fast corner 0.88, set by each copy's SPEF unit.
set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc write_corner_spefs {base} {
  write_spef $base.spef
  set in [open $base.spef]
  set text [read $in]
  close $in
  set at [string first "\n*C_UNIT 1 PF\n" $text]
  if {$at < 0} {
    error "$base.spef: no capacitance unit of 1 PF"
  }
  foreach corner [dict keys $::corner_cap_scale] {
    set scale [dict get $::corner_cap_scale $corner]
    set out [open $base.$corner.spef w]
    puts -nonewline $out [string replace $text [expr {$at + 1}] [expr {$at + 12}] "*C_UNIT $scale PF"]
    close $out
  }
}

proc read_corner_spefs {base} {
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner $base.$corner.spef
    }
  } else {
    read_spef $base.[lindex $::corners 0].spef
  }
}

proc read_platform_lefs {} {
  foreach file $::lefs {
    read_lef $file
  }
}

# Cells that no step may choose: the platform's own list, and the plain flops
# once every register is a scan flop
proc set_platform_dont_use {} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_*}
}

proc set_wire_values {} {
  source $::platform/setRC.tcl
}

proc set_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_routing_layer-$::max_routing_layer
}

# The previous stage's database, with constraints and wire values
proc load_stage {stage} {
  read_views
  read_db $::build_dir/$stage.odb
  read_sdc $::sdc_file
  set_platform_dont_use
  set_wire_values
  set_layers
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

proc run_hook {name} {
  set file $::level_dir/$name.tcl
  if {[file exists $file]} {
    puts "hook $file"
    uplevel #0 [list source $file]
  }
}

proc report_stage {stage} {
  set report $::build_dir/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  set summary [open $::build_dir/$stage.summary.txt w]
  puts $summary [format "stage %s" $stage]
  puts $summary [format "setup_wns_ns %.3f" $setup]
  puts $summary [format "setup_tns_ns %.3f" $tns]
  puts $summary [format "hold_wns_ns %.3f" $hold]
  puts $summary [format "cell_area_um2 %.1f" [cell_area]]
  puts $summary [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
  close $summary
  puts [format "%s: setup %.3f ns (TNS %.3f), hold %.3f ns" $stage $setup $tns $hold]
}

proc cell_area {} {
  set area 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

# Buffers that repair puts inside a region join no group, and the legalizer
# would push them out of the region, up to hundreds of microns away from the
# cells they serve. Before each legalization they join the region they lie in.
proc adopt_region_cells {} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} continue
    foreach box [$region getBoundaries] {
      lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    foreach entry $regions {
      lassign $entry x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "regions: $adopted cells joined the region they lie in"
}

# Fill cells beside the keep-out
# The kit's cells draw their wells past their outline (NWell by 0.24 um), so
# the filler at the end of each row along the keep-out reaches into it. Those
# fillers are taken out again, and the rows end one filler short of the edge.
proc clear_keepout_fill {} {
  if {![info exists ::keepout_size]} return
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set margin [expr {round(0.48 * $dbu)}]
  set x0 [expr {[$die xMax] - round($::keepout_size * $dbu) - $margin}]
  set y0 [expr {[$die yMax] - round($::keepout_size * $dbu) - $margin}]
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box yMax] > $y0} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "keep-out: $removed fill cells beside it removed"
}
