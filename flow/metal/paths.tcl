# Setup and hold at the read-data registers that the fix changed, and the
# worst paths through its new nets, at one corner

source flow/common.tcl
read_views
read_db $::env(PATHS_DB)
set clock_tree_built 1
read_sdc constraints/inari_trg/func.sdc
set_propagated_clock [all_clocks]
read_corner_spefs [file rootname $::env(PATHS_DB)]

set out [open $::env(PATHS_REPORT) w]
puts $out "corner $corners"
foreach bit {0 1 8} {
  set pin [get_pins "u_regs.cfg_rdata\\\[$bit\\\]\$_DFF_PP0_/D"]
  if {[llength $pin] != 1} {
    error "metal paths: no D pin of cfg_rdata\[$bit\]"
  }
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
  puts $out [format "cfg_rdata\[%d\] setup %.3f hold %.3f" $bit $setup $hold]
}
set nets [get_nets -quiet metal_*]
puts $out "new nets [llength $nets]"
close $out
if {[llength $nets]} {
  report_checks -through $nets -path_delay max -group_path_count 3 -fields {slew cap} -digits 3 >> $::env(PATHS_REPORT)
  report_checks -through $nets -path_delay min -group_path_count 3 -fields {slew cap} -digits 3 >> $::env(PATHS_REPORT)
}
