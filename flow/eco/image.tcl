# Picture of the ECO's corner of the routed top, with the cells that the ECO
# added highlighted (openroad -gui, QT_QPA_PLATFORM=offscreen)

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

# Cells of the release, as the patch stage listed them
set released [dict create]
set in [open $build_dir/7_1_patch.released.txt]
foreach line [split [string trim [read $in]] "\n"] {
  dict set released [lindex $line 0] 1
}
close $in
set block [ord::get_db_block]
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend added [$inst getName]
  }
}
puts "eco image: [llength $added] added cells highlighted"
gui::clear_highlights -1
foreach name $added {
  gui::highlight_inst $name 0
}

# The east band, where the top's own logic and the ECO lie
set dbu [$block getDbUnitsPerMicron]
save_image -area {2200 0 2566 800} -width $::env(IMAGE_WIDTH) [file normalize $::env(IMAGE)]
exit
