# Picture of the 1.3 top's register-block corner, with the spares that the
# fix uses and its new nets highlighted (openroad -gui, QT_QPA_PLATFORM=offscreen)

set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $::env(TILE_DIR)/trg_tile.lef
read_def $build_dir/6_final.def

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false

# Used spares, from the spare map after the fix
set used {}
set in [open $build_dir/spare_map.csv]
foreach line [split [read $in] "\n"] {
  set fields [split $line ,]
  if {[lindex $fields end] eq "used"} {
    lappend used [lindex $fields 4]
  }
}
close $in

set block [ord::get_db_block]
set new_nets {}
foreach net [$block getNets] {
  if {[string match metal_* [$net getName]]} {
    lappend new_nets [$net getName]
  }
}
if {[llength $used] == 0 || [llength $new_nets] == 0} {
  puts "metal image: FAIL, [llength $used] used spares and [llength $new_nets] new nets"
  exit 1
}
puts "metal image: [llength $used] used spares and [llength $new_nets] new nets highlighted"

gui::clear_highlights -1
foreach name $used {
  gui::highlight_inst $name 0
}
foreach name $new_nets {
  gui::highlight_net $name 1
}

# East band and register block, where every used spare lies
save_image -area {2300 0 2566 600} -width $::env(IMAGE_WIDTH) [file normalize $::env(IMAGE)]
exit
