# Walk of the inari_trg scan chains from each scan_out back to its scan_in

if {![llength [info procs check_sequential_cells]]} {
  source scripts/scan_check.tcl
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A buffer or delay cell: input A and no other signal input
proc scan_buffer {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  expr {$inputs == 1 && [$inst findITerm A] ne "NULL"}
}

proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Returns the number of faults found and prints each one. A chain must run
# from scan_in[k] through the two tile chains the RTL gives it, every top
# flip-flop must lie on exactly one chain, a latch clocked by the clock before
# it must stand wherever the clock changes, and the last flop must be a
# clk_core flop that no exclusion pattern names. Every other sequential cell
# needs a reason, and every clock gate must pass its clock in shift.
proc check_top_chains {chain_count exclude} {
  if {![info exists ::scan_library]} {
    read_scan_library
  }
  set block [ord::get_db_block]
  set faults {}
  set visited [dict create]
  set latch_reasons [dict create]

  for {set k 0} {$k < $chain_count} {incr k} {
    set net [[$block findBTerm scan_out\[$k\]] getNet]
    set elements {}
    set tile_chains {}
    set steps 0
    while {1} {
      if {$net eq "NULL"} {
        lappend faults "chain $k: open after [llength $elements] elements"
        break
      }
      set at_input 0
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_in\[$k\]"} {
          set at_input 1
        }
      }
      if {$at_input} break
      if {[incr steps] > 100000} {
        lappend faults "chain $k: loop"
        break
      }
      set driver [scan_driver $net]
      if {$driver eq "NULL"} {
        lappend faults "chain $k: [$net getName] has no driver"
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set kind [cell_kind $inst]
      set scan_data [cell_info [$inst getMaster] test_scan_in]
      if {$kind eq "flop" && $scan_data ne ""} {
        set name [$inst getName]
        if {[dict exists $visited $name]} {
          lappend faults "chain $k: $name already on chain [dict get $visited $name]"
          break
        }
        dict set visited $name $k
        set clock [function_pins [cell_info [$inst getMaster] clocked_on]]
        lappend elements [list flop [scan_clock_root [$inst findITerm $clock]] $name]
        set net [[$inst findITerm $scan_data] getNet]
      } elseif {$kind eq "latch"} {
        set name [$inst getName]
        if {[dict exists $latch_reasons $name]} {
          lappend faults "chain $k: latch $name met twice"
          break
        }
        dict set latch_reasons $name "latch on chain $k"
        set enable [function_pins [cell_info [$inst getMaster] enable]]
        lappend elements [list latch [scan_clock_root [$inst findITerm $enable]] $name]
        set clear [cell_info [$inst getMaster] clear]
        if {$clear ne ""} {
          set sets {}
          foreach pin [function_pins $clear] {
            dict set sets $pin [net_values [[$inst findITerm $pin] getNet] {}]
          }
          if {[function_values $clear $sets] ne "0"} {
            lappend faults "chain $k: $name reset ($clear) is not held inactive"
          }
        }
        set net [[$inst findITerm [cell_info [$inst getMaster] data_in]] getNet]
      } elseif {$master eq "trg_tile"} {
        set pin [[$driver getMTerm] getName]
        if {![regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
          lappend faults "chain $k: reaches [$inst getName]/$pin"
          break
        }
        lappend tile_chains "[$inst getName]/$index"
        lappend elements [list tile clk_core "[$inst getName]/$index"]
        set net [[$inst findITerm "scan_in\[$index\]"] getNet]
      } elseif {[scan_buffer $inst]} {
        set net [[$inst findITerm A] getNet]
      } else {
        lappend faults "chain $k: reaches $master [$inst getName]"
        break
      }
    }

    set tile [expr {$k / 2}]
    set expected [list u_tile$tile/[expr {2 * ($k % 2) + 1}] u_tile$tile/[expr {2 * ($k % 2)}]]
    if {$tile_chains ne $expected} {
      lappend faults "chain $k: tile chains [join $tile_chains ,], not [join $expected ,]"
    }
    if {![llength $elements]} continue

    lassign [lindex $elements 0] kind clock name
    if {$kind ne "flop" || $clock ne "clk_core"} {
      lappend faults "chain $k: ends on $kind $name of $clock"
    }
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        lappend faults "chain $k: ends on $name"
      }
    }

    # Forward order: every change of clock passes a latch of the clock before
    set forward [lreverse $elements]
    set latches 0
    for {set index 1} {$index < [llength $forward]} {incr index} {
      lassign [lindex $forward [expr {$index - 1}]] before_kind before_clock before_name
      lassign [lindex $forward $index] kind clock name
      if {$kind eq "latch"} {
        incr latches
        if {$clock ne $before_clock} {
          lappend faults "chain $k: $name opens on $clock after $before_name of $before_clock"
        }
        set after [lindex $forward [expr {$index + 1}]]
        dict set latch_reasons $name [format "lockup latch on chain %d, %s (%s) to %s (%s)" \
          $k $before_name $before_clock [lindex $after 2] [lindex $after 1]]
      } elseif {$clock ne $before_clock && $before_kind ne "latch"} {
        lappend faults "chain $k: $before_name ($before_clock) to $name ($clock) with no lockup latch"
      }
    }
    set flops [llength [lsearch -all -index 0 $elements flop]]
    puts [format "scan check: chain %d has %d top flops, %d latches, tiles %s, ends on %s" \
      $k $flops $latches [join [lreverse $tile_chains] " "] [lindex $elements 0 2]]
  }

  foreach fault $faults {
    puts "scan check: $fault"
  }
  set count [llength $faults]

  set members [dict create]
  dict for {name chain} $visited {
    dict set members $name "chain $chain"
  }
  set members [dict merge $members $latch_reasons]
  incr count [check_sequential_cells $block $members]
  incr count [check_clock_gates $block]
  puts "scan check: $count faults"
  return $count
}
