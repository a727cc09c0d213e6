# Scan completeness of a level: chains, every sequential cell, clock gates
#
# Run on a database with SCAN_CHECK_STAGE (a stage of BUILD_DIR) or
# SCAN_CHECK_DB (a database file). Sourced without either, it only defines
# the procs, which scripts/top_scan_check.tcl and the bad-input tests use.

set scan_test_ports {scan_en test_mode}

# Library view of every cell: kind (flop, latch, gate, memory), scan pins from
# the test_cell group, clock-gate pins, state table and pin functions
proc read_cell_library {files} {
  set library [dict create]
  foreach file $files {
    set in [open $file]
    set depth 0
    set cell ""
    set cell_depth -1
    set test_depth -1
    set pin ""
    set pin_depth -1
    set pending ""
    while {[gets $in line] >= 0} {
      if {$pending ne ""} {
        append pending " " $line
        if {[string first ";" $line] < 0} continue
        set line $pending
        set pending ""
      } elseif {[regexp {^\s*table\s*:} $line] && [string first ";" $line] < 0} {
        set pending $line
        continue
      }

      if {[regexp {^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)} $line -> name]} {
        set cell $name
        set cell_depth $depth
        dict set library $cell kind ""
        dict set library $cell functions {}
        dict set library $cell inputs {}
      } elseif {$cell ne ""} {
        set in_test [expr {$test_depth >= 0}]
        if {[regexp {^\s*test_cell\s*\(} $line]} {
          set test_depth $depth
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^"\s)]+)"?\s*\)} $line -> name]} {
          set pin $name
          set pin_depth $depth
        } elseif {!$in_test && [regexp {^\s*ff\s*\(} $line]} {
          dict set library $cell kind flop
        } elseif {!$in_test && [regexp {^\s*latch\s*\(} $line]} {
          dict set library $cell kind latch
        } elseif {[regexp {^\s*memory\s*\(} $line] && [dict get $library $cell kind] eq ""} {
          dict set library $cell kind memory
        } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
          dict set library $cell kind gate
        } elseif {[regexp {^\s*statetable\s*\(\s*"([^"]*)"\s*,\s*"([^"]*)"} $line -> inputs node]} {
          dict set library $cell table_inputs $inputs
          dict set library $cell table_node $node
        } elseif {[regexp {^\s*table\s*:\s*"(.*)"} $line -> rows]} {
          dict set library $cell table_rows [lmap row [split [string map {\\ ""} $rows] ,] {string trim $row}]
        } elseif {!$in_test && [regexp {^\s*(data_in|enable|clocked_on|clear)\s*:\s*"([^"]*)"} $line -> key value]} {
          dict set library $cell $key $value
        } elseif {$pin ne "" && $in_test && [regexp {signal_type\s*:\s*"?(test_scan_in|test_scan_enable|test_scan_out)\y} $line -> type]} {
          dict set library $cell $type $pin
        } elseif {$pin ne "" && [regexp {clock_gate_(test|enable|clock|out)_pin\s*:\s*"?true} $line -> role]} {
          dict set library $cell gate_$role $pin
        } elseif {$pin ne "" && !$in_test && [regexp {^\s*direction\s*:\s*"?input} $line]} {
          dict set library $cell inputs [concat [dict get $library $cell inputs] [list $pin]]
        } elseif {$pin ne "" && !$in_test && [regexp {^\s*(state_)?function\s*:\s*"([^"]*)"} $line -> state function]} {
          dict set library $cell functions $pin $function
        }
      }

      set depth [expr {$depth + [regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$pin ne "" && $depth <= $pin_depth} {
        set pin ""
      }
      if {$test_depth >= 0 && $depth <= $test_depth} {
        set test_depth -1
      }
      if {$cell ne "" && $depth <= $cell_depth} {
        set cell ""
      }
    }
    close $in
  }
  return $library
}

proc read_scan_library {} {
  set ::scan_library [read_cell_library [dict get $::liberty [lindex $::corners 0]]]
}

proc cell_info {master key} {
  set name [$master getName]
  if {[dict exists $::scan_library $name $key]} {
    return [dict get $::scan_library $name $key]
  }
  return ""
}

# Kind of an instance's cell: flop, latch, gate, memory, partition, unknown,
# or empty for combinational and physical cells
proc cell_kind {inst} {
  set master [$inst getMaster]
  set kind [cell_info $master kind]
  if {$kind ne ""} {
    return $kind
  }
  if {[$master isBlock]} {
    return partition
  }
  if {[$master isSequential]} {
    return unknown
  }
  return ""
}

# Liberty function to a Tcl expression over value(PIN)
proc function_expression {text} {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]} $text]
  # A space between two operands is an AND
  set ::expression_tokens {}
  set previous ""
  foreach token $tokens {
    if {[regexp {^([A-Za-z_0-9]+|\)|')$} $previous] && [regexp {^([A-Za-z_0-9]+|\(|!)$} $token]} {
      lappend ::expression_tokens *
    }
    lappend ::expression_tokens $token
    set previous $token
  }
  set ::expression_at 0
  set result [expression_or]
  if {$::expression_at != [llength $::expression_tokens]} {
    error "function '$text': cannot parse"
  }
  return $result
}

proc expression_peek {} {
  lindex $::expression_tokens $::expression_at
}

proc expression_take {} {
  set token [lindex $::expression_tokens $::expression_at]
  incr ::expression_at
  return $token
}

proc expression_or {} {
  set left [expression_xor]
  while {[expression_peek] in {+ |}} {
    expression_take
    set left "($left || [expression_xor])"
  }
  return $left
}

proc expression_xor {} {
  set left [expression_and]
  while {[expression_peek] eq "^"} {
    expression_take
    set left "($left ^ [expression_and])"
  }
  return $left
}

proc expression_and {} {
  set left [expression_unary]
  while {[expression_peek] in {* &}} {
    expression_take
    set left "($left && [expression_unary])"
  }
  return $left
}

proc expression_unary {} {
  if {[expression_peek] eq "!"} {
    expression_take
    return "(![expression_unary])"
  }
  set token [expression_take]
  if {$token eq "("} {
    set primary [expression_or]
    if {[expression_take] ne ")"} {
      error "function: unbalanced parenthesis"
    }
  } elseif {$token in {0 1}} {
    set primary $token
  } elseif {[regexp {^[A-Za-z_]} $token]} {
    set primary "\$value($token)"
  } else {
    error "function: unexpected '$token'"
  }
  while {[expression_peek] eq "'"} {
    expression_take
    set primary "(!$primary)"
  }
  return $primary
}

proc function_pins {text} {
  lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]
}

# Every value of a function over the given value sets of its pins
proc function_values {text sets} {
  set expression [function_expression $text]
  set pins [function_pins $text]
  set results {}
  set combinations [list {}]
  foreach pin $pins {
    set next {}
    foreach combination $combinations {
      foreach bit [dict get $sets $pin] {
        lappend next [concat $combination [list $pin $bit]]
      }
    }
    set combinations $next
  }
  foreach combination $combinations {
    array unset value
    array set value $combination
    lappend results [expr [subst -nocommands -nobackslashes $expression]]
  }
  lsort -unique -integer $results
}

# Nets that the forced ports or a tie cell reach through combinational cells.
# Every other net is free, which keeps the search off the deep logic cones.
proc influenced_nets {forced} {
  if {[info exists ::influence_cache($forced)]} {
    return $::influence_cache($forced)
  }
  set block [ord::get_db_block]
  set pending {}
  foreach port $forced {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[llength [cell_info $master inputs]] || [cell_kind $inst] ne ""} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set reached [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[dict exists $reached [$net getName]]} continue
    dict set reached [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[cell_kind $inst] ne ""} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set ::influence_cache($forced) $reached
  return $reached
}

# Values a net can take with the ports in forced held at 1 and every other
# input port, sequential output or macro pin free. Structural, so
# reconvergent logic may give both values where only one is possible.
proc net_values {net forced {depth 0}} {
  if {$net eq "NULL" || $depth > 24} {
    return {0 1}
  }
  if {![dict exists [influenced_nets $forced] [$net getName]]} {
    return {0 1}
  }
  set key "[$net getName]/$forced"
  if {[info exists ::net_value_cache($key)]} {
    return $::net_value_cache($key)
  }
  set result {0 1}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set driven_by_port 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driven_by_port 1
      set result [expr {[$bterm getName] in $forced ? {1} : {0 1}}]
    }
  }
  if {!$driven_by_port && $driver ne "NULL"} {
    set inst [$driver getInst]
    set functions [cell_info [$inst getMaster] functions]
    set pin [[$driver getMTerm] getName]
    if {[cell_kind $inst] eq "" && [dict exists $functions $pin]} {
      set function [dict get $functions $pin]
      set sets {}
      set free 0
      foreach input [function_pins $function] {
        set iterm [$inst findITerm $input]
        set values [expr {$iterm eq "NULL" ? {0 1} : [net_values [$iterm getNet] $forced [expr {$depth + 1}]]}]
        dict set sets $input $values
        incr free [expr {[llength $values] - 1}]
      }
      if {$free <= 8} {
        set result [function_values $function $sets]
      }
    }
  }
  set ::net_value_cache($key) $result
  return $result
}

# Source of a pin through single-input cells: a port or the first cell with
# more or fewer inputs
proc pin_source {iterm} {
  set net [$iterm getNet]
  set cells 0
  while {$net ne "NULL" && $cells < 64} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$cells ? "port [$bterm getName] via $cells cells" : "port [$bterm getName]"}]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "no driver"
    }
    set inst [$driver getInst]
    set inputs [cell_info [$inst getMaster] inputs]
    if {[llength $inputs] != 1} {
      return [expr {$cells ? "[$inst getName] via $cells cells" : [$inst getName]}]
    }
    set net [[$inst findITerm [lindex $inputs 0]] getNet]
    incr cells
  }
  return "no driver"
}

# A clock gate passes its clock when, at every value its pins can take with
# the forced ports high, the state table gives a set enable node at clock low
# and the output function then equals the clock
proc gate_transparent {inst forced {trace_all 0}} {
  set master [$inst getMaster]
  set clock [cell_info $master gate_clock]
  set output [cell_info $master gate_out]
  set inputs [cell_info $master table_inputs]
  set node [cell_info $master table_node]
  set rows [cell_info $master table_rows]
  if {$clock eq "" || $output eq "" || ![llength $inputs] || ![llength $rows]} {
    return 0
  }
  # The test pin is traced first with the other pins left free, since their
  # cones can reach deep into the logic. They are traced only if that fails.
  set test [cell_info $master gate_test]
  set sets {}
  foreach pin $inputs {
    if {$pin eq $clock} {
      dict set sets $pin 0
    } elseif {$pin eq $test || $trace_all} {
      dict set sets $pin [net_values [[$inst findITerm $pin] getNet] $forced]
    } else {
      dict set sets $pin {0 1}
    }
  }
  set combinations [list {}]
  foreach pin $inputs {
    set next {}
    foreach combination $combinations {
      foreach bit [dict get $sets $pin] {
        lappend next [concat $combination [list $bit]]
      }
    }
    set combinations $next
  }
  foreach combination $combinations {
    set state ""
    foreach row $rows {
      lassign [split $row :] entries current following
      set match 1
      foreach entry [string trim $entries] bit $combination {
        if {!($entry eq "-" || ($entry eq "H" && $bit) || ($entry eq "L" && !$bit))} {
          set match 0
        }
      }
      if {$match} {
        set state [string trim $following]
        break
      }
    }
    if {$state ne "H"} {
      return [expr {$trace_all ? 0 : [gate_transparent $inst $forced 1]}]
    }
  }
  set function [dict get [cell_info $master functions] $output]
  foreach bit {0 1} {
    set sets [dict create $clock $bit $node 1]
    if {[function_values $function $sets] ne $bit} {
      return 0
    }
  }
  return 1
}

# Every clock gate must pass its clock with scan_en or test_mode high, and
# every partition's own scan_en and test_mode pins must follow the ports
proc check_clock_gates {block} {
  array unset ::net_value_cache
  array unset ::influence_cache
  set faults {}
  set rows {}
  set partition_rows {}
  foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    if {$kind eq "gate"} {
      set test [cell_info [$inst getMaster] gate_test]
      set source [expr {$test eq "" ? "no test pin" : [pin_source [$inst findITerm $test]]}]
      set opened {}
      foreach port $::scan_test_ports {
        lappend opened [expr {[gate_transparent $inst [list $port]] ? "yes" : "no"}]
      }
      lappend rows [list [$inst getName] [[$inst getMaster] getName] $test $source {*}$opened]
      if {"yes" ni $opened} {
        lappend faults "clock gate [$inst getName] blocks its clock with scan_en and with test_mode high ($test: $source)"
      }
    } elseif {$kind eq "partition"} {
      foreach port $::scan_test_ports {
        set iterm [$inst findITerm $port]
        if {$iterm eq "NULL"} continue
        set values [net_values [$iterm getNet] [list $port]]
        lappend partition_rows [list [$inst getName] $port [pin_source $iterm] [expr {$values eq "1" ? "high" : "free"}]]
        if {$values ne "1"} {
          lappend faults "partition [$inst getName]: $port pin is not high with port $port high ([pin_source $iterm])"
        }
      }
    }
  }
  puts "clock gates: [llength $rows]"
  puts [format "  %-56s %-15s %-5s %-26s %-8s %s" instance cell pin source scan_en test_mode]
  foreach row [lsort -index 0 $rows] {
    puts [format "  %-56s %-15s %-5s %-26s %-8s %s" {*}$row]
  }
  if {[llength $partition_rows]} {
    puts "partition test inputs, each with its own port high:"
    foreach row $partition_rows {
      puts [format "  %-10s %-10s %-26s %s" {*}$row]
    }
  }
  foreach fault $faults {
    puts "scan check: $fault"
  }
  return [llength $faults]
}

# Every sequential cell of the block, counted by cell and matched against the
# chains. members holds each instance that the chain walk met, with a reason
# for those that are not shift stages (lockup latches).
proc check_sequential_cells {block members} {
  set counts {}
  set faults {}
  set others {}
  set flops 0
  set on_chains 0
  foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    if {$kind eq ""} continue
    set master [$inst getMaster]
    set name [$inst getName]
    dict incr counts "[$master getName] $kind"
    switch -- $kind {
      flop {
        incr flops
        if {[dict exists $members $name]} {
          incr on_chains
        } elseif {[cell_info $master test_scan_in] eq ""} {
          lappend faults "$name ([$master getName]) is a plain flop, never swapped to a scan type"
          lappend others [list $name [$master getName] "FAULT: plain flop on no chain"]
        } else {
          lappend faults "$name ([$master getName]) is on no chain"
          lappend others [list $name [$master getName] "FAULT: scan flop on no chain"]
        }
      }
      latch {
        if {[dict exists $members $name]} {
          lappend others [list $name [$master getName] [dict get $members $name]]
        } else {
          lappend faults "latch $name ([$master getName]) is on no chain"
          lappend others [list $name [$master getName] "FAULT: latch on no chain"]
        }
      }
      gate {
        lappend others [list $name [$master getName] "clock gate, transparent in shift (clock gates below)"]
      }
      memory {
        lappend others [list $name [$master getName] "SRAM macro, contents are not shifted"]
      }
      partition {
        lappend others [list $name [$master getName] "hard partition, its chains are walked through and checked at its own level"]
      }
      default {
        lappend faults "$name ([$master getName]) is sequential of no known kind"
        lappend others [list $name [$master getName] "FAULT: sequential, kind unknown"]
      }
    }
  }
  puts "sequential cells: [tcl::mathop::+ 0 {*}[dict values $counts]]"
  puts [format "  %-34s %-10s %s" cell kind count]
  foreach key [lsort [dict keys $counts]] {
    puts [format "  %-34s %-10s %d" {*}$key [dict get $counts $key]]
  }
  puts "flip-flops: $flops in the netlist, $on_chains on chains"
  if {$on_chains != $flops} {
    lappend faults "chains hold $on_chains of the $flops flip-flops"
  }
  # Faults are listed up to a limit, since a broken chain leaves hundreds
  set limit 40
  set faulty 0
  puts "not shifted: [llength $others]"
  foreach row [lsort -index 0 $others] {
    if {[string match FAULT:* [lindex $row 2]] && [incr faulty] > $limit} continue
    puts [format "  %-56s %-32s %s" {*}$row]
  }
  foreach fault [lrange $faults 0 [expr {$limit - 1}]] {
    puts "scan check: $fault"
  }
  if {[llength $faults] > $limit} {
    puts "scan check: [expr {[llength $faults] - $limit}] faults more"
  }
  return [llength $faults]
}

# The next chain element on a net: a scan input pin, else one behind the
# net's single-input cells, else an output port
proc next_chain_element {net} {
  set behind {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq [cell_info $master test_scan_in]} {
      return [list flop $inst]
    }
    if {[cell_kind $inst] eq "" && [llength [cell_info $master inputs]] == 1} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend behind [$output getNet]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach next $behind {
    set step [next_chain_element $next]
    if {[llength $step]} {
      return $step
    }
  }
  return {}
}

# Tile chains, walked from scan_in[k] to scan_out[k]. Returns the members.
proc walk_tile_chains {block exclude} {
  upvar faults faults
  set members [dict create]
  for {set k 0} {[$block findBTerm scan_in\[$k\]] ne "NULL"} {incr k} {
    set net [[$block findBTerm scan_in\[$k\]] getNet]
    set count 0
    set last ""
    set end ""
    while {$net ne "NULL"} {
      set step [next_chain_element $net]
      if {![llength $step]} {
        lappend faults "chain $k: broken after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
        break
      }
      lassign $step kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[dict exists $members [$object getName]]} {
        lappend faults "chain $k: [$object getName] met twice"
        break
      }
      dict set members [$object getName] "chain $k"
      incr count
      set last $object
      set net [[$object findITerm [cell_info [$object getMaster] test_scan_out]] getNet]
    }
    if {$end ne "scan_out\[$k\]"} {
      lappend faults "chain $k: ends at '$end', not scan_out\[$k\]"
    }
    if {$last ne ""} {
      foreach pattern $exclude {
        if {[string match $pattern [$last getName]]} {
          lappend faults "chain $k: ends on [$last getName]"
        }
      }
    }
    puts "chain $k: $count flops to '$end'"
  }
  return $members
}

proc check_tile_scan {exclude} {
  set block [ord::get_db_block]
  set faults {}
  set members [walk_tile_chains $block $exclude]
  foreach fault $faults {
    puts "scan check: $fault"
  }
  set count [llength $faults]
  incr count [check_sequential_cells $block $members]
  incr count [check_clock_gates $block]
  return $count
}

# Run
if {[info exists ::env(SCAN_CHECK_STAGE)] || [info exists ::env(SCAN_CHECK_DB)]} {
  source flow/common.tcl
  read_views
  if {[info exists ::env(SCAN_CHECK_DB)]} {
    read_db $::env(SCAN_CHECK_DB)
  } else {
    read_db $build_dir/$::env(SCAN_CHECK_STAGE).odb
  }
  read_scan_library

  set block [ord::get_db_block]
  if {$level eq "trg_tile"} {
    set faults [check_tile_scan $scan_tail_exclude]
  } else {
    source scripts/top_scan_check.tcl
    set chains 0
    while {[$block findBTerm scan_in\[$chains\]] ne "NULL"} {
      incr chains
    }
    set faults [check_top_chains $chains $scan_tail_exclude]
  }
  if {$faults} {
    puts "scan check: FAIL ($faults)"
    exit 1
  }
  puts "scan check: pass"
}
