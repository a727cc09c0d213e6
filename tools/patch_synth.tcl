# Synthesis of a metal-only patch module onto the spare cells' kinds
# (gatesyn tools/patch_synth.tcl)

set platform $::env(PLATFORM_DIR)
set out      $::env(PATCH_NETLIST)
set_thread_count 1

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Every cell but the spare groups' kinds is barred
set kinds [split [string trim $::env(PATCH_CELLS)]]
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_property $cell name]
  if {[lsearch -exact $kinds $name] < 0} {
    lappend barred $name
  }
}
set_dont_use $barred
set_port_buffer -none

read_rtl -top $::env(PATCH_TOP) $::env(PATCH_RTL)
synthesize -effort high -goal area
write_netlist -flat $out
report_cell_usage
