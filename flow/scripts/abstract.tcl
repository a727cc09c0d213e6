# Abstract of a hardened level for the level above: LEF, and a timing view of
# one corner (CORNERS) per session so that each view keeps its own delays

source flow/common.tcl
set source_stage $::env(ABSTRACT_SOURCE)
set corner [lindex $corners 0]

set before_tree {2_floorplan 3_place 4_1_stitch}
set routed {5_2_route 5_3_eco 6_final}

read_views
read_db $build_dir/$source_stage.odb
set port_drivers 0
set clock_tree_built [expr {$source_stage ni $before_tree}]
read_sdc $sdc_file
set_wire_values
set_layers
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$source_stage in $routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_corner_spefs $build_dir/abstract_$corner
  read_corner_spefs $build_dir/abstract_$corner
} else {
  estimate_parasitics -placement
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
