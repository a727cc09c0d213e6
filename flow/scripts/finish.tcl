# Final stage: extracted timing at the slow and fast corners, wiring and
# antenna checks, final database, netlist and reports

source flow/common.tcl
source flow/scripts/report.tcl
source scripts/clock_report.tcl
set corners {slow fast}
load_stage 5_3_eco
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

run_hook finish_pre

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_corner_spefs $build_dir/6_final
read_corner_spefs $build_dir/6_final

set summary [open $build_dir/6_final.checks.txt w]
puts $summary "wiring_faults [count_wiring_faults]"
puts $summary "antenna_violations [check_antennas -report_file $build_dir/6_final.antenna.rpt]"
write_route_drc $build_dir/6_final.drc.rpt
set drc [open $build_dir/6_final.drc.rpt]
puts $summary "route_drc_violations [regexp -all -line {^\s*violation type} [read $drc]]"
close $drc
close $summary

run_hook finish_post

report_stage 6_final
report_corners 6_final
report_clocks $build_dir/6_final.clock.rpt
if {[info exists loop_report] && $loop_report} {
  source scripts/loop_report.tcl
  report_loops $build_dir/6_final.loops.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_final.electrical.rpt
write_verilog $build_dir/6_final.v
save_stage 6_final
