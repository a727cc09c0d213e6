# Pin placement commands of a level applied to a copy of its floorplan from
# which every signal pin shape was taken out

set level $::env(LEVEL)
set out_dir build/views_work/$level
if {[info exists ::env(OUT_DIR)]} {
  set out_dir $::env(OUT_DIR)
}

read_db build/$level/2_floorplan.odb
set block [ord::get_db_block]

# Pins out
set removed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
    incr removed
  }
}
puts "pin check: $removed pin shapes of $level taken out"
write_def $out_dir/${level}_pins_removed.def

source $out_dir/${level}_pins.tcl
write_def $out_dir/${level}_pins_applied.def
