# The chain check must fail on a stitched top with a lockup latch bypassed and
# a chain ending on a synchronizer's first stage

source flow/common.tcl
if {[info exists ::env(SCAN_SOURCE_DB)]} {
  read_views
  read_db $::env(SCAN_SOURCE_DB)
} else {
  load_stage 4_1_stitch
}
source scripts/top_scan_check.tcl
set block [ord::get_db_block]

if {[check_top_chains 8 $scan_tail_exclude]} {
  error "scan check test: the stitched layout itself fails"
}

# Bypassed latch: its loads take the latch's data net
set latch [$block findInst scan_lockup_3_0]
set data [[$latch findITerm D] getNet]
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $data
  }
}
if {![check_top_chains 8 $scan_tail_exclude]} {
  error "scan check test: a bypassed lockup latch passed"
}

# Chain 5 ends on a first synchronizer stage
set meta [lindex [get_cells -quiet u_regs.u_acknowledge_sync.meta*] 0]
set port [$block findBTerm {scan_out[5]}]
$port disconnect
$port connect [[[$block findInst [get_full_name $meta]] findITerm Q] getNet]
set faults [check_top_chains 8 $scan_tail_exclude]
if {$faults < 3} {
  error "scan check test: a chain ending on [get_full_name $meta] gave $faults faults"
}
puts "scan check test: passed"
