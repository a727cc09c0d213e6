# Picture of a routed level from its final DEF (openroad -gui,
# QT_QPA_PLATFORM=offscreen)

set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
if {$::env(LEVEL) eq "inari_trg"} {
  read_lef $::env(TILE_DIR)/trg_tile.lef
}
read_def $build_dir/6_final.def

# Signal and clock wires on every layer; supplies, fill and names hidden
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# The offscreen viewer has no size of its own, so the area is given
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -width $::env(IMAGE_WIDTH) [file normalize $::env(IMAGE)]
exit
