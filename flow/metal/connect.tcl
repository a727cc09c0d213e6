# Metal-only fix, first stage: the patch's connections on the spares of the
# routed level, by database edits, and global routes for the changed nets.
# No cell is added, removed, moved or resized, and the fill stays.

source flow/common.tcl
source flow/scripts/report.tcl
source flow/eco/common.tcl
set corners {slow fast}
read_views
read_db $::env(METAL_START)
set clock_tree_built 1
read_sdc $sdc_file
set_platform_dont_use
set_wire_values
set_layers
set_propagated_clock [all_clocks]
read_guides $::env(METAL_START_GUIDES)

set block [ord::get_db_block]
open_figures 9_1_connect "metal connect"

# Start state: every cell with master and place, and clock wire lengths
set out [open $build_dir/9_1_connect.released.txt w]
foreach inst [$block getInsts] {
  puts $out [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $out
set out [open $build_dir/9_1_connect.clock_wires.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  puts $out [list [$net getName] [llength [$net getITerms]] [[$net getWire] getLength]]
}
close $out
set cells_before [llength [$block getInsts]]

set before [snapshot]
global_route -start_incremental

proc net_for {target inst} {
  if {[string match new:* $target]} {
    set name [string range $target 4 end]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
      incr ::nets_created
    }
    return $net
  }
  if {[string match tie:* $target]} {
    regexp {^(spare_[a-z]+_g[0-9]+)_} [$inst getName] -> group
    set kind [expr {[string range $target 4 end] eq "hi" ? "hi" : "lo"}]
    if {$kind eq "hi"} {
      set net [$::block findNet ${group}_hi_0]
    } else {
      return ""
    }
  } else {
    set net [$::block findNet $target]
  }
  if {$net eq "NULL"} {
    error "metal connect: no net for $target"
  }
  return $net
}

# Patch cells onto their spares
set nets_created 0
set spares_used 0
set pins_moved 0
set in [open $build_dir/metal_assign.txt]
foreach line [split [read $in] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set words [split [regsub -all {\s+} [string trim $line] " "] " "]
  switch [lindex $words 0] {
    cell {
      lassign $words - spare master patch_cell patch_master
      set inst [$block findInst $spare]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "metal connect: no spare $spare of $master"
      }
      # Spares are kept from repair by dont_touch, which also bars edits
      $inst setDoNotTouch 0
      foreach connection [lrange $words 5 end] {
        lassign [split $connection =] pin target
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "metal connect: $spare has no pin $pin"
        }
        set net [net_for $target $inst]
        if {$net eq ""} {
          # Stays on its tie-low net
          if {![string match spare_*_lo_* [[$iterm getNet] getName]]} {
            error "metal connect: $spare/$pin is not on a tie-low net"
          }
          continue
        }
        $iterm disconnect
        $iterm connect $net
        incr pins_moved
      }
      $inst setDoNotTouch 1
      incr spares_used
    }
    move {
      lassign $words - where target
      regexp {^(.*)/([^/]+)$} $where -> instance pin
      set inst [$block findInst $instance]
      if {$inst eq "NULL"} {
        error "metal connect: no cell $instance"
      }
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect [net_for $target $inst]
      incr pins_moved
    }
    default {
      error "metal connect: cannot read \"$line\""
    }
  }
}
close $in

# Tie nets left without a load keep their tie cell
set empty_ties 0
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [llength [$net getITerms]] == 1} {
    incr empty_ties
  }
}

count nets_rewired [unwire_changed $before]
global_route -end_incremental -congestion_report_file $build_dir/9_1_connect.congestion.rpt
write_guides $build_dir/9_1_connect.guide

count spares_used $spares_used
count pins_moved $pins_moved
count nets_created $nets_created
count tie_nets_without_load $empty_ties
count cells_added [expr {[llength [$block getInsts]] - $cells_before}]
close $figures
if {[llength [$block getInsts]] != $cells_before} {
  error "metal connect: the cell count changed"
}

save_stage 9_1_connect
