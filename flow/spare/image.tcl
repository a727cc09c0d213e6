# Picture of a routed 1.2 level with its spare cells highlighted
# (openroad -gui, QT_QPA_PLATFORM=offscreen)

set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
if {[info exists ::env(TILE_DIR)]} {
  read_lef $::env(TILE_DIR)/trg_tile.lef
}
read_def $build_dir/6_final.def

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false

set block [ord::get_db_block]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [$inst getName]
  }
}
puts "spare image: [llength $spares] spare cells highlighted"
gui::clear_highlights -1
foreach name $spares {
  gui::highlight_inst $name 0
}

# The offscreen viewer has no size of its own, so the area is given
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -width $::env(IMAGE_WIDTH) [file normalize $::env(IMAGE)]
exit
