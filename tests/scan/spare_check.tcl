# Scan check of a level that holds spare cells, whose flops stay off the chains

source scripts/scan_check.tcl
source flow/common.tcl

# Tile views of the top from TILE_BUILD
if {$level ne "trg_tile" && [info exists ::env(TILE_BUILD)]} {
  set from "$tile_dir/"
  set to "$::env(TILE_BUILD)/"
  set lefs [lmap file $lefs {string map [list $from $to] $file}]
  foreach corner [dict keys $liberty] {
    dict set liberty $corner [lmap file [dict get $liberty $corner] {string map [list $from $to] $file}]
  }
}
foreach file [concat $lefs {*}[dict values $liberty]] {
  if {![file readable $file]} {
    puts "spare check: missing $file"
    puts "spare check: FAIL"
    exit 1
  }
}

read_views
read_db $::env(SPARE_CHECK_DB)
read_scan_library
set block [ord::get_db_block]

# Spare flops: the list's sg13g2_sdfrbpq_1 entries named spare_*
set spare_cell sg13g2_sdfrbpq_1
set spare_flops [dict create]
set in [open $::env(SPARE_CELLS)]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
  lassign $line name cell
  if {$cell eq $spare_cell && [string match spare_* $name]} {
    dict set spare_flops $name 1
  }
}
close $in
puts "spare flops listed: [dict size $spare_flops] in $::env(SPARE_CELLS)"

# The functional check must not see the listed spares, so cell_kind hides
# them while check_sequential_cells counts. A spare_* flop that is not in the
# list stays visible and fails as a flop on no chain.
set hide_spares 0
rename cell_kind scan_cell_kind
proc cell_kind {inst} {
  if {$::hide_spares && [dict exists $::spare_flops [$inst getName]]} {
    return ""
  }
  scan_cell_kind $inst
}

proc tie_driver {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "open"
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [[[$other getInst] getMaster] getName]
    }
  }
  return "no driver"
}

# Every listed spare: in the block, of the spare cell, on no chain, with its
# clock and data tied low and its reset tied high
proc check_spare_flops {block members} {
  set faults {}
  set rows {}
  foreach name [lsort [dict keys $::spare_flops]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "spare $name is listed but not in the block"
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne $::spare_cell} {
      lappend faults "spare $name is $master, not $::spare_cell"
    }
    if {[dict exists $members $name]} {
      lappend faults "spare $name is on [dict get $members $name]"
    }
    set ties {}
    foreach {pin want} {CLK sg13g2_tielo D sg13g2_tielo SCD sg13g2_tielo SCE sg13g2_tielo RESET_B sg13g2_tiehi} {
      set driver [tie_driver $inst $pin]
      if {$driver ne $want} {
        lappend faults "spare $name: $pin driven by $driver, not $want"
      }
    }
    lappend rows [list $name $master]
  }
  puts "spare flops off the chains: [llength $rows]"
  foreach row $rows {
    puts [format "  %-34s %-18s %s" {*}$row "off chain, CLK D SCD SCE tied low, RESET_B tied high"]
  }
  foreach fault $faults {
    puts "scan check: $fault"
  }
  return [llength $faults]
}

rename check_sequential_cells scan_check_sequential_cells
proc check_sequential_cells {block members} {
  set ::hide_spares 1
  set count [scan_check_sequential_cells $block $members]
  set ::hide_spares 0
  incr count [check_spare_flops $block $members]
  return $count
}

# Run
if {$level eq "trg_tile"} {
  set faults [check_tile_scan $scan_tail_exclude]
} else {
  source scripts/top_scan_check.tcl
  set chains 0
  while {[$block findBTerm scan_in\[$chains\]] ne "NULL"} {
    incr chains
  }
  set faults [check_top_chains $chains $scan_tail_exclude]
}
if {$faults} {
  puts "scan check: FAIL ($faults)"
  exit 1
}
puts "scan check: pass"
