# Setup slack of each all-pass section's loop, state register to state register

# The state words of section N are the flops u_section[N].*.u_loop.y[*]. The
# report has one line per section and the worst loop path of each in full.
proc loop_registers {section} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp "^u_section\\\\?\\\[$section\\\\?\\\]\\..*\\.u_loop\\.y\\\\?\\\[" $name]
        && [[$inst getMaster] isSequential]} {
      lappend found [get_cells -quiet [string map {\\ {}} $name]]
    }
  }
  return [concat {*}$found]
}

proc report_loops {file} {
  set lines {}
  set paths {}
  set misses {}
  for {set section 0} {1} {incr section} {
    set registers [loop_registers $section]
    if {![llength $registers]} break

    set clock_pins [get_pins -of_objects $registers -filter "lib_pin_name == CLK"]
    set data_pins [get_pins -of_objects $registers -filter "lib_pin_name == D"]
    set path [find_timing_paths -from $clock_pins -to $data_pins -path_delay max -group_path_count 1]
    if {![llength $path]} {
      error "loop report: section $section has no timed loop path"
    }
    set slack [get_property [lindex $path 0] slack]
    lappend lines [format "section %d  registers %3d  setup slack %7.3f ns" \
      $section [llength $registers] $slack]
    with_output_to_variable text {
      report_checks -from $clock_pins -to $data_pins -path_delay max -fields {slew cap fanout} -digits 3
    }
    lappend paths "Section $section\n$text"

    # The loop must close in one clk_core period with no exception on it
    set edges [regexp -all -inline -line {([-0-9.]+)\s+clock clk_core \(rise edge\)$} $text]
    set period [get_property [get_clocks clk_core] period]
    if {[llength $edges] != 4 || abs([lindex $edges 3] - [lindex $edges 1] - $period) > 0.001} {
      error "loop report: section $section's loop is not timed over one period (clock edges: [lsort -unique [lmap {line time} $edges {set time}]])"
    }
    if {[regexp -line {^\s*(Path Type: max)?.*(multicycle|false|max_delay)} $text]} {
      error "loop report: section $section's loop path carries an exception"
    }
    if {$slack < 0} {
      lappend misses [format "section %d %.3f ns" $section $slack]
    }
  }
  if {![llength $lines]} {
    error "loop report: no section loop registers found"
  }

  set report [open $file w]
  puts $report [join $lines \n]
  puts $report ""
  puts $report [join $paths \n]
  close $report
  puts [join $lines \n]
  if {[llength $misses]} {
    error "loop report: setup missed in [join $misses {, }]"
  }
}
