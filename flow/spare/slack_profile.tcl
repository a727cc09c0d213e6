# Endpoint setup slack at the slow corner of a routed level, for the spare
# plan: how much a metal-only fix can spend on wire

source flow/common.tcl
set corners slow
read_views
read_db $build_dir/6_final.odb
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.slow.spef

set slacks {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack < 1e20} {
    lappend slacks $slack
  }
}
set slacks [lsort -real $slacks]
set count [llength $slacks]
puts "slack profile $level: $count endpoints"
foreach share {0.01 0.05 0.10 0.25 0.50} {
  puts [format "slack profile %s: %2.0f%% of endpoints under %.3f ns" $level [expr {100 * $share}] \
    [lindex $slacks [expr {int($share * $count)}]]]
}
