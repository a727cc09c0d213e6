# Placed setup paths by unit, with ideal clocks, on the stage's own database

source flow/common.tcl
load_stage 3_place
estimate_parasitics -placement
source scripts/loop_report.tcl

set stage_wns [sta::worst_slack -max]
set stage_tns [sta::total_negative_slack -max]
set summary [open $build_dir/3_place.summary.txt]
set summary_text [read $summary]
close $summary
if {![regexp -line {^setup_wns_ns (\S+)$} $summary_text -> flow_wns]} {
  error "no setup_wns_ns in 3_place.summary.txt"
}
if {abs($flow_wns - $stage_wns) > 0.0005} {
  error [format "worst slack %.3f ns differs from the stage's %.3f ns" $stage_wns $flow_wns]
}

set units [open $build_dir/3_place.units.txt w]
set details [open $build_dir/3_place.units.rpt w]
puts $units [format "level\t%s" $level]
puts $units [format "period\t%.3f" [get_property [get_clocks clk_core] period]]
puts $units [format "setup_wns\t%.3f" $stage_wns]
puts $units [format "setup_tns\t%.3f" $stage_tns]
puts $units [format "failing_endpoints\t%d" [sta::endpoint_violation_count max]]

# Instances by name; the database escapes brackets
proc cells_matching {pattern kind} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $pattern $name]} continue
    set master [$inst getMaster]
    if {$kind eq "sequential" && ![$master isSequential]} continue
    if {$kind eq "macro" && ![$master isBlock]} continue
    lappend found [get_cells -quiet $name]
  }
  return [concat {*}$found]
}

proc data_pins {cells} {
  concat [get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"] \
    [get_pins -quiet -of_objects $cells -filter "lib_pin_name == GATE"]
}

proc register_of {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell]} {
    return "-"
  }
  set clock [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {![llength $clock]} {
    return "-"
  }
  return [get_full_name $clock]
}

# One row: the worst setup path of the selection, in full in the details
proc row {label args} {
  if {[catch {find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args} paths]} {
    puts $::units [format "row\t%s\tnone\t%s" $label [string map {\n { }} $paths]]
    return
  }
  if {![llength $paths]} {
    puts $::units [format "row\t%s\tnone" $label]
    return
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  puts $::units [format "row\t%s\t%.3f\t%s\t%s\t%s\t%s" $label [get_property $worst slack] \
    [get_full_name $start] [get_full_name $end] [register_of $start] [register_of $end]]
  with_output_to_variable text {
    report_checks -path_delay max {*}$args -fields {slew cap fanout} -digits 3
  }
  puts $::details "== $label\n$text"
}

if {$level eq "trg_tile"} {
  for {set section 0} {[llength [loop_registers $section]]} {incr section} {
    set loop [loop_registers $section]
    row "section $section loop" -from [get_pins -of_objects $loop -filter "lib_pin_name == CLK"] -to [data_pins $loop]
    row "section $section, any path into it" -to [data_pins [cells_matching "^u_section\\\[$section\\\]\\." sequential]]
  }
  foreach {label pattern} {
    "hilbert" {^u_hilbert\.}
    "hilbert even phase" {^u_hilbert\.u_phase_even\.}
    "hilbert odd phase" {^u_hilbert\.u_phase_odd\.}
    "envelope" {^u_envelope\.}
    "boxcar and compare" {^u_boxcar\.}
    "tile boundary registers" {^[^.]+$}
  } {
    row $label -to [data_pins [cells_matching $pattern sequential]]
  }
  row "data input ports" -from [get_ports {smp_in[*] coef_in[*] thr_in[*] apply_in}]
  row "rst_core_n" -from [get_ports rst_core_n]
  row "output ports" -to [all_outputs]
} else {
  set srams [cells_matching {u_macro$} macro]
  foreach {label pattern} {
    "feeder" {^u_feeder\.}
    "coincidence" {^u_coincidence\.}
    "readout" {^u_readout\.}
    "ring registers" {^u_ring\.}
    "ring registers other than read capture" {^u_ring\.(?!.*\.capture\[)}
    "core control" {^u_core_ctrl\.}
    "snapshot registers" {^u_core_ctrl\.snapshot_}
    "staging registers" {^u_core_ctrl\.staged_}
    "register block" {^u_regs\.}
    "top registers outside the units" {^[^.]+$}
  } {
    row $label -to [data_pins [cells_matching $pattern sequential]]
  }
  row "SRAM read" -through [get_pins -of_objects $srams -filter "direction == output"]
  row "into the SRAM pins" -to [get_pins -of_objects $srams -filter "direction == input && name != A_CLK"]
  set regs [cells_matching {^u_regs\.} sequential]
  row "register block to clk_core" -from [get_pins -of_objects $regs -filter "lib_pin_name == CLK"] -to [get_clocks clk_core]
  row "clk_core to register block" -from [get_clocks clk_core] -to [data_pins $regs]
  set snapshot [cells_matching {^u_core_ctrl\.snapshot_} sequential]
  row "snapshot registers onward" -from [get_pins -of_objects $snapshot -filter "lib_pin_name == CLK"]
  set tiles [cells_matching {^u_tile[0-9]$} macro]
  row "into the tiles" -to [get_pins -of_objects $tiles -filter "direction == input"]
  set tile_data [list]
  foreach tile $tiles {
    foreach name {smp_in* coef_in* thr_in* apply_in} {
      lappend tile_data {*}[get_pins -quiet -of_objects $tile -filter "name =~ $name"]
    }
  }
  row "into the tiles, data pins" -to $tile_data
  row "out of the tiles" -through [get_pins -of_objects $tiles -filter "direction == output"]
  row "smp_data" -from [get_ports {smp_data[*]}]
  row "rd_ready" -from [get_ports rd_ready]
  row "rd_data" -to [get_ports {rd_data[*]}]
  row "rd_valid" -to [get_ports rd_valid]
  row "rd_first" -to [get_ports rd_first]
  row "trig_out" -to [get_ports trig_out]
  row "clk_cfg ports" -from [get_ports {cfg_*}]
  row "rst_core_n" -from [get_ports rst_core_n]
}

# Every port bit of the core budgets, with the register at its other end
if {$level eq "inari_trg"} {
  foreach {side pattern} {from smp_data* from rd_ready to rd_data* to rd_valid to rd_first to trig_out} {
    foreach port [get_ports $pattern] {
      set paths [find_timing_paths -path_delay max -$side $port -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        error "port [get_full_name $port] has no timed path"
      }
      set path [lindex $paths 0]
      set register [register_of [get_property $path [expr {$side eq "from" ? "endpoint" : "startpoint"}]]]
      puts $units [format "port\t%s\t%s\t%.3f\t%s" [get_full_name $port] $side [get_property $path slack] $register]
    }
  }
}

# Every failing endpoint, and every endpoint within half a nanosecond
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.5] {
  set slack [get_property $path slack]
  puts $units [format "%s\t%.3f\t%s\t%s" [expr {$slack < 0 ? "failing" : "near"}] $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $units
close $details
puts "units: done"
