# Delay from the assertion of rst_core_n to the fall of a withdrawn cfg_ack,
# at one corner, in the functional mode without the 1.4 SDC's false paths

source flow/common.tcl
read_views
read_db $::env(FALL_DB)
set clock_tree_built 1
read_sdc constraints/inari_trg/func.sdc
set_propagated_clock [all_clocks]
read_corner_spefs [file rootname $::env(FALL_DB)]

# The reset reaches the gate through the synchronizers' clears
set sta_preset_clear_arcs_enabled 1

# Only the falling edge of the reset reaches cfg_ack, through the clears
set paths [find_timing_paths -fall_from [get_ports rst_core_n] -to [get_ports cfg_ack] \
  -path_delay max -group_path_count 1]
if {![llength $paths]} {
  error "fix fall: no path from rst_core_n to cfg_ack"
}
set path [lindex $paths 0]
set out [open $::env(FALL_REPORT) w]
puts $out [format "corner %s rst_core_n fall to cfg_ack %.3f ns" $corners [get_property $path arrival]]
close $out
report_checks -fall_from [get_ports rst_core_n] -to [get_ports cfg_ack] \
  -path_delay max -fields {slew cap} -digits 3 >> $::env(FALL_REPORT)
