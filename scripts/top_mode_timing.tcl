# Timing of inari_trg in one mode (MODE: func or shift) at the slow and fast
# corners, on the extracted parasitics of the routed layout

source flow/common.tcl
set corners {slow fast}
set mode $::env(MODE)
set stage [expr {[info exists ::env(SOURCE_STAGE)] ? $::env(SOURCE_STAGE) : "6_final"}]

read_views
read_db $build_dir/$stage.odb
set clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_wire_values
set_propagated_clock [all_clocks]
read_corner_spefs $build_dir/6_final

# Reference pins of the port budgets, for flat timing
set references [open $build_dir/6_final.$mode.reference.txt w]
foreach words [list $core_outside $cfg_outside] {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "the port budgets of $mode have no reference pin"
  }
  puts $references "[lindex $words [lsearch -exact $words -clock]+1] [get_full_name [lindex $words $at+1]]"
}
close $references

set summary [open $build_dir/6_final.$mode.summary.txt w]
set report [open $build_dir/6_final.$mode.timing.rpt w]
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    set wns [sta::worst_slack -$side -corner $corner]
    set tns [sta::total_negative_slack -$side -corner $corner]
    puts $summary [format "%s_%s_%s_wns_ns %.3f" $mode $check $corner $wns]
    puts $summary [format "%s_%s_%s_tns_ns %.3f" $mode $check $corner $tns]
    puts [format "%s %s %s: %.3f ns (TNS %.3f)" $mode $corner $check $wns $tns]
    with_output_to_variable text {
      report_checks -path_delay $side -corner $corner -group_path_count 3 -digits 3
    }
    puts $report "== $mode $corner $check\n$text"
  }
}
close $report
close $summary
