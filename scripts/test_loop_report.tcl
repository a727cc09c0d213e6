# The loop report must pass on the routed tile, and fail when a multicycle
# path covers a loop and when the clock is too fast for the loops
# Run with the router's shell: LEVEL=trg_tile BUILD_DIR=build/trg_tile
# PLATFORM_DIR=... THREADS=4, from the project's root

source flow/common.tcl
source scripts/loop_report.tcl
set corners slow

proc session {} {
  read_views
  read_db $::build_dir/6_final.odb
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  read_corner_spefs $::build_dir/6_final
}

proc expect {name should_pass script} {
  set failed [catch {uplevel #0 $script} message]
  if {$failed == $should_pass} {
    puts "loop report test: FAIL, $name [expr {$should_pass ? "failed: $message" : "passed"}]"
    exit 1
  }
  puts "loop report test: $name as expected[expr {$failed ? " ($message)" : ""}]"
}

session
set report_file $build_dir/test_loop_report.rpt
expect "routed tile" 1 {report_loops $report_file}

set loop_d [get_pins -of_objects [loop_registers 0] -filter "lib_pin_name == D"]
set_multicycle_path 2 -setup -to $loop_d
expect "multicycle on section 0" 0 {report_loops $report_file}
unset_path_exceptions -setup -to $loop_d

create_clock -name clk_core -period 4.0 [get_ports clk_core]
set_propagated_clock [all_clocks]
expect "4 ns clock" 0 {report_loops $report_file}

puts "loop report test: PASS"
