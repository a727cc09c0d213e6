# The scan check on a routed level and on two bad copies of it: one scan flop
# swapped back to its plain twin and left out of its chain, one clock gate
# whose test enable is tied low. Each run is a session of its own.

source flow/common.tcl
source scripts/scan_check.tcl

set source_db build/$level/6_final.odb
if {[info exists ::env(SCAN_SOURCE_DB)]} {
  set source_db $::env(SCAN_SOURCE_DB)
}
file mkdir $build_dir

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Bad copy: make it and stop
if {[info exists ::env(SCAN_TEST_CASE)]} {
  read_views
  read_db $source_db
  read_scan_library
  set block [ord::get_db_block]
  set case $::env(SCAN_TEST_CASE)

  if {$case eq "plain_flop"} {
    # A flop whose Q feeds the next flop's scan input directly; the next flop
    # takes this one's scan input instead, as if it had never been swapped
    set chosen {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      set master [$inst getMaster]
      if {[cell_kind $inst] ne "flop" || [cell_info $master test_scan_in] eq ""} continue
      set output [[$inst findITerm [cell_info $master test_scan_out]] getNet]
      foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst && [cell_kind $load] eq "flop" \
            && [[$iterm getMTerm] getName] eq [cell_info [$load getMaster] test_scan_in]} {
          set chosen [list $inst $iterm]
          break
        }
      }
      if {[llength $chosen]} break
    }
    lassign $chosen inst next_scan_in
    set master [$inst getMaster]
    set name [$inst getName]
    set plain [[ord::get_db] findMaster [regsub {^sg13g2_s} [$master getName] sg13g2_]]
    if {$plain eq "NULL" || [cell_info $plain test_scan_in] ne ""} {
      error "scan test: no plain twin of [$master getName]"
    }
    set scan_in_net [[$inst findITerm [cell_info $master test_scan_in]] getNet]
    $next_scan_in disconnect
    $next_scan_in connect $scan_in_net

    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $plain $name]
    $inst setLocation {*}$location
    $inst setOrient $orientation
    $inst setPlacementStatus PLACED
    dict for {pin net} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        $iterm connect $net
      }
    }
    puts "scan test: $name is now [$plain getName], [[$next_scan_in getInst] getName] shifts from its scan input"
  } elseif {$case eq "gate_tied_low"} {
    set gate {}
    foreach inst [$block getInsts] {
      if {[cell_kind $inst] eq "gate"} {
        lappend gate [$inst getName]
      }
    }
    set gate [$block findInst [lindex [lsort $gate] 0]]
    set test [$gate findITerm [cell_info [$gate getMaster] gate_test]]
    $gate setDoNotTouch 0
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_test_tie]
    $tie setLocation {*}[$gate getLocation]
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block scan_test_low]
    [$tie findITerm L_LO] connect $low
    $test disconnect
    $test connect $low
    puts "scan test: [$gate getName] [[$test getMTerm] getName] tied low"
  } else {
    error "scan test: unknown case $case"
  }
  write_db $build_dir/bad_$case.odb
  write_verilog $build_dir/bad_$case.v
  exit 0
}

# One session per database, each of which must end as expected
proc run_session {name env_settings} {
  set log $::build_dir/$name.log
  foreach {key value} $env_settings {
    set ::env($key) $value
  }
  set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads 4 \
    {*}$::session_script > $log 2>@1}]
  foreach {key value} $env_settings {
    unset ::env($key)
  }
  return $status
}

proc log_lines {name pattern} {
  set in [open $::build_dir/$name.log]
  set lines [lsearch -all -inline -regexp [split [read $in] \n] $pattern]
  close $in
  return $lines
}

set failures 0
set session_script [list scripts/scan_check.tcl]

if {[run_session good [list SCAN_CHECK_DB $source_db]]} {
  puts "scan test: FAIL, the check fails on $source_db"
  incr failures
} else {
  puts "scan test: $source_db passes"
}

set expected {
  plain_flop    {is a plain flop, never swapped|chains hold}
  gate_tied_low {clock gate .* blocks its clock}
}
foreach {case pattern} $expected {
  set session_script [list scripts/test_scan_check.tcl]
  if {[run_session make_$case [list SCAN_TEST_CASE $case SCAN_SOURCE_DB $source_db]]} {
    puts "scan test: FAIL, could not make the $case copy (log $build_dir/make_$case.log)"
    incr failures
    continue
  }
  set session_script [list scripts/scan_check.tcl]
  set status [run_session $case [list SCAN_CHECK_DB $build_dir/bad_$case.odb]]
  set lines [log_lines $case "^scan check: .*($pattern)"]
  if {!$status || ![llength $lines]} {
    puts "scan test: FAIL, the $case copy passed or failed for another reason (log $build_dir/$case.log)"
    incr failures
  } else {
    puts "scan test: $case fails as it must"
    foreach line $lines {
      puts "  $line"
    }
  }
}

if {$failures} {
  puts "scan test: FAIL ($failures)"
  exit 1
}
puts "scan test: passed"
