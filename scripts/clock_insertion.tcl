# Clock insertion delay of a routed level at one corner (CORNERS), by pin group

source flow/common.tcl
set corner [lindex $corners 0]
set database_dir build/$level
if {[info exists ::env(DATABASE_DIR)]} {
  set database_dir $::env(DATABASE_DIR)
}
set out_dir $build_dir
if {[info exists ::env(OUT_DIR)]} {
  set out_dir $::env(OUT_DIR)
}
file mkdir $out_dir
set commit [exec git rev-parse --short HEAD]

# Port paths that a timing view must carry, by level
set ports {trg_tile {trig_local smp_in[0]} inari_trg {trig_out rd_data[0] smp_data[0] rd_ready cfg_rdata[0] cfg_addr[0]}}
proc report_ports {file title} {
  set report [open $file w]
  puts $report "$::header\n# $title"
  close $report
  foreach name [dict get $::ports $::level] {
    set port [get_ports $name]
    set side [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
    foreach delay {max min} {
      report_checks $side $port -path_delay $delay -format full_clock_expanded \
        -fields {slew cap} -digits 3 >> $file
    }
  }
}

# Timing view session: the level's own view in a wrapper, with the ports
# driven and loaded as the constraints do it. The clocks are ideal, so the
# view's arcs must hold the tree's insertion themselves.
if {[info exists ::env(VIEW_CHECK)] && $::env(VIEW_CHECK)} {
  set view $database_dir/${level}_$corner.lib
  set header "# made by scripts/clock_insertion.tcl from $view, commit $commit"
  set declarations {}
  set in [open $database_dir/6_final.v]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
      lappend declarations [list $direction $range $name]
    } elseif {[llength $declarations] && [string trim $line] eq ""} {
      break
    }
  }
  close $in
  set names [lmap entry $declarations { lindex $entry 2 }]
  set wrapper $out_dir/view_check.v
  set out [open $wrapper w]
  puts $out "module view_check ([join $names {, }]);"
  foreach entry $declarations {
    puts $out "  [join $entry { }];"
  }
  puts $out "  $level u_view ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $out "endmodule"
  close $out

  read_liberty [lindex [dict get $liberty $corner] 0]
  read_liberty $view
  read_verilog $wrapper
  link_design view_check

  set periods {clk_core 6.667 clk_cfg 40.0}
  foreach clock [lsort [dict keys $periods]] {
    if {$clock in $names} {
      create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
    }
  }
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_load 0.010 [all_outputs]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in [dict keys $periods]} continue
    set clock [expr {[string match cfg_* $name] ? "clk_cfg" : "clk_core"}]
    set command [expr {[get_property $port direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
    $command 0.0 -clock $clock $port
  }
  report_ports $out_dir/view_paths.$corner.rpt "timing view, ideal clocks, no derate"
  exit
}

# Flat session at the top: the tiles' own netlists and parasitics in place of
# their timing views, so that their registers show as a group of their own
set flat [expr {$level eq "inari_trg" && [info exists ::env(FLAT)] && $::env(FLAT)}]
set suffix [expr {$flat ? ".flat" : ""}]
if {$flat} {
  foreach file [dict get $liberty $corner] {
    if {![string match *trg_tile* $file]} {
      read_liberty $file
    }
  }
  read_verilog $database_dir/6_final.v
  read_verilog $tile_dir/6_final.v
  link_design inari_trg
  read_spef $database_dir/6_final.$corner.spef
  foreach tile [get_cells -filter "ref_name == trg_tile"] {
    read_spef -path [get_full_name $tile] $tile_dir/6_final.$corner.spef
  }
  set header "# made by scripts/clock_insertion.tcl from $database_dir/6_final.v and $tile_dir/6_final.v with their $corner SPEF, commit $commit"
} else {
  read_views
  read_db $database_dir/6_final.odb
  read_spef $database_dir/6_final.$corner.spef
  set header "# made by scripts/clock_insertion.tcl from $database_dir/6_final.odb and 6_final.$corner.spef, commit $commit"
}
set clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]

# Rising arrival at a pin, early and late
proc clock_arrival {pin clock} {
  with_output_to_variable text {
    report_arrival -digits 6 $pin
  }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    return {}
  }
  list $early $late
}

proc pin_group {pin} {
  if {$::flat && [string match u_tile*/* [get_full_name $pin]]} {
    return "tile_flop"
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  switch -glob $master {
    RM_IHPSG13_*   { return sram }
    trg_tile       { return tile }
    sg13g2_slgcp_* { return gate }
    sg13g2_lgcp_*  { return gate }
    sg13g2_dllrq_* { return lockup }
    default        { return register }
  }
}

# Sinks of each clock
set table [open $out_dir/clock_insertion.$corner$suffix.txt w]
set detail [open $out_dir/clock_insertion.$corner$suffix.csv w]
puts $table $header
puts $table [format "%-9s %-6s %-9s %6s %7s %7s %7s %7s" \
  clock corner group pins min mean max "early"]
puts $detail $header
puts $detail "clock,group,pin,early_ns,late_ns"
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*"]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set pins [concat [all_registers -clock $clock -clock_pins] \
    [get_pins -quiet -of_objects $gates -filter "name == CLK"]]
  set groups [dict create]
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock]
    if {![llength $arrival]} continue
    set group [pin_group $pin]
    dict lappend groups $group $arrival
    puts $detail [format "%s,%s,%s,%.4f,%.4f" $clock $group [get_full_name $pin] {*}$arrival]
  }
  foreach group {register lockup gate sram tile tile_flop} {
    if {![dict exists $groups $group]} continue
    set early [lmap entry [dict get $groups $group] { lindex $entry 0 }]
    set late [lmap entry [dict get $groups $group] { lindex $entry 1 }]
    set count [llength $late]
    set line [format "%-9s %-6s %-9s %6d %7.3f %7.3f %7.3f %7.3f" $clock $corner $group $count \
      [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / $count}] \
      [tcl::mathfunc::max {*}$late] [expr {[tcl::mathop::+ {*}$early] / $count}]]
    puts $table $line
    puts "clock insertion: $line"
  }
}
close $detail
puts $table ""
puts $table "# min, mean and max of the late arrival in ns, early is the mean early arrival"
close $table
if {$flat} {
  exit
}

# Tree of each clock from its port: buffer levels, cells, wire
set tree [open $out_dir/clock_tree.$corner.txt w]
puts $tree $header
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {$value / double($::dbu)}
}
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  microns [$wire getLength]
}
proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set bterm [$block findBTerm $clock]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $tree [format "\n%s port at (%.2f, %.2f)" $clock $port_x $port_y]

  # Breadth first through buffers, inverters and clock gates. A chain holds
  # the driver of each net on the way: name, master, x, y, wire of its net.
  set levels [dict create]
  set sinks [dict create]
  set pending [list [list [$bterm getNet] 0 [list [list $clock port $port_x $port_y]]]]
  set routes {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth chain
    set pending [lrange $pending 1 end]
    lset chain end end+1 [wire_length $net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      switch -glob $master {
        sg13g2_buf_*   { set output [$inst findITerm X] }
        sg13g2_inv_*   { set output [$inst findITerm Y] }
        sg13g2_*lgcp_* { set output [$inst findITerm GCLK] }
      }
      if {$output ne "NULL"} {
        if {[$output getNet] eq "NULL"} continue
        set stage [list [$inst getName] $master {*}[centre $inst]]
        dict lappend levels [expr {$depth + 1}] $stage
        lappend pending [list [$output getNet] [expr {$depth + 1}] [concat $chain [list $stage]]]
        continue
      }
      switch -glob $master {
        trg_tile      { set kind tile }
        RM_IHPSG13_*  { set kind sram }
        default       { set kind register }
      }
      dict update sinks $depth counts {
        dict incr counts $kind
      }
      if {$kind ne "register"} {
        lappend routes [list "[$inst getName]/[[$iterm getMTerm] getName]" $depth $chain]
      }
    }
  }

  puts $tree [format "%-6s %6s  %-28s %s" level cells sinks masters]
  dict for {depth cells} $levels {
    set masters [dict create]
    foreach cell $cells {
      dict incr masters [lindex $cell 1]
    }
    set here {}
    if {[dict exists $sinks $depth]} {
      set here [dict get $sinks $depth]
    }
    puts $tree [format "%-6d %6d  %-28s %s" $depth [llength $cells] $here $masters]
  }

  # Macro clock pins: each stage from the port, its distance from the last
  # stage and the wire of the net it drives, which may serve other sinks too
  foreach route [lsort -index 0 $routes] {
    lassign $route pin depth chain
    set arrival [clock_arrival [get_pins $pin] $clock]
    set term [[$block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] end]]
    set box [$term getBBox]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $tree [format "\n%s at (%.2f, %.2f): %d stages, arrival %.3f:%.3f ns, %.1f um from the port" \
      $pin $pin_x $pin_y $depth {*}$arrival [expr {abs($pin_x - $port_x) + abs($pin_y - $port_y)}]]
    set last_x $port_x
    set last_y $port_y
    foreach stage $chain {
      lassign $stage name master x y wire
      puts $tree [format "  %-28s %-14s (%8.2f, %8.2f) %7.1f um on, drives %7.1f um" \
        $name $master $x $y [expr {abs($x - $last_x) + abs($y - $last_y)}] $wire]
      set last_x $x
      set last_y $y
    }
    puts $tree [format "  %-28s %-14s (%8.2f, %8.2f) %7.1f um on" $pin "" $pin_x $pin_y \
      [expr {abs($pin_x - $last_x) + abs($pin_y - $last_y)}]]
  }

  # Root stage against the port
  if {[dict exists $levels 1]} {
    foreach cell [dict get $levels 1] {
      lassign $cell name master x y
      puts $tree [format "\nroot %s %s at (%.2f, %.2f), %.2f um from the port (dx %.2f, dy %.2f), port net %.2f um" \
        $name $master $x $y [expr {abs($x - $port_x) + abs($y - $port_y)}] \
        [expr {$x - $port_x}] [expr {$y - $port_y}] [wire_length [$bterm getNet]]]
    }
  }
}
close $tree

# Port paths with the constraints' derates, then without them as the view
# session has it
report_ports $out_dir/port_paths.$corner.rpt "routed database, func.sdc"

# At the top, the same view as the tiles see it in the routed database
if {$level eq "inari_trg"} {
  set file $out_dir/tile_paths.$corner.rpt
  set report [open $file w]
  puts $report "$header\n# u_tile0 through its timing view, func.sdc"
  close $report
  foreach delay {max min} {
    report_checks -through [get_pins u_tile0/trig_local] -path_delay $delay \
      -format full_clock_expanded -fields {slew cap} -digits 3 >> $file
    report_checks -to [get_pins {u_tile0/smp_in[0]}] -path_delay $delay \
      -format full_clock_expanded -fields {slew cap} -digits 3 >> $file
  }
}

unset_timing_derate
report_ports $out_dir/port_paths.$corner.nominal.rpt "routed database, func.sdc without derates"
