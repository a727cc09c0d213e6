# Abstract of a hardened level for the level above: LEF, and a timing view of
# one corner (CORNERS) per session so that each view keeps its own delays

source flow/common.tcl
set source_stage $::env(ABSTRACT_SOURCE)
set corner [lindex $corners 0]

# Obstructions of an L-shaped block
# The bloated obstructions cover the whole outline, which would keep the chip
# out of the northeast keep-out. Each obstructed layer gets the outline less
# the corner as two rectangles, and the OVERLAP layer the L-shaped footprint,
# so that the chip's monitor can be placed over the corner.
proc free_keepout {lef width height size} {
  set in [open $lef]
  set text [read $in]
  close $in
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $text whole body]} {
    error "free_keepout: no OBS section in $lef"
  }
  set x [format %.3f [expr {$width - $size}]]
  set y [format %.3f [expr {$height - $size}]]
  set w [format %.3f $width]
  set h [format %.3f $height]
  set obs "\n  OBS\n"
  foreach layer [regexp -all -inline {LAYER \S+} $body] {
    append obs "    $layer ;\n"
    append obs "      RECT 0 0 $x $h ;\n"
    append obs "      RECT $x 0 $w $y ;\n"
  }
  append obs "    LAYER OVERLAP ;\n"
  append obs "      POLYGON 0 0 $w 0 $w $y $x $y $x $h 0 $h ;\n"
  append obs "  END\n"
  set out [open $lef w]
  puts -nonewline $out [string map [list $whole $obs] $text]
  close $out
}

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
  if {[info exists keepout_size]} {
    free_keepout $build_dir/$level.lef $die_width $die_height $keepout_size
  }
}
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
