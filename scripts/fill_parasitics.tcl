# Extraction of a level's final database without and with the trial fill,
# and the timing of each at the slow and fast corners. The fill boxes join a
# ground net, so their capacitance counts in full against the signal nets.
# That is an upper bound: the real fill floats.

source flow/common.tcl
set corners {slow fast}
set out_dir $::env(FILL_OUT)
set fill_shapes $::env(FILL_SHAPES)

load_stage 6_final
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc extract_case {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_corner_spefs $::out_dir/$name
  read_corner_spefs $::out_dir/$name
  set result [open $::out_dir/$name.timing.txt w]
  foreach corner $::corners {
    puts $result [format "setup_%s_wns_ns %.3f" $corner [sta::worst_slack -max -corner $corner]]
    puts $result [format "hold_%s_wns_ns %.3f" $corner [sta::worst_slack -min -corner $corner]]
  }
  close $result
  report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 > $::out_dir/$name.setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > $::out_dir/$name.hold.rpt
  puts "$name: [join [split [exec cat $::out_dir/$name.timing.txt] \n] {, }]"
}

proc endpoint_slacks {name endpoints} {
  set result [open $::out_dir/$name.endpoints.txt w]
  foreach pin $endpoints {
    puts $result [format "%s %.3f" $pin [get_property [get_pins $pin] slack_max]]
  }
  close $result
}

# Without fill
extract_case nofill
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {[$pin is_top_level_port]} continue
  lappend endpoints [get_full_name $pin]
}
endpoint_slacks nofill $endpoints

# With fill
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set fill_net [odb::dbNet_create $block FILL_TRIAL]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
set count 0
set in [open $fill_shapes]
while {[gets $in line] >= 0} {
  lassign $line layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "fill shapes: no layer $layer_name in the technology"
  }
  odb::dbSBox_create $fill_wire $layer \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
  incr count
}
close $in
puts "fill: $count boxes on net FILL_TRIAL"
extract_case fill
endpoint_slacks fill $endpoints
