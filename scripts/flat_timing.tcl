# Flat timing of inari_trg with the tiles' own netlists, one mode and one corner
# a session. Inputs from the environment: MODE (func, shift), CORNER (slow,
# fast), TOP_NETLIST, TILE_NETLIST, TOP_SPEF, TILE_SPEF, PLATFORM_DIR, REPORT
# (file prefix), CLOCK_TREE (1 once the netlists have their clock trees).

set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set report $::env(REPORT)
set sram RM_IHPSG13_1P_256x48_c2_bm_bist

foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
  if {![file readable $::env($name)]} {
    error "flat timing: $name $::env($name) is missing"
  }
}

# Views
dict set libraries slow [list sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib]
dict set libraries fast [list sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]
foreach file [dict get $libraries $corner] {
  read_liberty $platform/lib/$file
}

# Netlists: the tile's module is read once and linked under all four tiles,
# since no timing view of trg_tile is loaded
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design inari_trg

set tiles [get_cells u_tile*]
if {[llength $tiles] != 4} {
  error "flat timing: [llength $tiles] tile instances linked, expected 4"
}

# Parasitics of each level
read_spef $::env(TOP_SPEF)
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
  read_spef -path $tile $::env(TILE_SPEF)
}

# Constraints of the mode. The derate line for the tiles' timing views
# matches nothing here, because the tiles are timed from their own cells.
set clock_tree_built $::env(CLOCK_TREE)
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
  set flat_reference [dict create]
  set in [open $::env(REFERENCE)]
  foreach line [split [string trim [read $in]] \n] {
    dict set flat_reference {*}$line
  }
  close $in
  foreach clock {clk_core clk_cfg} {
    if {![dict exists $flat_reference $clock]} {
      error "flat timing: $::env(REFERENCE) names no reference pin of $clock"
    }
  }
}
read_sdc constraints/inari_trg/$mode.sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Whole design
report_checks -path_delay max -group_path_count 10 -digits 3 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report.hold.rpt

# Paths through the tile boundary
set boundary [get_pins -of_objects $tiles]
report_checks -path_delay max -through $boundary -group_path_count 5 -digits 3 > $report.boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 5 -digits 3 > $report.boundary_hold.rpt

proc worst {side through} {
  set paths [find_timing_paths -path_delay $side -through $through -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set summary [open $report.summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
puts $summary "boundary_setup_wns_ns [worst max $boundary]"
puts $summary "boundary_hold_wns_ns [worst min $boundary]"
close $summary
